#==============================================================================
# picture.tcl : layout picture of a stage
#==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(STAGE_OUT)/$design.def

# Supply nets left out, so that the cells and macros show
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(STAGE_OUT)/layout.png
