#==============================================================================
# trial_timing.tcl : clock arrivals and slack classes of one layout
#==============================================================================

# Environment: TIMING_NETLIST and TIMING_SPEF (a routed layout and its own
# parasitics), MODE (func or shift), CORNER (slow or fast), TIMING_THREADS,
# and TIMING_LIBERTY, a scratch folder outside the repository. One corner is
# loaded at a time, as in sign-off.

source flow/settings.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set libs   [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
sta::set_thread_count $::env(TIMING_THREADS)

# The clock gates' falling arc from CLK to GCLK has a condition that holds
# whenever SE is 1, so this timer would pass no rising edge through a gate
# in shift. Run-time copies of the sequential libraries leave it out, as
# sign-off does.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach lib $libs {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {[string first $gate_condition $text] < 0} { error "$lib has no clock gate condition to leave out" }
        set lib [file join $::env(TIMING_LIBERTY) [file tail $lib]]
        set channel [open $lib w]
        puts -nonewline $channel [string map [list $gate_condition ""] $text]
        close $channel
    }
    read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $design
read_spef $::env(TIMING_SPEF)

set clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

#==============================================================================
# Clock arrivals
#==============================================================================

# Late and early rising arrival at every register's and macro's clock pin,
# in ps
worst_slack -max
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL"} {
            puts [format "ARRIVAL %s %s none none" [get_name $clock] [get_full_name $pin]]
            continue
        }
        puts [format "ARRIVAL %s %s %.2f %.2f" [get_name $clock] [get_full_name $pin] \
            [expr {[$late arrival] * 1e12}] [expr {[$early arrival] * 1e12}]]
    }
}

#==============================================================================
# End points of the patch
#==============================================================================

# Setup and hold slack of each pin that TIMING_PINS lists, "none" where no
# path is timed
if {[info exists ::env(TIMING_PINS)] && $::env(TIMING_PINS) ne ""} {
    set channel [open $::env(TIMING_PINS)]
    foreach name [split [string trim [read $channel]] "\n"] {
        set pin [get_pins $name]
        set figures [lmap check {slack_max slack_min} {
            set slack [get_property $pin $check]
            if {abs($slack) > 1e6} { string cat none } else { format %.2f $slack }
        }]
        puts "PIN $name [join $figures]"
    }
    close $channel
}

#==============================================================================
# Path classes
#==============================================================================

set clock_ports {clk_core clk_cfg}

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

# The worst path of every end point, from the registers and macros of each
# clock and from the data inputs. An end point reached from both clocks
# counts once for each.
proc record {class path} {
    global worst count failing
    set slack    [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $endpoint]
    }
    if {$slack < 0} { dict incr failing $class }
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
            puts [format "CLASS %s %s none 0 0 -" $check $class]
            continue
        }
        lassign [dict get $worst $class] slack endpoint
        set below [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
        puts [format "CLASS %s %s %.2f %d %d %s" $check $class $slack [dict get $count $class] $below $endpoint]
    }
}

puts "DONE"
