#==============================================================================
# tukuche_rfu_shift.sdc : scan shift mode constraints, in ps and fF
#==============================================================================

source /opt/signoff/sdc.tcl

#==============================================================================
# Clocks
#==============================================================================

create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]

# Both clocks run at the shift rate in phase, and the chains cross between
# them only at their ends, so the two are still timed together.
create_clock -name clk_cfg -period 10000 -waveform {0 5000} [get_ports clk_cfg]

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

# scan_en has no case analysis in this mode. It is timed like any other
# input at the shift rate, so that its buffer tree into every scan enable
# and clock gate test enable has setup and hold checks.
set core_in  [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast
                         cmd_valid cmd_data* pred_ready rst_core_n scan_en scan_in[0] scan_in[1]
                         scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst*
                         m_axi_arcache* m_axi_arprot* m_axi_rready cmd_ready pred_valid pred_data*
                         pred_last pred_tag* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                         scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

#==============================================================================
# clk_cfg ports
#==============================================================================

set cfg [at_mean_arrival clk_cfg]

set cfg_in  [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                        s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready rst_cfg_n
                        scan_in[7]}]
set cfg_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
                        s_axil_rvalid s_axil_rdata* s_axil_rresp* scan_out[7]}]
set_input_delay  {*}$cfg -max 4000 $cfg_in
set_input_delay  {*}$cfg -min 0    $cfg_in
set_output_delay {*}$cfg -max 4000 $cfg_out
set_output_delay {*}$cfg -min 0    $cfg_out
