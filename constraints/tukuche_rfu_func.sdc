#==============================================================================
# tukuche_rfu_func.sdc : functional mode constraints, in ps and fF
#==============================================================================

source /opt/signoff/sdc.tcl

#==============================================================================
# Clocks
#==============================================================================

create_clock -name clk_core -period 833 -waveform {0 416.5} [get_ports clk_core]

# clk_cfg is clk_core divided by two at the source and phase aligned with it.
# Paths between the two clocks are timed as synchronous, so no clock group or
# false path separates them.
create_clock -name clk_cfg -period 1666 -waveform {0 833} [get_ports clk_cfg]

# Hold carries a margin of 6 ps over the 8 ps uncertainty, for what a
# parent's flat timing may read worse than the block alone (specification,
# section 5.1.2).
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  14 [all_clocks]

# The parent may deliver the two clock pins up to 20 ps apart in either
# direction (specification, section 5.1). An inter-clock uncertainty
# replaces the clock's own on the crossing paths, so it holds the sum.
set_clock_uncertainty -setup 48 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 48 -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_clock_uncertainty -hold  34 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold  34 -from [get_clocks clk_cfg]  -to [get_clocks clk_core]

# The macros' model gives one hold time for every corner and slew, so their
# input pins keep 11 ps over the 8 ps uncertainty (specification, section
# 5.1.2). The uncertainty of a clock pin replaces the clock's own there, for
# setup too, so setup is given again.
set_clock_uncertainty -setup 28 [get_pins {*u_macro/rclk *u_macro/wclk}]
set_clock_uncertainty -hold  19 [get_pins {*u_macro/rclk *u_macro/wclk}]

#==============================================================================
# Mode
#==============================================================================

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

#==============================================================================
# Port environment
#==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

#==============================================================================
# On-chip variation
#==============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file macros have a typical view only, so they get 10%.
# Their early clock-to-output also takes the kit's speed-up at FF (0.76),
# so that hold from their outputs holds there (specification, section 5.1.2).
set_timing_derate -early -cell_delay 0.68 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

#==============================================================================
# clk_core ports
#==============================================================================

set core [at_mean_arrival clk_core]

# AXI4 read master. The fabric port's budget keeps the 90 ps that it has over
# an abutting port for the route across the decoder, which does not scale.
set axi_in  [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_out [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst*
                        m_axi_arcache* m_axi_arprot* m_axi_rready}]
set_input_delay  {*}$core -max 426 $axi_in
set_input_delay  {*}$core -min 0   $axi_in
set_output_delay {*}$core -max 426 $axi_out
set_output_delay {*}$core -min 0   $axi_out

# Command link
set cmd_in  [get_ports {cmd_valid cmd_data*}]
set cmd_out [get_ports cmd_ready]
set_input_delay  {*}$core -max 336 $cmd_in
set_input_delay  {*}$core -min 0   $cmd_in
set_output_delay {*}$core -max 336 $cmd_out
set_output_delay {*}$core -min 0   $cmd_out

# Prediction samples
set pred_in  [get_ports pred_ready]
set pred_out [get_ports {pred_valid pred_data* pred_last pred_tag*}]
set_input_delay  {*}$core -max 336 $pred_in
set_input_delay  {*}$core -min 0   $pred_in
set_output_delay {*}$core -max 336 $pred_out
set_output_delay {*}$core -min 0   $pred_out

# Reset and scan
set misc_in  [get_ports {rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                         scan_in[4] scan_in[5] scan_in[6]}]
set misc_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                         scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 336 $misc_in
set_input_delay  {*}$core -min 0   $misc_in
set_output_delay {*}$core -max 336 $misc_out
set_output_delay {*}$core -min 0   $misc_out

#==============================================================================
# clk_cfg ports
#==============================================================================

set cfg [at_mean_arrival clk_cfg]

# AXI4-Lite slave
set axil_in  [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                         s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
                         s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay  {*}$cfg -max 751 $axil_in
set_input_delay  {*}$cfg -min 0   $axil_in
set_output_delay {*}$cfg -max 751 $axil_out
set_output_delay {*}$cfg -min 0   $axil_out

# Reset and scan chain 7, which holds the clk_cfg registers
set misc_in  [get_ports {rst_cfg_n scan_in[7]}]
set misc_out [get_ports scan_out[7]]
set_input_delay  {*}$cfg -max 336 $misc_in
set_input_delay  {*}$cfg -min 0   $misc_in
set_output_delay {*}$cfg -max 336 $misc_out
set_output_delay {*}$cfg -min 0   $misc_out
