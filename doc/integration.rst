.. ============================================================================
.. integration.rst : notes for the decoder's top level
.. ============================================================================

==============================
Tukuche-RFU integration notes
==============================

1. Block
========

Tukuche-RFU is delivered as a hard block for the decoder's top level, one
instance for each inter-prediction pipe. The views below are built by
``make handoff`` (which make signoff also runs) into build/flow/handoff/ and
are not committed. Each timing view is written in a session with only its
corner loaded, from the functional constraints without the input driving
cell, so that the driver is not counted into the arcs from inputs. The
models keep the 5% derates of the constraints, so they are pessimistic by
that much.

============================  ===============================================
View                          File
============================  ===============================================
GDS                           tukuche_rfu.gds
LEF abstract                  tukuche_rfu.lef
Liberty, SS and FF            tukuche_rfu_SS.lib, tukuche_rfu_FF.lib
Netlist                       tukuche_rfu.v
SPEF                          tukuche_rfu.spef
SDC, by mode                  tukuche_rfu_func.sdc, tukuche_rfu_shift.sdc,
                              resolved from the constraints folder
Pin order                     doc/interface.rst, section 2
============================  ===============================================

The macros' timing views are typical only, so the arcs through them in both
Liberty views are estimates.

2. Clocks
=========

clk_cfg must be clk_core divided by two at its source, with every rising edge
of clk_cfg on a rising edge of clk_core. Paths between the two are timed as
synchronous inside the block, and the block's own trees are balanced against
each other at the crossing registers. The parent must deliver both clocks to
the block's pins with the same latency, within the skew that its own budget
allows, and must not declare them asynchronous.

3. Resets
=========

Each reset acts on its own domain only, as the interface description gives in
section 9. The neighbours must be reset with the block's reset of the same
domain, because a reset of one side alone would cut a burst or a block that the
other side has counted.

==========================  ===================================
Neighbour                   Reset with
==========================  ===================================
AXI4 fabric port            rst_core_n
Command source              rst_core_n
Inter predictor             rst_core_n
AXI4-Lite master            rst_cfg_n
==========================  ===================================

4. Ports and flow control
=========================

The read master may hold m_axi_rready low for any number of cycles when its
return buffer is full, so the fabric port must be able to stall read data. It
issues up to 32 bursts at once, all with one ID. cmd_ready is low while either
reset is asserted and while CTRL.ENABLE is clear, so software must set ENABLE
after each rst_cfg_n before commands flow again.

The north edge carries the AXI4 read channels, the command link and the
samples, in the fabric port's and the inter predictor's pin order, bits
ascending, on M5. The west edge carries the AXI4-Lite port, clocks, resets and
scan on M4. The south and east edges have no pins.

5. Scan
=======

The block has eight scan chains from scan_in[i] to scan_out[i], shifted with
scan_en at 1 and both clocks at 100 MHz. Chains 0 to 6 hold clk_core
registers and chain 7 the clk_cfg registers. Every stage inverts, because the
kit's scan flip-flop has an inverted output only. The chain lengths and
parities are written by the stitching step (build/flow/stitch/reports/scan_chains.txt).

6. Power
========

The supply pins VDD and VSS are on M9. The block's static drop is held to 3%
of the supply on each rail at its own level, with 2 mW assumed for each macro.
The drop of the parent's grid adds to it, so the parent's share of the
decoder's budget must be reduced by the block's measured figure.
