#==============================================================================
# clock_pin_timing.tcl : slack by path class at given clock pin transitions
#==============================================================================

# Environment: CLOCK_PIN_NETLIST and CLOCK_PIN_SPEF (the final layout),
# MODE (func or shift), CORNER (slow or fast), CORE_TRANSITION and
# CFG_TRANSITION (ps at the clock pins, or "driver" for the constraints' own
# driving cell), CLOCK_PIN_THREADS and CLOCK_PIN_LIBERTY (a scratch folder
# outside the repository). One corner is loaded at a time, as in
# sign-off.

source flow/settings.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set libs   [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
sta::set_thread_count $::env(CLOCK_PIN_THREADS)

# The clock gates' falling arc from CLK to GCLK has a condition that holds
# whenever SE is 1. The timer then passes no rising edge through a gate, and
# in shift leaves every register behind a gate without a clock. Run-time
# copies of the sequential libraries leave that condition out, as sign-off
# does.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach lib $libs {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {[string first $gate_condition $text] < 0} { error "$lib has no clock gate condition to leave out" }
        set lib [file join $::env(CLOCK_PIN_LIBERTY) [file tail $lib]]
        set channel [open $lib w]
        puts -nonewline $channel [string map [list $gate_condition ""] $text]
        close $channel
    }
    read_liberty $lib
}
read_verilog $::env(CLOCK_PIN_NETLIST)
link_design $design
read_spef $::env(CLOCK_PIN_SPEF)

#==============================================================================
# Clock pin transitions
#==============================================================================

set clock_ports {clk_core clk_cfg}
set transitions [dict create clk_core $::env(CORE_TRANSITION) clk_cfg $::env(CFG_TRANSITION)]

# This timer keeps a driving cell over any later set_input_transition, so the
# constraints' set_driving_cell is narrowed to the data inputs as it is read.
# The data inputs keep the BUFx2 driver.
if {[dict get $transitions clk_core] ne "driver"} {
    rename set_driving_cell {}
    proc set_driving_cell {args} {
        set data_ports {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ni $::clock_ports} { lappend data_ports $port }
        }
        ::sta::set_driving_cell {*}[lrange $args 0 end-1] $data_ports
    }
    dict for {port transition} $transitions {
        set_input_transition $transition [get_ports $port]
    }
}

# Derates, uncertainties and port budgets as in sign-off, from the mode's
# constraints. The tree is built, so the port delays count from the mean
# clock arrival.
set clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

foreach port $clock_ports {
    set pin [get_ports $port]
    puts [format "SLEW %s %.2f %.2f" $port [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
foreach clock $clock_ports {
    puts [format "ARRIVAL %s %.1f" $clock [mean_clock_arrival $clock]]
}

#==============================================================================
# Path classes
#==============================================================================

# Endpoints on the macros' pins and on the output ports
set macro_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"]] {
    dict set macro_pins [get_full_name $pin] 1
}
set output_ports {}
foreach port [all_outputs] {
    dict set output_ports [get_full_name $port] 1
}

set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}

proc path_class {launch capture endpoint} {
    if {$launch ne $capture} { return crossing }
    if {[dict exists $::macro_pins $endpoint]} { return macro }
    if {[dict exists $::output_ports $endpoint]} { return port }
    return flop
}

# Worst path of every endpoint, launched from registers and macros of one
# clock or from the data inputs. Each class keeps its worst path, its
# endpoint count and the endpoints that fail.
proc record {class path} {
    global worst count failing
    set slack    [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set start    [get_full_name [get_property $path startpoint]]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $endpoint $start]
    }
    if {$slack < 0} {
        lappend failing [list $class $slack $endpoint $start]
    }
}

set checks [expr {$corner eq "slow" ? {setup max hold min} : {hold min}}]

foreach {check delay} $checks {
    set worst {}
    set count {}
    set failing {}

    foreach launch $clock_ports {
        set starts [all_registers -clock $launch -clock_pins]
        foreach capture $clock_ports {
            foreach path [find_timing_paths -from $starts -to [get_clocks $capture] -path_delay $delay \
                              -group_path_count 1000000 -endpoint_path_count 1] {
                record [path_class $launch $capture [get_full_name [get_property $path endpoint]]] $path
            }
        }
    }
    foreach path [find_timing_paths -from $data_inputs -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        record port $path
    }

    foreach class {crossing macro flop port} {
        if {![dict exists $worst $class]} {
            puts [format "CLASS %s %s none 0 0 - -" $check $class]
            continue
        }
        lassign [dict get $worst $class] slack endpoint start
        set below 0
        foreach entry $failing { if {[lindex $entry 0] eq $class} { incr below } }
        puts [format "CLASS %s %s %.1f %d %d %s %s" $check $class $slack [dict get $count $class] $below $endpoint $start]
    }
    foreach entry [lsort -real -index 1 $failing] {
        lassign $entry class slack endpoint start
        puts [format "FAIL %s %s %.1f %s %s" $check $class $slack $endpoint $start]
    }
}

puts "DONE"
