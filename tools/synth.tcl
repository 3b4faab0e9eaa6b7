#==============================================================================
# synth.tcl : gatesyn synthesis at the slow corner
#==============================================================================

# Words: output folder, RTL file list
lassign $argv out file_list

source flow/settings.tcl

set_thread_count $threads

#==============================================================================
# Libraries
#==============================================================================

# LVT first, since the first library sets the units; the macro last
foreach lib $slow_libs { read_liberty $lib }
set_dont_use $dont_use_synth

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
source $rc_script

#==============================================================================
# Design
#==============================================================================

# The file list holds one source a line, relative to its own folder or to
# the project, with comments after // or #.
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    regsub {(//|#).*} $line "" line
    set line [string trim $line]
    if {$line eq ""} continue
    set beside [file join [file dirname $file_list] $line]
    lappend sources [expr {[file exists $beside] ? $beside : $line}]
}
close $channel

# The size study overrides the lane count through the environment.
if {[info exists ::env(FILTER_LANES)]} {
    read_rtl -parameter FILTER_LANES=$::env(FILTER_LANES)
}
read_rtl -top $design {*}$sources

# Registers keep their names and stay, also when constant or equal to
# another, so that the sign-off's register pairing with the RTL holds, and
# each stores its source's value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each constant output gets its own tie cell, which scan stitching removes
# from scan_out.
set_tie_cells -high $tie_high -low $tie_low -per_port

read_sdc -read_dir /opt/signoff constraints/tukuche_rfu_flow.sdc

# The instantiated clock gates stay, an always-enabled one too.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# Layout loses some time that synthesis can't see, so synthesis times its
# paths with a larger late derate than sign-off's.
set_timing_derate -late -cell_delay $synth_late_derate

#==============================================================================
# Synthesis
#==============================================================================

synthesize -stages $out/stages

report_results            > $out/results.rpt
report_cell_usage -flat   > $out/cell_usage.rpt
report_design_area        > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check         > $out/self_check.rpt

write_netlist $out/$design.v
