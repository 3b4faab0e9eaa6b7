#==============================================================================
# detail_place.tcl : port buffers, repair and legal placement
#==============================================================================

source flow/common.tcl

# Up to global routing the repair carries part of the hold margin itself
set hold_in_repair $hold_margin

open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement

#==============================================================================
# Electrical repair
#==============================================================================

# Port buffers, then the library's slew and load limits. scan_en gets its
# buffer tree here, since it is left free in the flow's constraints.
buffer_ports
repair_design

detailed_placement
estimate_parasitics -placement

#==============================================================================
# Setup repair
#==============================================================================

# Clocks are still ideal, so only setup is repaired here; hold follows the
# clock tree.
crossings_left_to_eco {
    repair_timing -setup -setup_margin $setup_margin
}

detailed_placement
check_placement -verbose -report_file_name $stage_out/reports/placement.rpt
estimate_parasitics -placement

#==============================================================================
# Checks and results
#==============================================================================

check_supplies
check_constraints
report_stage detail
save_stage
