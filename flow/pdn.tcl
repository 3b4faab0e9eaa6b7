#==============================================================================
# pdn.tcl : power grid, M8 and M9 over the block
#==============================================================================

source flow/common.tcl

open_stage

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

#==============================================================================
# Standard cell grid
#==============================================================================

# Rails on M1 and M2, sparse M5 straps that gather the rails, and the M8 and
# M9 mesh above the signal layers, with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M8 $m8_strap M9 $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset] -snap_to_grid
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_rows_m5_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

#==============================================================================
# Macro grid
#==============================================================================

# M5 straps across the horizontal M4 supply pins of each register file,
# tied up to the M8 straps that pass over it
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid macros -layer M5 -width [dict get $m5_macro_strap width] \
    -spacing [dict get $m5_macro_strap spacing] -pitch [dict get $m5_macro_strap pitch] \
    -offset [dict get $m5_macro_strap offset] -snap_to_grid

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 \
    -max_rows $stack_rows_m5_m8

pdngen -failed_via_report $stage_out/reports/failed_vias.rpt

#==============================================================================
# Checks and results
#==============================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $stage_out/reports/grid_$net.rpt
}
check_supplies
check_constraints {*/SI}
report_stage pdn
save_stage
