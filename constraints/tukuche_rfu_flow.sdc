#==============================================================================
# tukuche_rfu_flow.sdc : functional constraints for layout, scan_en left free
#==============================================================================

source constraints/tukuche_rfu_func.sdc

# scan_en is left free in layout so that shift paths through gated clock
# branches are timed and get hold repair. The sign-off modes hold it by case
# analysis.
unset_case_analysis [get_ports scan_en]

# Layout repairs hold to 1 ps over the sign-off's uncertainties, because the
# router's timer reads hold up to 0.6 ps better than the sign-off's on the
# same parasitics. Up to global routing the repair's own margin carries
# hold_in_repair ps of them (flow settings): the router's repair meets that
# margin with far fewer cells than the same ps of uncertainty.
set in_repair [expr {[info exists ::hold_in_repair] ? $::hold_in_repair : 0}]
set_clock_uncertainty -hold [expr {15 - $in_repair}] [all_clocks]

# Crossings are repaired for the worse end of the clock pin transition
# range, which moves the two clocks apart by up to crossing_pin_range ps
# (flow settings).
set pin_range [expr {[info exists ::crossing_pin_range] ? $::crossing_pin_range : 0}]
set_clock_uncertainty -hold [expr {35 + $pin_range - $in_repair}] -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold [expr {35 + $pin_range - $in_repair}] -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_clock_uncertainty -setup 28 [get_pins {*u_macro/rclk *u_macro/wclk}]
set_clock_uncertainty -hold [expr {20 - $in_repair}] [get_pins {*u_macro/rclk *u_macro/wclk}]
