# ==============================================================================
# tukuche_rfu_1200.toml : sign-off configuration of the 1.2 GHz grade
# ==============================================================================
include = ["signoff/tukuche_rfu_1200.limits.toml", "signoff/tukuche_rfu.power.toml"]
design  = "design.json"

# A trial layout in another build folder is judged with -D layout=FOLDER.
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/tukuche_rfu.v"
def   = "$layout/final/tukuche_rfu.def"
gds   = "$layout/final/tukuche_rfu.gds"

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
# Hand-off views
# ------------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/tukuche_rfu.lef"
built     = "$layout/handoff/tukuche_rfu.lef"

[[rebuilt]]
committed = "handoff/tukuche_rfu_SS.lib"
built     = "$layout/handoff/tukuche_rfu_SS.lib"

[[rebuilt]]
committed = "handoff/tukuche_rfu_FF.lib"
built     = "$layout/handoff/tukuche_rfu_FF.lib"

[[rebuilt]]
committed = "handoff/tukuche_rfu_func.sdc"
built     = "$layout/handoff/tukuche_rfu_func.sdc"

[[rebuilt]]
committed = "handoff/tukuche_rfu_shift.sdc"
built     = "$layout/handoff/tukuche_rfu_shift.sdc"

[[rebuilt]]
committed = "handoff/tukuche_rfu_pins.txt"
built     = "$layout/handoff/tukuche_rfu_pins.txt"

[[rebuilt]]
committed = "handoff/tukuche_rfu_scan_chains.txt"
built     = "$layout/handoff/tukuche_rfu_scan_chains.txt"

[[rebuilt]]
committed = "handoff/tukuche_rfu_spares.txt"
built     = "$layout/handoff/tukuche_rfu_spares.txt"
