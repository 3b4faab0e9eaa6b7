#==============================================================================
# global_place.tcl : first global placement, timing driven
#==============================================================================

source flow/common.tcl

# Up to global routing the repair carries part of the hold margin itself
set hold_in_repair $hold_margin

open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement

#==============================================================================
# Checks and results
#==============================================================================

check_supplies
check_constraints {*/SI}
report_stage place
save_stage
