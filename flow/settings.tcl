#==============================================================================
# settings.tcl : flow settings by stage
#==============================================================================

#==============================================================================
# Design and kit
#==============================================================================

set design          tukuche_rfu
set threads         4
set platform        $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform/lib/NLDM

set tech_lef        $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                          $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master    fakeregfile_64x64
set macro_lefs      [list $platform/lef/$macro_master.lef]
set macro_lib       $lib_dir/$macro_master.lib
set tracks_script   $platform/openRoad/make_tracks.tcl
set rc_script       $platform/setRC.tcl
set rcx_rules       $platform/rcx_patterns.rules

# Liberty by corner. LVT comes first: it sets the units and holds the flops
# and clock buffers. The macro has a typical view only, read at both corners.
set slow_libs {}
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    foreach {corner files} [list SS slow_libs FF fast_libs] {
        lappend $files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
                       $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                       $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
}
lappend slow_libs $macro_lib
lappend fast_libs $macro_lib

#==============================================================================
# Synthesis
#==============================================================================

# Cells that no step may choose. The fractional sizes crowd the M1 and M2
# pins. DFFHQx4, the asynchronous and the negative-edge flops have no
# scan twin with QN, and latches have no place in the design.
set dont_use_common {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
}

# Synthesis maps no scan flops and infers no clock gates; both are
# instantiated or inserted by the flow.
set dont_use_synth  [concat $dont_use_common {SDF* ICG*}]

# Late derate for synthesis, 5% over that of layout.
set synth_late_derate 1.10

# Tie cells, one for each constant output port
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}

#==============================================================================
# Floorplan
#==============================================================================

set site            asap7sc7p5t
set row_height      0.270
set site_width      0.054

# Outline: width over height 3:2 with the long side north, and the core sized
# for this utilization by the scanned cell area plus the macros. A fixed die
# {width height} in um, once frozen, replaces the derivation.
set utilization     0.46
set aspect          1.5
set die_fixed       {208.98 139.32}

# Die edge to core, in both directions. 2.16 um is a whole number of rows,
# sites and M4 pitches, so the rows and the M2 tracks stay in step and the
# pins of a macro on the core's south edge lie on M4 tracks.
set core_margin     2.160

# Macro band along the south edge: five facing pairs, even macro mirrored
# (MY) on the west, odd macro upright (R0) on the east, pins facing the
# channel between them.
set macro_channel   12.0
set macro_pair_gap  2.16
set macro_halo      1.08

# Scan flops and their masters, by synthesized master
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Pins: north on M5, west on M4, none south or east
set pin_layer_north M5
set pin_layer_west  M4
set pin_corner_gap  4.0
set pin_group_gap   2.0
set m5_track        {0.012 0.048}
set m4_track        {0.012 0.048}

# North edge, west to east: AXI4 read address and read data, then the
# command link, then the prediction samples, each bus bits ascending
set pins_north {
    m_axi_arvalid m_axi_arready m_axi_araddr m_axi_arlen m_axi_arsize
    m_axi_arburst m_axi_arcache m_axi_arprot
    m_axi_rvalid m_axi_rready m_axi_rdata m_axi_rresp m_axi_rlast
    cmd_valid cmd_ready cmd_data
    pred_valid pred_ready pred_data pred_last pred_tag
}
set pin_groups_north {m_axi_ar m_axi_r cmd_ pred_}

# West edge, north to south: AXI4-Lite, clocks, resets, scan
set pins_west {
    s_axil_awvalid s_axil_awready s_axil_awaddr
    s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb
    s_axil_bvalid s_axil_bready s_axil_bresp
    s_axil_arvalid s_axil_arready s_axil_araddr
    s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp
    clk_core clk_cfg rst_core_n rst_cfg_n
    scan_en scan_in scan_out
}
set pin_groups_west {s_axil_ clk_ rst_ scan_}

# Taps. The checker allows 30 um from a cell to a tap along each well.
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25

#==============================================================================
# Power grid
#==============================================================================

