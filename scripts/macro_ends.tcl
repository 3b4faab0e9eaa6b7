#==============================================================================
# macro_ends.tcl : end points reached from the macros' read data
#==============================================================================

# Environment: MACRO_ENDS_DEF (a layout) and MACRO_ENDS_OUT (the list to
# write). The sign-off reports only the worst path of each end point, whose
# start need not be a macro, so the ends that a macro's read data reaches in
# one cycle are found here from the netlist.

source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(MACRO_ENDS_DEF)

set outputs {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ne $macro_master} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
    }
}
if {![llength $outputs]} { error "no macro output pins in $::env(MACRO_ENDS_DEF)" }

set ends [lsort -unique [lmap pin [get_fanout -from $outputs -endpoints_only -flat] { get_full_name $pin }]]
if {![llength $ends]} { error "no end point reached from the macros' outputs" }

set channel [open $::env(MACRO_ENDS_OUT) w]
foreach end $ends { puts $channel $end }
close $channel
puts "macro outputs [llength $outputs], end points reached [llength $ends]"
