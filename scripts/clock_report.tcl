#==============================================================================
# clock_report.tcl : clock skew and insertion delay by clock
#==============================================================================

# Environment: CLOCK_DEF (a layout after the clock tree), CORNER (slow or
# fast), and CLOCK_SPEF, parasitics to read in place of placement estimates.
# One corner is loaded at a time, as in sign-off, so each arrival is that
# corner's.

source flow/settings.tcl

set corner $::env(CORNER)
set libs   [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CLOCK_DEF)

# Port delays do not bear on the clock pins, so they stay at the ideal
# clock's edge, which spares the search for the mean arrival.
read_sdc constraints/${design}_flow.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

#==============================================================================
# Arrivals at the clock pins
#==============================================================================

# Midway between the early and the late arrival, in ps; empty where the
# clock does not arrive
proc pin_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} { return "" }
    expr {([$late arrival] + [$early arrival]) / 2 * 1e12}
}

proc summary {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [lindex $values 0] $mean [lindex $values end]
}

# Arrivals are searched with the first timing update
worst_slack -max

puts [format "corner %s, layout %s" $corner $::env(CLOCK_DEF)]
puts [format "%-9s %-9s %7s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps spread_ps]

foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set arrival [pin_arrival $pin]
        if {$arrival eq "" || [string match ICG* $master]} continue
        if {$master eq $macro_master} {
            lappend macros [get_full_name $pin] $arrival
        } else {
            lappend registers $arrival
        }
    }
    lassign [summary $registers] low mean high
    puts [format "%-9s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock flops [llength $registers] \
        $low $mean $high [expr {$high - $low}]]
    if {[llength $macros]} {
        lassign [summary [dict values $macros]] macro_low macro_mean macro_high
        puts [format "%-9s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock macros [dict size $macros] \
            $macro_low $macro_mean $macro_high [expr {$macro_high - $macro_low}]]
        puts [format "%-9s %-9s %17s %9.1f %9.1f" $clock "" "macro - flop mean" \
            [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
    }
}

#==============================================================================
# Skew between registers that share a path
#==============================================================================

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
