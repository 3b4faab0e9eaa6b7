.. ============================================================================
.. second_review.rst : layout C and the first sign-off pass
.. ============================================================================

=================================================
Run 2026-12-20 layout C: full sign-off, PASS
=================================================

1. Run
======

Layout C is ``make final`` on the RTL with the command word of design review
DR-18 (commit 12d802d), the six-row via stacks of runs/via_stacks.rst and the
committed flow. The sign-off command was run on it in full, with the supply fed
at the modelled bump sites of signoff/tukuche_rfu.power.toml
(``signoff run signoff/tukuche_rfu.toml -j 8 --record``, 36 minutes), and the
project's own checks with ``make checks`` on the final DEF.

2. Results
==========

The flow's own figures by stage (slow corner setup, fast corner hold) are
below.

==========  ==========  ==========  ==========
Stage       Cells       Setup ps    Hold ps
==========  ==========  ==========  ==========
detail      62,881      +28.3       -1.4
cts         68,780      +18.2       +6.0
groute      70,123      +12.1       +7.6
route       70,123      +17.2       +0.1
eco         71,201      +17.2       +8.5
==========  ==========  ==========  ==========

The sign-off command's summary of the run follows, with the notes left out.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 2.2237 % (at most 3), 15.6 mV at u_win_buf.g_slice[2].u_sram_odd.u_macro
         drop/VSS: 1.8901 % (at most 3), 13.2 mV at the same macro
   PASS  mutants      2 of 2 items passed
         all: 96.667 % (at least 85), 29 of 30 caught
   figures: setup_slack_ns=0.024501 hold_slack_ns=0.007572 power_mw=66.52
            clock_skew_ns=0.0155 port_skew_ns=0.0076 placed_cells=71201
   SIGNOFF PASS tukuche_rfu: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Against layout A, the first full pass, the main figures moved as follows.

==========================  ==================  ==================
Figure                      Layout A            Layout C
==========================  ==================  ==================
Setup slack, SS             +26.1 ps            +24.5 ps
Hold slack, FF              +2.0 ps             +7.6 ps
DRC markers                 257                 0
IR drop, worst rail         1.23% (top straps)  2.22% (bumps)
Power, workload             66.9 mW             66.5 mW
Placed cells                69,242              71,201
Synthesized cells           58,412              59,428
Wire length                 460,329 um          488,065 um
==========================  ==================  ==================

The project's own checks on the final DEF all pass: slvt_share_pct 6.20,
window_read_depth 3, route_overflow 0, read_bus_length_ratio 1.104,
reset_x_rtl 0, reset_x_netlist 0 and scan_shift 0 (eight chains, 0
mismatches).

3. Notes
========

The IR drop rose because the feed points now model bumps in place of every
top strap, so the figure is the nearer one. Both power and IR drop rest on the
macros' typical-only model and 2 mW for each macro, so they are estimates.
The deck sampled 59 of the die's 294 windows. The sign-off command's
equivalence check passed with 1,163 of its 45,277 compare points (in the
position unit's multiplier inputs) resting on 20,000 random cycles rather
than a proof. The equivalence run of the flow (make equivalence) proved the
stitched netlist equal to the RTL in full on the same day.

The mutation check's one survivor turns off the reset term of a macro's read
clock gate, which no port shows. The testbench's own RTL build (make bench)
now checks that every macro clock gate passes each clk_core edge while
rst_core_n is low, and fails on that mutant, but the sign-off command runs its
mutants on a flattened netlist through the ports alone, so its figure still
lists the survivor (tb/README.rst, section 5).

The run was made on the working copy's build, whose inputs equal the
committed files. ``make signoff`` was then run on a clean clone of commit
eedd0fb (53 minutes). Its synthesized netlist, final DEF and final netlist
were identical to layout C's, the sign-off command ended in SIGNOFF PASS with
the record check passing (16 of 16 figures within 2% of runs/signoff.csv),
and the project's own checks passed with the same figures. The lock check was
not applicable there, because the clone stood outside the project's folder
and found no locked limits to compare with; it passed in the run above.
