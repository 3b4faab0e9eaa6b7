#==============================================================================
# clock_pin_range.tcl : clock pin transitions that a parent can deliver
#==============================================================================

# Environment: CORNER (slow, typical or fast) and CLOCK_PIN_PART. Part
# "drivers" reports the transition that each of the kit's largest buffers
# gives at the two clock pins of the final layout (CLOCK_PIN_NETLIST,
# CLOCK_PIN_SPEF). Part "limit" finds, at typical, the load on a clock
# buffer stage that gives the sign-off's clock pin slew limit
# (CLOCK_PIN_LIMIT, ps), and at slow or fast reports the transition of that
# stage at CLOCK_PIN_LOADS ({cell load_fF ...}).

source flow/settings.tcl

set corner $::env(CORNER)
set part   $::env(CLOCK_PIN_PART)
set libs   [string map [list _SS_ _[dict get {slow SS typical TT fast FF} $corner]_] $slow_libs]
foreach lib $libs { read_liberty $lib }

#==============================================================================
# Largest buffers into the clock pins
#==============================================================================

if {$part eq "drivers"} {
    read_verilog $::env(CLOCK_PIN_NETLIST)
    link_design $design
    read_spef $::env(CLOCK_PIN_SPEF)

    # 5 ps at the buffer's input, the first index of the kit's tables
    foreach cell {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
        foreach port {clk_core clk_cfg} {
            set pin [get_ports $port]
            set_driving_cell -lib_cell $cell -pin Y -input_transition_rise 5 -input_transition_fall 5 $pin
            puts [format "DRIVER %s %s %s %.2f %.2f" $corner $cell $port \
                      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        }
    }
    foreach port {clk_core clk_cfg} { report_net -digits 3 $port }
    exit
}

#==============================================================================
# One buffer stage at the clock pin slew limit
#==============================================================================

# A stage of the parent's tree: a buffer whose input edge is as slow as its
# output edge, into a load. The load is set on a small netlist of its own,
# because the timer does not retime a changed load on an annotated net.
set stage_file [file join $::env(CLOCK_PIN_WORK) stage.v]
set channel [open $stage_file w]
puts $channel "module stage (input a, output y);\n  BUFx4_ASAP7_75t_L buffer (.A(a), .Y(y));\nendmodule"
close $channel
read_verilog $stage_file
link_design stage

proc stage_slew {cell load} {
    replace_cell buffer $cell
    set_load $load [get_ports y]
    set slew 60.0
    for {set step 0} {$step < 10} {incr step} {
        set_input_transition $slew [get_ports a]
        set pin [get_pins buffer/Y]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $slew
}

set limit $::env(CLOCK_PIN_LIMIT)
if {$corner eq "typical"} {
    foreach cell {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
        set low 0.0
        set high 500.0
        for {set step 0} {$step < 30} {incr step} {
            set load [expr {($low + $high) / 2}]
            if {[stage_slew $cell $load] > $limit} { set high $load } else { set low $load }
        }
        puts [format "STAGE %s %s %.3f %.2f" $corner $cell $low [stage_slew $cell $low]]
    }
} else {
    foreach {cell load} $::env(CLOCK_PIN_LOADS) {
        puts [format "STAGE %s %s %.3f %.2f" $corner $cell $load [stage_slew $cell $load]]
    }
}
