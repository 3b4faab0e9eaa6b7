# ==============================================================================
# mutants.txt : mutants of the ECO revision's changed RTL lines
# ==============================================================================
# name @@ file in rtl/ @@ text, found exactly once @@ replacement

empty_bit7     @@ rfu_addr_gen.v @@ (hdr_data[8*l +: 8] == 8'd0) @@ (hdr_data[8*l +: 7] == 7'd0)
empty_value    @@ rfu_addr_gen.v @@ (hdr_data[8*l +: 8] == 8'd0) @@ (hdr_data[8*l +: 8] == 8'd4)
code_empty_or  @@ rfu_addr_gen.v @@ {~hdr_err & ~lane_empty[tile_lane[3:0]], @@ {~hdr_err | ~lane_empty[tile_lane[3:0]],
code_error_and @@ rfu_addr_gen.v @@ | {2{hdr_err}}}; @@ & {2{hdr_err}}};
code_error_bit @@ rfu_addr_gen.v @@ | {2{hdr_err}}}; @@ | {hdr_err, 1'b0}};
resp_err_bit   @@ rfu_addr_gen.v @@ <= ~gen_header[2] & gen_header[0]; @@ <= ~gen_header[2] & ~gen_header[0];
empty_or       @@ rfu_addr_gen.v @@ item_empty    <= ~gen_header[2] & ~gen_header[0]; @@ item_empty    <= ~gen_header[2] | ~gen_header[0];
bad_not_empty  @@ rfu_addr_gen.v @@ & ~item_resp_err & ~item_empty; @@ & ~item_resp_err;
event_level    @@ rfu_addr_gen.v @@ evt_hdr_empty    <= item_emit & item_empty; @@ evt_hdr_empty    <= item_empty;
event_reset    @@ rfu_addr_gen.v @@ evt_hdr_empty    <= 1'b0; @@ evt_hdr_empty    <= evt_hdr_empty;
id_value       @@ rfu_cfg_regs.v @@ 32'h5246_0101 @@ 32'h5246_0100
clear_bit6     @@ rfu_cfg_regs.v @@ write_data[6:0] & {7{ @@ {1'b0, write_data[5:0]} & {7{
status_reset   @@ rfu_cfg_regs.v @@ status      <= 7'd0; @@ status      <= {status[6], 6'd0};
read_bit6      @@ rfu_cfg_regs.v @@ {25'd0, status} @@ {26'd0, status[5:0]}
delayed_reset  @@ rfu_cfg_regs.v @@ event_delayed <= 5'd0; @@ event_delayed <= {event_delayed[4], 4'd0};
held_reset     @@ rfu_cfg_regs.v @@ event_held    <= 5'd0; @@ event_held    <= {event_held[4], 4'd0};
stretch_lost   @@ rfu_cfg_regs.v @@ event_delayed <= {evt_hdr_empty, @@ event_delayed <= {1'b0,
