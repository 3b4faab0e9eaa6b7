#==============================================================================
# picture.tcl : layout picture of a stage
#==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(STAGE_OUT)/$design.def

# Supply nets left out, so that the cells and macros show
# The README's small picture comes from the same script at a coarser scale.
set resolution 0.1
set picture    $::env(STAGE_OUT)/layout.png
if {[info exists ::env(PICTURE)]} {
    set resolution 0.35
    set picture    $::env(PICTURE)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $picture
