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

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

detailed_placement
global_route -end_incremental -congestion_report_file $stage_out/reports/congestion_repair.rpt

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
