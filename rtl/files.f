rtl/rfu_clk_gate.v
rtl/rfu_sram_64x64.v
rtl/rfu_cfg_regs.v
rtl/rfu_cmd_if.v
rtl/rfu_addr_gen.v
rtl/rfu_axi_rd.v
rtl/rfu_tile_dec.v
rtl/rfu_win_buf.v
rtl/rfu_rd_sched.v
rtl/rfu_align.v
rtl/rfu_coef.v
rtl/rfu_hfilt.v
rtl/rfu_vbuf.v
rtl/rfu_vfilt.v
rtl/rfu_out.v
rtl/tukuche_rfu.v
