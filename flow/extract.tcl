#==============================================================================
# extract.tcl : parasitics of a routed stage by the open extractor
#==============================================================================

# The layout tool's own extraction read hold up to 2.3 ps better than the
# sign-off's on the same layout, so every routed stage is extracted again
# here, from its DEF, as the sign-off extracts, and the later stages time
# these parasitics.

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $stage_out/$design.def

set_via_resistances

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_out/$design.spef
