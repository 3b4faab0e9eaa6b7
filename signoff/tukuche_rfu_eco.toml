# ==============================================================================
# tukuche_rfu_eco.toml : sign-off configuration of the ECO revision
# ==============================================================================
include = ["signoff/tukuche_rfu.limits.toml", "signoff/tukuche_rfu.power.toml", "signoff/tukuche_rfu_eco.frozen.toml"]
design  = "eco/design.json"

# The ECO's layout is built in build/eco from release 1.2's layout in
# build/flow. A trial is judged with -D eco=FOLDER.
[vars]
eco    = "build/eco"
frozen = "build/flow"

[files]
synth = "$eco/synth/tukuche_rfu.v"
def   = "$eco/final/tukuche_rfu.def"
gds   = "$eco/final/tukuche_rfu.gds"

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
reason = "scan flops are swapped in after the floorplan, the chains stitched after global placement, and the ECO's new flops stitched into chains of their own clock"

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
# Release 1.2's final layout is the start. The cells that the ECO removed or
# moved and the flops that it added stand under except, in
# signoff/tukuche_rfu_eco.frozen.toml (make eco-frozen-update).
[frozen]
start = "$frozen/final/tukuche_rfu.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Bounds from the patch's size P before the layout steps ran: 324 cells (319
# gates and 5 flops) for 205 changed end points (runs/eco_1_3.rst)
[[goal]]
figure = "cells_added"
max = 486

[[goal]]
figure = "cells_removed"
max = 324

[[goal]]
figure = "cells_resized"
max = 81

[[goal]]
figure = "cells_moved"
max = 32

[[goal]]
figure = "nets_rerouted"
max = 1296

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/eco/tukuche_rfu.lef"
built     = "$eco/handoff/tukuche_rfu.lef"

[[rebuilt]]
committed = "handoff/eco/tukuche_rfu_SS.lib"
built     = "$eco/handoff/tukuche_rfu_SS.lib"

[[rebuilt]]
committed = "handoff/eco/tukuche_rfu_FF.lib"
built     = "$eco/handoff/tukuche_rfu_FF.lib"

[[rebuilt]]
committed = "handoff/eco/tukuche_rfu_func.sdc"
built     = "$eco/handoff/tukuche_rfu_func.sdc"

[[rebuilt]]
committed = "handoff/eco/tukuche_rfu_shift.sdc"
built     = "$eco/handoff/tukuche_rfu_shift.sdc"

[[rebuilt]]
committed = "handoff/eco/tukuche_rfu_pins.txt"
built     = "$eco/handoff/tukuche_rfu_pins.txt"

[[rebuilt]]
committed = "handoff/eco/tukuche_rfu_scan_chains.txt"
built     = "$eco/handoff/tukuche_rfu_scan_chains.txt"
