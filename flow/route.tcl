#==============================================================================
# route.tcl : detailed route and filler cells
#==============================================================================

source flow/common.tcl

# Behind the tree the clocks are propagated, and the port delays count from
# their mean arrival.
set clock_tree_built 1
open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

#==============================================================================
# Filler cells
#==============================================================================

filler_placement $filler_cells
connect_supplies
check_rows_filled $stage_out/reports/rows.rpt

#==============================================================================
# Detailed route
#==============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $stage_out/reports/route_drc.rpt -verbose 1

#==============================================================================
# Checks and results
#==============================================================================

check_placement -verbose -report_file_name $stage_out/reports/placement.rpt
report_route_faults $stage_out/reports/route_drc.rpt
check_supplies
report_wire_length -summary -detailed_route > $stage_out/reports/wire_length.rpt

# Saved ahead of extraction, which drops the router's patches
save_stage

extract_routed
check_constraints
report_stage route