set supply_pin_layer M9
set rail_width      0.018
# M5 at half the M8 pitch. At 10.8 um a macro channel held a single strap,
# and its crowded rows dropped 8 mV along the rails to the far side.
set m5_strap        {width 0.120 spacing 0.072 pitch 5.4 offset 2.7}
set m5_macro_strap  {width 0.504 spacing 0.096 pitch 4.18 offset 0.96}
set m8_strap        {width 1.600 spacing 1.000 pitch 10.8 offset 2.7}
set m9_strap        {width 1.600 spacing 1.000 pitch 21.6 offset 5.4}

# Cut pitches that keep the stacked vias within the spacing rules of
# V5 to V7 and of V8
set cut_pitch_m5_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# Rows of cuts in a stack from M5 to M8. Under the full width of an M8
# strap the stack's M6 and M7 pads stood 1.54 um tall, over the deck's
# 0.64 um for M6, and the end cuts of V7 lacked their enclosure.
set stack_rows_m5_m8 6

#==============================================================================
# Scan
#==============================================================================

set scan_chains     8
set scan_cfg_chain  7
set scan_cfg_clock  clk_cfg
# First stages of synchronizers, which no chain may end on. Stitching also
# treats a register loaded straight from a port or from the other clock as one.
set sync_first_stage {*sync*stage_reg[0]* *sync*meta*}
# Registers with a synchronous reset, which synthesis names after its reset
# flop ($_SDFF and $_SDFFE). A chain ends on one of them.
set scan_end_pattern {*$_SDFF*}

#==============================================================================
# Placement
#==============================================================================

set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.62
set clock_wire_layer M5

#==============================================================================
# Timing repair
#==============================================================================

set corners         {slow fast}
set setup_margin    0

# Hold is repaired behind the clock tree, at both corners, to the margins of
# the constraints. Up to global routing the repair carries 6 ps of them as
# its own margin, and pads only ends that miss it (hold_repair_options, from
# the tools' hook). The ECO repairs on the open extraction, where only what
# fails is padded.
set hold_margin        6
set eco_hold_margin    -0.01
set hold_repair_options {}

# Power recovery on the routed database. It stops at recover_setup_floor ps
# of setup slack at SS, with the macros' setup margins of the specification,
# section 5.1.6, held as constraints: macro_input_margin ps of uncertainty at
# their clock pins and a late derate that gives their clock-to-output the
# slow corner's 296 ps, (218 x 1.10 + 57) / 218. An SLVT cell is tried at LVT
# only where recover_vt_guard ps of slack remain over the floor. Sizing stops
# recover_size_guard ps above the floor, for its estimated wires.
set macro_input_margin  25
set macro_late_derate   1.362
set recover_paths_pct   100
set recover_setup_floor 5
set recover_vt_guard    5
set recover_vt_batch    256
set recover_vt_smallest 8
set recover_size_guard  10

# The clock pin transition range moves clk_core and clk_cfg apart by up to
# 2.0 ps at FF (specification, section 5.1.1), which the crossings' hold
# must cover. Every repair before the eco stage leaves them to it, once
# clk_cfg's root delays are set on extracted wires: the tree stage set them
# on estimated wires up to 30 ps off, and padded 160 crossings of layout H
# that the extracted wires did not need.
set crossing_pin_range 2.0

# scan_en's min input delay counts from the register nearest clk_core's mean
# arrival. The clock pin transition range moves that register early and
# clk_cfg's registers late, up to 12.2 ps apart at FF in the shift mode
# (clock pin timing), so the eco and recovery stages hold scan_en
# scan_en_pin_range ps earlier and the hold repair covers the range.
set scan_en_pin_range 13.0

# ECO reserve: the recovery keeps reserve_setup ps of setup at SS on paths
# that end at the control registers, or the slack that such a path had
# before the stage where that is less (specification, section 8.7). The
# control registers are the configuration and status registers, the read
# scheduling state, and every register with a reset value, which holds the
# command link's state and the units' state machines.
set reserve_setup     20
set control_registers {
    u_cfg_regs.*
    u_rd_sched.*
    *$_SDFF*
}

#==============================================================================
# Spare cells
#==============================================================================

