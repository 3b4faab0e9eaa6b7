#==============================================================================
# failing_paths.tcl : failing setup end points of a stage, in full
#==============================================================================

source flow/settings.tcl

set stage_out $::env(STAGE_OUT)
set out       $::env(FAILING_OUT)

foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $stage_out/$design.def

# Placement wires. Behind the tree the port delays count from the mean
# clock arrival, whose register is picked again once the wires are known.
set clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
read_sdc constraints/${design}_func.sdc
estimate_parasitics -placement
if {$clock_tree_built} {
    read_sdc constraints/${design}_func.sdc
    estimate_parasitics -placement
}

#==============================================================================
# End points
#==============================================================================

# Each end point below FAILING_SLACK_PS, its worst path in full
set slack_max [expr {[info exists ::env(FAILING_SLACK_PS)] ? $::env(FAILING_SLACK_PS) : 0}]
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max \
    -format full -digits 1 -fields {fanout cap} > $out
