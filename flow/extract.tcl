#==============================================================================
# extract.tcl : parasitics of a routed stage by the open extractor
#==============================================================================

# The layout tool's own extraction read hold up to 2.3 ps better than the
# sign-off's on the same layout, so every routed stage is extracted again
# here, from its DEF, as the sign-off extracts, and the later stages time
# these parasitics.

source flow/settings.tcl

set stage_out $::env(STAGE_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $stage_out/$design.def

# Via resistances of the kit, from its RC script, in ohms
set channel [open $rc_script]
set vias 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
        incr vias
    }
}
close $channel
if {!$vias} { error "no via resistance in $rc_script" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_out/$design.spef
