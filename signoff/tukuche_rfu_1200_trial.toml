# ==============================================================================
# tukuche_rfu_1200_trial.toml : sign-off of the metal-only ECO trial
# ==============================================================================
include = ["signoff/tukuche_rfu_1200.limits.toml", "signoff/tukuche_rfu.power.toml"]
design  = "design.json"

# The trial is built in build/flow/trial from the final layout in build/flow.
# Another pair is judged with -D base=FOLDER -D trial=FOLDER.
[vars]
base  = "build/flow"
trial = "build/flow/trial"

[files]
synth = "$base/synth/tukuche_rfu.v"
def   = "$trial/tukuche_rfu.def"
gds   = "$trial/tukuche_rfu.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tukuche_rfu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tukuche_rfu_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axi_arsize*", "m_axi_arburst*", "m_axi_arcache*", "m_axi_arprot*", "m_axi_araddr[0]", "m_axi_araddr[1]",
          "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]",
          "m_axi_arlen[6]", "m_axi_arlen[7]", "s_axil_bresp*", "s_axil_rresp*"]
reason = "fixed AXI attributes: 16-byte aligned INCR bursts of at most three beats, normal non-cacheable bufferable, and OKAY responses only"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned, so the byte offset within a word is ignored"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------
# Only metal and via layers may change: every cell, filler and tap stays as
# the base placed it, and the grid's M8, V8 and M9 are the base's.
[frozen]
start  = "$base/final/tukuche_rfu.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# The patch reconnects three inverter pairs (the signal net, two new nets
# and the group's tie-low net each, and the tie-high net where a NAND gate
# is the second stage), a hold delay cell (three nets) and a spare flop's
# data input (two nets): 18 nets at most, and no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 18
