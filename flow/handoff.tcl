#==============================================================================
# handoff.tcl : abstract, timing models and constraints for integration
#==============================================================================

source flow/common.tcl

# One view a session. With both corners loaded, a timing model takes the
# slow corner's clock-to-output at the fast corner too, which hides hold
# misses at the level above.
set view $::env(HANDOFF_VIEW)

# Corner and Liberty of each view
set view_corner [dict create func SS shift SS SS SS FF FF]
set corner      [dict get $view_corner $view]
set corner_libs [dict create SS $slow_libs FF $fast_libs]

define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $stage_in/$design.odb
read_spef $stage_in/$design.spef

# Port delays count from the mean clock arrival of the built tree.
set clock_tree_built 1

if {$view in {func shift}} {

    # Constraints of the mode, written out with every value resolved
    read_sdc constraints/${design}_$view.sdc
    write_sdc -no_timestamp $stage_out/${design}_$view.sdc

    if {$view eq "func"} {
        write_abstract_lef -bloat_occupied_layers $stage_out/$design.lef
    }

} else {

    # The model is written from the functional constraints without the input
    # driving cell, which would otherwise count into every arc from an input.
    read_sdc $stage_out/${design}_model.sdc
    write_timing_model -library_name ${design}_$corner -cell_name $design \
        $stage_out/${design}_$corner.lib
}
