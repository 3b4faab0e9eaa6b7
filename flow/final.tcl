#==============================================================================
# final.tcl : final database, DEF and netlist
#==============================================================================

source flow/common.tcl

# Behind the tree the clocks are propagated, and the port delays count from
# their mean arrival.
set clock_tree_built 1
open_stage

check_placement -verbose -report_file_name $stage_out/reports/placement.rpt
check_rows_filled $stage_out/reports/rows.rpt
check_supplies
save_stage

file copy -force $stage_in/$design.spef $stage_out/$design.spef
read_spef $stage_out/$design.spef
check_constraints
report_stage final
