# Tukuche-RFU sign-off limits at 1.2 GHz, from the specification

kind = "block"
kit = "asap7"
cells = 100000
related_clocks = [["clk_core", "clk_cfg"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW at 1.06 GHz, scaled with frequency
[power]
macro_mw.fakeregfile_64x64 = 2.27

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Abutting ports and AXI4-Lite keep their share of the period (380/943, 850/1886)
# The fabric port keeps its 90 ps for the route across the decoder: 336 + 90 ps

# AXI4 read master, fabric port across the decoder
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.426]
output_ns = [0.0, 0.426]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Command link and prediction samples, abutting the inter predictor
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# AXI4-Lite configuration port on clk_cfg
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.751]
output_ns = [0.0, 0.751]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Resets, scan and clocks in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Sustained throughput from compressed tiles
[[goal]]
figure = "bench_cycles_per_block_1to1"
max = 36

[[goal]]
figure = "bench_cycles_per_block_2to1"
max = 64

# Outline of release 1.3, kept for a drop-in: 3:2, 208.98 x 139.32 um
[[goal]]
figure = "die_area_um2"
min = 29110
max = 29120
