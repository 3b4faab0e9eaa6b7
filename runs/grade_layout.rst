.. ============================================================================
.. grade_layout.rst : clock trees and scan ends of the grade, layouts G and H
.. ============================================================================

==================================================
Run 2026-12-21 layouts G and H: the grade's trees
==================================================

1. Cause
========

Layout F, release 1.3's RTL and flow at 833 ps (run 2026-12-21 grade trial),
passed the sign-off command with 2,780 hold cells, against 1,998 in release
1.3. Two classes held most of them (``make added-cells``):

.. code-block:: text

   class                      cells  detail   cts  groute  eco  area_um2  power_uw
   clk_core/clk_cfg crossing    956       0   951       0    5      80.2      0.21
   macro pin                    922      36   709     136   41      74.7    361.44
   port                         616       0   408     190   18      51.8     85.46

The macro input pins are written by registers over short paths, and each
must hold its data 50 ps (the macros' typical-only hold time) plus 19 ps of
hold uncertainty after the macro's clock edge. With the macro clock gates
balanced against the registers (the macros' mean arrival 3.1 ps after the
flops' at SS), a register's clock-to-output fell short on most bits. The
crossings run from the clk_cfg configuration registers into the command
contexts, which copy them at the accepting edge over short paths, with 34 ps
of inter-clock hold uncertainty, while clk_cfg's tree was balanced to
clk_core's mean arrival (269.8 against 271.9 ps at SS). Both classes were
taken out at their cause in the clock trees (specification, sections 5.1
and 5.1.5).

2. Trials
=========

Each trial was run through the whole flow to the GDS from the same
synthesis, and its hold cells counted by ``make added-cells``. The flop
spread is the range of the clk_core flops' clock arrivals at SS on the final
extraction (``make clock-report``).

=====================================  ========  =========  =========  =====  ==========  ==========
Trial                                  Cells     Macro pin  Crossing   Other  Hold cells  Flop spread
=====================================  ========  =========  =========  =====  ==========  ==========
Layout F, as release 1.3               68,495    922        956        902    2,780       14.5 ps
Gates one buffer up                    68,253    812        1,002      865    2,679       38.7 ps
Gates two buffers up, clk_cfg +24 ps   66,931    45         180        1,177  1,402       58.7 ps
(layout G)
As G, each gate placed beside the      67,283    361        183        1,184  1,728       53.0 ps
buffer that it bypassed
As G, chains ending on reset           67,011    467        177        868    1,512       35.7 ps
registers (layout H)
=====================================  ========  =========  =========  =====  ==========  ==========

Moving each macro clock gate one buffer up its tree took only 110 cells off
the macro pins, about 15 ps at FF against a need of 20 to 40 ps. Two buffers,
with clk_cfg's root delays aimed 24 ps after clk_core's mean arrival (five
BUFx4 in place of four), took the macro pins to 45 cells and the crossings
to 180. The gates then load nets two levels up the tree with their wires
to the macros, and on layout G one of them (clkbuf_5_2_0_clk_core) drove
51.3 fF against 3.3 fF on layout F. The flops below it arrived up to 45 ps
later, and 2,764 clk_core flops arrived later than 275 ps at SS against 395
on layout F. That took 448 hold cells between clk_core flops (72 on layout
F), mostly from u_tile_dec's early beat registers into its tile data, and
raised the sign-off's port skew to 37.1 ps against its bar of 41.7 ps (5%
of the period). Placing each moved gate beside the buffer that it bypassed
did not bring the spread back (53.0 ps) and cost 316 macro pin cells, so it
was not kept. The cause of the remaining spread was not traced further.

3. Layout G
===========

Layout G (commit 123574c) passed the sign-off command (``make signoff
SIGNOFF_FLAGS=--record``, 29 checks passed) with setup +15.9 ps at SS, hold
+2.3 ps at FF and 75.71 mW of workload power. Every own check passed but
one, the four-state reset simulation of the netlist:

.. code-block:: text

   unknown after traffic: scan_out, 1 bits
   control outputs unknown after reset: 0 samples
   output bits unknown after traffic: 1
   CHECK reset_x_netlist 1 0 FAIL

Chains 0 to 6 ended on datapath registers without a reset, such as
u_axi_rd.g_desc[19].entry[5], which the check's two commands never load,
so one scan_out bit stayed unknown after traffic. Release 1.2's chains had
ended on registers that the same traffic loads, by chance of the stitching
order. Stitching now ends each chain on a register with a synchronous reset
that is not a synchronizer's first stage (commit c49e1c0), and the
check passed on the rebuilt layout, layout H (0 unknown output bits).

4. Layout H
===========

Layout H is layout G's flow with the new chain ends. The new stitching moved
the placement and the tree, so its hold cells differ from G's: the macro
pins took 467 and the crossings 177, the clk_core flops 27, and the flop
spread at SS fell to 35.7 ps. Against layout F it holds 1,268 fewer hold
cells and 1,484 fewer cells in all. Its sign-off is given in the record of
release 2.0.

=========================  ===============  ===============  ===============
Figure, flow's own timer   Layout F         Layout G         Layout H
=========================  ===============  ===============  ===============
Cells, final               68,495           66,931           67,011
Setup, final, SS           +16.1 ps         +15.7 ps         +17.1 ps
Hold, final, FF            +0.6 ps          +1.3 ps          +1.2 ps
SLVT share                 11.89%           11.47%           11.63%
Global route overflow      0                0                0
clk_cfg root delays        4                5                4
=========================  ===============  ===============  ===============

Layout H's clock arrivals on its final extraction are given below
(``make clock-report``).

==========  ======  ============  ========  ========  ========
Clock       Corner  Sinks         Min ps    Mean ps   Max ps
==========  ======  ============  ========  ========  ========
clk_core    SS      11,919 flops  236.9     243.9     272.6
clk_core    SS      10 macros     208.0     215.5     224.5
clk_cfg     SS      2,621 flops   264.7     266.9     270.7
clk_core    FF      11,919 flops  140.6     147.4     165.3
clk_core    FF      10 macros     125.6     131.5     140.1
clk_cfg     FF      2,621 flops   159.1     161.7     164.5
==========  ======  ============  ========  ========  ========

The macros clock 28.4 ps ahead of the flops' mean at SS and 15.9 ps at FF,
and clk_cfg 23.0 and 14.3 ps after clk_core.

5. Not checked
==============

The variation of the hold cells between layouts G and H shows that the
classes move by a few hundred cells with the placement, so a single layout
does not separate the effect of the two tree changes from that noise. The
gates' load on the upper tree nets was read on one path of layout G only.
A branch of its own for the macro clock gates, which would keep their load
off the register tree, was not tried.
