#==============================================================================
# check_layout_netlist.tcl : Verilog netlist of a layout for checks
#==============================================================================

# Environment: CHECK_DB, the layout, and CHECK_OUT, the netlist to write.

source scripts/check_database.tcl

load_layout $::env(CHECK_DB)
write_verilog $::env(CHECK_OUT)
