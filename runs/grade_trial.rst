.. ============================================================================
.. grade_trial.rst : release 1.3's RTL and flow at 833 ps
.. ============================================================================

=====================================================
Run 2026-12-21 grade trial: layout F at 833 ps
=====================================================

1. Run
======

Release 1.3's RTL, unchanged, was taken through the whole flow at the 1.2
GHz grade's constraints (clk_core 833 ps, clk_cfg 1,666 ps, port budgets of
426, 336 and 751 ps, uncertainties and hold margins as before), with the
flow's sizing and Vt swaps as they stood for release 1.2 (commit 57a71dd's
constraints and release 1.3's flow, build folder build/trial). The run went
on to the GDS, and the routed layout, named layout F, was judged by the
sign-off command on the grade's configuration. The failing end points were
counted by ``make failing-paths`` (scripts/failing_paths.tcl in the open
timer, with placement wire estimates) at three stages: global placement
before any repair, detailed placement after the flow's repair, and global
route with the tree built.

2. Failing end points
=====================

The counts by stage are given below. Before the tree, clocks are ideal.

======================  ===========  ==========  ==============================
Stage                   Below 0 ps   Below 30    Worst, ps
======================  ===========  ==========  ==============================
Global placement        1            52          -2.2 (u_vfilt.res_data[6])
Detailed placement      0            69          +16.5 (u_hfilt.product[503])
Global route, tree      11           1,006       -16.4 (u_vfilt)
======================  ===========  ==========  ==============================

At detailed placement, after the flow's sizing and Vt swaps, no end point
failed. The 69 end points under 30 ps were flop to flop, by unit as below,
and the worst path of each unit is excerpted after the table.

===========  =====  =========  ==============================
Unit         Ends   Worst ps   Cells on the worst path
===========  =====  =========  ==============================
u_hfilt      37     +16.5      25
u_vfilt      30     +19.8      23
u_tile_dec   1      +27.8      16
u_addr_gen   1      +28.9      22
===========  =====  =========  ==============================

.. code-block:: text

   u_hfilt     +16.5 ps  u_hfilt.coef[216] -> u_hfilt.product[503], 765.4 ps arrival
               85.5 ps coefficient flop (fanout 11), 42.8 ps MAJx2 in the carry-save tree
   u_vfilt     +19.8 ps  u_vfilt.phase[0] -> u_vfilt.product[29][17], 755.8 ps arrival
               81.0 ps AO222x2 coefficient select, 49.4 ps FAx1
   u_tile_dec  +27.8 ps  u_tile_dec.s2_residual[120] -> u_tile_dec.s3_prefix[159]
               97.2 ps FAx1 in the prefix sum
   u_addr_gen  +28.9 ps  u_cmd_if.read_pointer[3] -> u_addr_gen.acc_x[36]
               55.1 ps OA222x2 context select, 49.0 ps AO221x1

By logic depth the 69 ends held 25 to 29 cells (6 ends, worst +16.5 ps), 20
to 24 (51, +19.8 ps), 15 to 19 (10, +25.8 ps) and 10 to 14 (2, +30.0 ps).
No port, macro or crossing end point was under 30 ps there.

With the tree built, at the global route stage, the open timer with
placement estimates counted 11 end points below 0 ps, shown below by class.
The flow's own timing of the same stage on global route wires gave +9.3 ps,
and the routed layout passed the sign-off at +16.5 ps, so these are
estimates of the open timer only.

==================  =====  =========  ==============================
Class               Ends   Worst ps   Unit
==================  =====  =========  ==============================
Flop to flop        7      -16.4      u_vfilt
Input m_axi\_       2      -4.7       u_axi_rd
Input, other        1      -2.7       u_win_buf
Input cmd\_         1      -0.1       u_cmd_if
==================  =====  =========  ==============================

Under 30 ps at that stage the command link's inputs held 779 end points (the
command contexts, DR-24), the filters 190 and the other units 37, so the
command contexts are the widest near-critical group behind the tree.

3. Stage figures
================

The flow's stage reports give the figures below (setup at SS, hold at FF,
in the layout tool's timer).

==================  ========  ========  ========  =========  ==========
Stage               Cells     Setup ps  Hold ps   SLVT       Overflow
==================  ========  ========  ========  =========  ==========
Synthesis           60,768    -233.6    not run   not run    not run
Detailed placement  64,228    +16.5     -13.1     7.22%      not run
Clock tree          67,971    +1.8      +6.1      9.48%      not run
Global route        68,349    +9.3      +6.0      11.91%     0
Final               68,495    +16.1     +0.6      11.89%     0
==================  ========  ========  ========  =========  ==========

Synthesis times with a late derate of 1.10 and no wires, so its -233.6 ps
(-214.5 ps for release 1.3 at 943 ps) is not a layout figure. The grade's
first synthesis starts the fixed outline at 46.55% utilization (10,521.5
um2 of cells and 2,340.8 um2 of macros in a core of 27,629.1 um2, ``make
check-floorplan``), against 45.86% for release 1.3 (DR-23).

4. Sign-off
===========

The sign-off command on layout F (``signoff run
signoff/tukuche_rfu_1200.toml -D layout=build/trial -j 8``, 2,530 s)
passed every check but two: rebuilt, since no views had been built for the
trial, and record, since runs/signoff.csv had no row of the grade yet.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1361 s
   PASS  ir           2 of 2 items passed, 1920 s
   figures: setup_slack_ns=0.016495 hold_slack_ns=0.001542 power_mw=75.882 cell_area_um2=11402
   SIGNOFF FAIL tukuche_rfu_1200 (not signed off): 28 passed; failed: rebuilt, record

=========================  ===============  ===============
Figure                     Release 1.3      Layout F
=========================  ===============  ===============
Setup, func, SS            +23.6 ps         +16.5 ps
Hold, func, FF             +0.7 ps          +1.5 ps
Static IR drop, VDD        2.21%            2.51% (17.6 mV)
Static IR drop, VSS        1.88%            2.13% (14.9 mV)
Workload power             66.37 mW         75.88 mW
Cell area                  11,088.8 um2     11,401.8 um2
Placed cells               65,638           68,495
SLVT share                 6.46%            11.89%
=========================  ===============  ===============

The worst drop of both rails lies at the macro u_win_buf.g_slice[2].u_sram_odd
(DR-22). It stays 0.49 points under the 3% limit with each macro's 2.27 mW
added, so the lower straps and the via stacks were kept as they are.

5. Decision
===========

No end point of the unchanged RTL failed after the flow's sizing and Vt
swaps, and closing the grade took 11.89% SLVT cells against the 28% that
the decoder's leakage budget allows. No path called for an RTL change, and
none would spend SLVT that other paths need, so the RTL of the grade is
release 1.3's (DR-26). The port paths that the plan expected to fail (DR-24)
passed in sign-off at their new budgets.

The added cells of layout F (``make added-cells`` with the sign-off's
activity) held 2,780 hold cells, of which 922 padded macro input pins and
956 the clk_cfg to clk_core crossings, against 794 and 439 in release 1.3.
Those two classes were taken out at their cause in the next runs (run
2026-12-21 layouts G and H).

6. Not checked
==============

The open timer's classes behind the tree rest on placement estimates. Layout
F's own checks (scan shift, four-state reset, crossings report, clock pin
range and timing, hold margin) and hand-off views were not run, since layout
G replaced it.
