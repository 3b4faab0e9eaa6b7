#==============================================================================
# eco_timing.tcl : repair round of the ECO on extracted wires
#==============================================================================

source flow/common.tcl
source flow/eco_common.tcl

set clock_tree_built 1
open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# The margin must lie below the frozen layout's own worst setup slack on
# its extracted wires, so that it reaches only the paths that the patch made
# or changed and keeps the frozen slack. ECO_SETUP_MARGIN sets it in ps.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]

proc figures {} {
    list [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

set channel [open $stage_out/reports/eco_timing.rpt w]
puts $channel [format "%-8s %10s %10s %6s %6s %6s" round setup_ps hold_ps slew cap fanout]
puts $channel [format "%-8s %10.1f %10.1f %6d %6d %6d" before {*}[figures]]

#==============================================================================
# Repair
#==============================================================================

remove_fillers
set states [cell_states $block]
set pins   [net_pins $block]

global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

place_changed $block $states
route_changed $block $states $pins

#==============================================================================
# Checks and results
#==============================================================================

check_placement -verbose -report_file_name $stage_out/reports/placement.rpt
check_rows_filled $stage_out/reports/rows.rpt
report_route_faults $stage_out/reports/route_drc.rpt
check_supplies

# Saved ahead of extraction, which drops the router's patches
save_stage

extract_routed
puts $channel [format "%-8s %10.1f %10.1f %6d %6d %6d" after {*}[figures]]
close $channel

check_constraints
report_stage eco_timing
