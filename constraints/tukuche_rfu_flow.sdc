#==============================================================================
# tukuche_rfu_flow.sdc : functional constraints for layout, scan_en left free
#==============================================================================

source constraints/tukuche_rfu_func.sdc

# scan_en is left free in layout so that shift paths through gated clock
# branches are timed and get hold repair. The sign-off modes hold it by case
# analysis.
unset_case_analysis [get_ports scan_en]
