#==============================================================================
# clock_branches.tcl : clock tree sinks, levels and arrivals by branch
#==============================================================================

# Environment: CLOCK_DEF (a layout after the clock tree), CLOCK_SPEF (its
# extraction; placement estimates where empty), CORNER (slow or fast) and
# CLOCK_OUT (a report file). One corner is loaded at a time, as in sign-off.

source flow/settings.tcl

set corner $::env(CORNER)
set libs   [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CLOCK_DEF)

read_sdc constraints/${design}_flow.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
worst_slack -max

proc pin_arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} { return "" }
    expr {([$late arrival] + [$early arrival]) / 2 * 1e12}
}

proc summary {values} {
    if {![llength $values]} { return {- - - -} }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [format %.1f [lindex $values 0]] [format %.1f $mean] [format %.1f [lindex $values end]] \
        [format %.1f [expr {[lindex $values end] - [lindex $values 0]}]]
}

#==============================================================================
# Tree walk
#==============================================================================

# Each net of the tree gets its parent net, its depth in cells from the port
# and the nearest clock gate above it. Sinks are the pins that end the walk.
proc walk {port} {
    global block nets sinks
    set net [[$block findBTerm $port] getNet]
    set queue [list [list $net "" 0 ""]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parent depth gate
        dict set nets [$net getName] [list $parent $depth $gate $port]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend queue [list $next [$net getName] [expr {$depth + 1}] $gate] }
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                dict set sinks [$inst getName]/CLK [list gate [$net getName] $depth $gate $port]
                set next [[$inst findITerm GCLK] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [$net getName] [expr {$depth + 1}] [$inst getName]]
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK rclk wclk}} {
                set kind [expr {$master eq $::macro_master ? "macro" : "flop"}]
                dict set sinks [$inst getName]/$pin [list $kind [$net getName] $depth $gate $port]
            }
        }
    }
}

set nets {}
set sinks {}
walk clk_core
walk clk_cfg

proc ancestors {net} {
    global nets
    set chain {}
    while {$net ne ""} {
        lappend chain $net
        set net [lindex [dict get $nets $net] 0]
    }
    return $chain
}

set out [open $::env(CLOCK_OUT) w]
puts $out "corner $corner, layout $::env(CLOCK_DEF)"

#==============================================================================
# Sinks by level
#==============================================================================

puts $out "\nsinks by depth in cells from the port"
puts $out [format "%-8s %-6s %6s %6s %6s" clock depth flops gates macros]
foreach port {clk_core clk_cfg} {
    set counts {}
    dict for {pin sink} $sinks {
        lassign $sink kind net depth gate root
        if {$root ne $port} continue
        dict incr counts "$depth $kind"
    }
    set depths [lsort -integer -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
    foreach depth $depths {
        set row [list $port $depth]
        foreach kind {flop gate macro} {
            lappend row [expr {[dict exists $counts "$depth $kind"] ? [dict get $counts "$depth $kind"] : 0}]
        }
        puts $out [format "%-8s %-6s %6d %6d %6d" {*}$row]
    }
}

#==============================================================================
# Branches
#==============================================================================

# A branch is the tree below one net of the first two levels at which the
# tree splits. Flop arrivals are the mean of early and late at the pin.
set arrivals {}
dict for {pin sink} $sinks {
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} { dict set arrivals $pin $arrival }
}

proc children {net} {
    global nets
    set found {}
    dict for {name item} $nets {
        if {[lindex $item 0] eq $net} { lappend found $name }
    }
    return $found
}

puts $out "\nbranches (flop arrivals in ps; depth in cells from the port)"
puts $out [format "%-8s %-44s %6s %6s %6s %9s %8s %8s %8s %8s" clock net flops gates macros depth \
    min_ps mean_ps max_ps spread]
