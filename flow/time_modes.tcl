#==============================================================================
# time_modes.tcl : a placed stage timed in a sign-off mode
#==============================================================================

source flow/settings.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set libs   [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(STAGE_OUT)/$design.def

# Wires from the placement; clocks stay ideal until the tree is built.
read_sdc constraints/${design}_$mode.sdc
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set reports $::env(STAGE_OUT)/reports
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${mode}_${corner}_hold.rpt

set channel [open $reports/${mode}_${corner}_summary.rpt w]
puts $channel [format "%-16s %s" mode $mode]
puts $channel [format "%-16s %s" corner $corner]
puts $channel [format "%-16s %.1f" setup_wns_ps [worst_slack -max]]
puts $channel [format "%-16s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $channel [format "%-16s %.1f" hold_wns_ps [worst_slack -min]]
puts $channel [format "%-16s %.1f" hold_tns_ps [total_negative_slack -min]]
close $channel