# One group of spares on a grid of about spare_pitch um over the rows, so
# that every standard cell lies within spare_reach um of a group
# (specification, section 8.6). The tree builder clocks the flop, and the
# scan stitching puts it on a chain of its clock.
set spare_pitch      20.0
set spare_reach      15.0
set spare_cfg_radius 10.0
set spare_tie_high   TIEHIx1_ASAP7_75t_L
set spare_tie_low    TIELOx1_ASAP7_75t_L
set spare_cells {
    flop     SDFHx1_ASAP7_75t_L
    inv0     INVx1_ASAP7_75t_L
    inv1     INVx1_ASAP7_75t_L
    nand0    NAND2xp5_ASAP7_75t_L
    nand1    NAND2xp5_ASAP7_75t_L
    nor0     NOR2xp33_ASAP7_75t_L
    nor1     NOR2xp33_ASAP7_75t_L
    aoi22    AOI22xp5_ASAP7_75t_L
    oai22    OAI22xp5_ASAP7_75t_L
    xor      XOR2xp5_ASAP7_75t_L
    select   AO22x1_ASAP7_75t_L
    buffer   BUFx4_ASAP7_75t_L
    delay0   HB2xp67_ASAP7_75t_L
    delay1   HB4xp67_ASAP7_75t_L
}

#==============================================================================
# Clock tree
#==============================================================================

# LVT buffers only, so that the tree keeps its delay across the Vt mix
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster     24

# The builder's skew bound. At 20 ps it left the flop spread at 21.4 ps on
# layout S1's extracted wires, with the window buffer's read register late;
# at 10 ps (layout S4, the same tree at 15 ps) the spread was 18.2 ps and the
# insertion delay 244 ps against 271, for 196 more tree buffers.
set clock_max_skew    10

# The macros' clock gates, which split off the tree where their writers'
# branches meet, behind a chain of buffers. The chain grows while the macro
# input pins keep macro_hold_aim ps of hold slack at FF and the read data
# macro_output_aim ps of setup slack at SS, and while the input pins lack
# macro_input_aim ps of setup slack. The setup aims are the margins of the
# specification, section 5.1.6, with 10 ps for the placement's estimate.
set macro_gate_pattern      {*u_sram_*.u_*_gate.u_icg}
set macro_clock_buffer      BUFx2_ASAP7_75t_L
set macro_clock_chain_limit 16
set macro_clock_step_fast   8
set macro_clock_step_slow   14
set macro_hold_aim          6
set macro_input_aim         35
set macro_output_aim        67

# A register gate whose flops arrive later than the mean by more than this
# moves up the tree a net, about half a leaf buffer's delay at SS
set clock_gate_lift 8

# Widest net of the scan_en tree
set scan_enable_fanout 64

# Root delays of clk_cfg, about 24 ps each at the slow corner. clk_cfg's mean
# arrival is aimed clock_cfg_offset ps after clk_core's, because its
# configuration registers feed the command entries over short paths whose
# hold the offset covers, while the few paths the other way have slack.
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step   24
set clock_balance_limit  12
set clock_cfg_offset     24

#==============================================================================
# Global route
#==============================================================================

# Share of each layer's tracks held back from the global router for the
# detailed router. The lower layers keep room for pin access and vias. M6
# takes the horizontal wires over the macro band, where the macro straps and
# their via stacks to M8 leave three tracks a gcell, and held one net too
# many there with any share held back.
set route_adjustment {
    M2 0.25
    M3 0.25
    M4 0.25
    M5 0.25
    M6 0.00
    M7 0.05
}

#==============================================================================
# Detailed route and fill
#==============================================================================

# Decaps and fillers of every threshold voltage, to match the implant of the
# cells beside each gap. They are placed ahead of the detailed route, which
# then keeps its wires clear of the decaps' M1.
set filler_cells {}
foreach vt {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${size}_ASAP7_75t_$vt
    }
}

#==============================================================================
# ECO
#==============================================================================

# Sign-off's parasitics by corner, as its run leaves them
set eco_spef_files {slow SS.spef fast FF.spef}