foreach port {clk_core clk_cfg} {
    set net [[[$block findBTerm $port] getNet] getName]
    set splits 0
    set level [list $net]
    while {$splits < 2 && [llength $level]} {
        set next {}
        foreach name $level { lappend next {*}[children $name] }
        if {[llength $next] > [llength $level]} { incr splits }
        set level $next
        if {$splits == 0} continue
        foreach branch $level {
            set flops {}
            set depths {}
            set gates 0
            set macros 0
            dict for {pin sink} $sinks {
                lassign $sink kind leaf depth
                if {$branch ni [ancestors $leaf]} continue
                switch $kind {
                    flop { if {[dict exists $arrivals $pin]} { lappend flops [dict get $arrivals $pin] }
                           lappend depths $depth }
                    gate { incr gates }
                    macro { incr macros }
                }
            }
            set depth_range [expr {[llength $depths] ?
                "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" : "-"}]
            puts $out [format "%-8s %-44s %6d %6d %6d %9s %8s %8s %8s %8s" $port $branch [llength $flops] \
                $gates $macros $depth_range {*}[summary $flops]]
        }
    }
}

#==============================================================================
# Gated groups
#==============================================================================

puts $out "\nflops by clock gate (none: on the free tree)"
puts $out [format "%-8s %-52s %6s %8s %8s %8s %8s" clock gate flops min_ps mean_ps max_ps spread]
foreach port {clk_core clk_cfg} {
    set groups {}
    dict for {pin sink} $sinks {
        lassign $sink kind leaf depth gate root
        if {$kind ne "flop" || $root ne $port || ![dict exists $arrivals $pin]} continue
        dict lappend groups [expr {$gate eq "" ? "none" : $gate}] [dict get $arrivals $pin]
    }
    set all {}
    dict for {gate values} $groups {
        lappend all {*}$values
        puts $out [format "%-8s %-52s %6d %8s %8s %8s %8s" $port $gate [llength $values] {*}[summary $values]]
    }
    puts $out [format "%-8s %-52s %6d %8s %8s %8s %8s" $port "all flops" [llength $all] {*}[summary $all]]
}

#==============================================================================
# Macro clock gates
#==============================================================================

# For each macro port, the registers that drive its input pins and the gate's
# enable, the lowest tree net above all of them, and where the gate hangs.
puts $out "\nmacro clock gates: writers' lowest shared net and the gate's own net"
puts $out [format "%-40s %7s %-36s %5s %8s %8s %8s %8s" gate writers shared_net depth shared_ps \
    writer_ps gate_ps macro_ps]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $macro_gate_pattern $name]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    set macro_pins {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} { set macro_pins [$iterm getInst] }
    }
    if {$macro_pins eq ""} continue
    set macro [$macro_pins getName]
    set port [expr {[string match *read_gate* $name] ? "r" : "w"}]
    set data_pins [get_pins $name/ENA]
    foreach pin [get_pins -of_objects [get_cells $macro]] {
        if {[string match ${port}*_in* [get_property $pin lib_pin_name]]} { lappend data_pins $pin }
    }
    set writers {}
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
        if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} continue
        set clock_pin "[string map {[ \\[ ] \\]} [get_full_name $cell]]/CLK"
        if {[dict exists $sinks $clock_pin]} { lappend writers $clock_pin }
    }
    set writers [lsort -unique $writers]
    set shared ""
    foreach writer $writers {
        set chain [ancestors [lindex [dict get $sinks $writer] 1]]
        if {$shared eq ""} {
            set shared $chain
        } else {
            set shared [lmap net $shared { expr {$net in $chain ? $net : [continue]} }]
        }
    }
    set shared_net [lindex $shared 0]
    set shared_depth [lindex [dict get $nets $shared_net] 1]
    set driver ""
    foreach iterm [[$block findNet $shared_net] getITerms] {
        if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    set shared_arrival [expr {$driver eq "" ? "-" : [format %.1f [pin_arrival $driver]]}]
    set writer_arrivals [lmap writer $writers {
        expr {[dict exists $arrivals $writer] ? [dict get $arrivals $writer] : [continue]}
    }]
    lassign [summary $writer_arrivals] low mean
    set macro_pin $macro/${port}clk
    puts $out [format "%-40s %7d %-36s %5s %8s %8s %8s %8s" $name [llength $writers] $shared_net \
        $shared_depth $shared_arrival $mean \
        [format %.1f [dict get $arrivals $name/CLK]] [format %.1f [dict get $arrivals $macro_pin]]]
}
close $out
puts "written $::env(CLOCK_OUT)"
