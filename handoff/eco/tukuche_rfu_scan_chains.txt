# written by flow/handoff.tcl (make handoff) from the final layout
# chain clock    scan_in      scan_out      length inversions
  0     clk_core scan_in[0]   scan_out[0]     1702       1702
  1     clk_core scan_in[1]   scan_out[1]     1702       1702
  2     clk_core scan_in[2]   scan_out[2]     1704       1704
  3     clk_core scan_in[3]   scan_out[3]     1703       1703
  4     clk_core scan_in[4]   scan_out[4]     1703       1703
  5     clk_core scan_in[5]   scan_out[5]     1702       1704
  6     clk_core scan_in[6]   scan_out[6]     1703       1705
  7     clk_cfg  scan_in[7]   scan_out[7]     2621       2621
