#==============================================================================
# global_route.tcl : global route, repair on its wires
#==============================================================================

source flow/common.tcl

# Up to global routing the repair carries part of the hold margin itself
set hold_in_repair $hold_margin

# Behind the tree the clocks are propagated, and the port delays count from
# their mean arrival.
set clock_tree_built 1
open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

#==============================================================================
# Global route
#==============================================================================

# No -allow_congestion, so a route that runs out of tracks stops the stage.
# The overflow check holds the result to the adjusted capacity as well.
global_route -congestion_report_file $stage_out/reports/congestion.rpt

estimate_parasitics -global_routing

#==============================================================================
# Timing repair on the routes
#==============================================================================

global_route -start_incremental

crossings_left_to_eco {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
}

detailed_placement
global_route -end_incremental -congestion_report_file $stage_out/reports/congestion_repair.rpt

#==============================================================================
# Congestion relief
#==============================================================================

# Gcells whose usage exceeds the adjusted capacity on a signal layer, as
# boxes in database units
proc overflowing_gcells {} {
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    lappend xs [[$block getDieArea] xMax]
    lappend ys [[$block getDieArea] yMax]
    lassign [split $::signal_layers -] lowest highest
    set tech [ord::get_db_tech]
    set lowest  [[$tech findLayer $lowest] getRoutingLevel]
    set highest [[$tech findLayer $highest] getRoutingLevel]
    set boxes {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
        for {set x 0} {$x < [llength $xs] - 1} {incr x} {
            for {set y 0} {$y < [llength $ys] - 1} {incr y} {
                if {[$grid getUsage $layer $x $y] > [$grid getCapacity $layer $x $y]} {
                    lappend boxes [list [lindex $xs $x] [lindex $ys $y] [lindex $xs $x+1] [lindex $ys $y+1]]
                }
            }
        }
    }
    return $boxes
}

# Where the repaired placement leaves a gcell over the adjusted capacity, the
# cells within 2 um of it get a site of padding on either side and are
# legalized again, which spreads the pins that its tracks serve. On layout E
# one M2 gcell above the third macro pair was one track over, and one round
# cleared it.
set relief_reach  [expr {round(2.0 * [[ord::get_db_block] getDefUnits])}]
set relief_rounds 3
set round 0
set boxes [overflowing_gcells]
while {[llength $boxes] && $round < $relief_rounds} {
    incr round
    set padded {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] < $x0 - $relief_reach || [$cell xMin] > $x1 + $relief_reach ||
                [$cell yMax] < $y0 - $relief_reach || [$cell yMin] > $y1 + $relief_reach} continue
            lappend padded [$inst getName]
        }
    }
    puts "congestion relief round $round: [llength $boxes] gcells over capacity, [llength $padded] cells padded"
    global_route -start_incremental
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $padded] -left 0 -right 0
    global_route -end_incremental
    set boxes [overflowing_gcells]
}
puts "congestion relief: $round rounds, [llength $boxes] gcells over capacity left"
dict set stage_figures relief_rounds $round
dict set stage_figures gcells_over_capacity [llength $boxes]

check_placement -verbose -report_file_name $stage_out/reports/placement.rpt
estimate_parasitics -global_routing

#==============================================================================
# Antennas
#==============================================================================

# The kit's technology LEF holds no antenna rules, so the count is expected
# to be zero and no diodes are inserted.
set antenna_violations [check_antennas -report_file $stage_out/reports/antenna.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations} {
    error "$antenna_violations antenna violations on the global routes"
}

#==============================================================================
# Checks and results
#==============================================================================

report_wire_length -summary -global_route > $stage_out/reports/wire_length.rpt
check_supplies
check_constraints
report_stage groute
save_stage
