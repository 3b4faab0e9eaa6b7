.. ============================================================================
.. first_full_pass.rst : clock tree, routing, GDS and full sign-off
.. ============================================================================

=============================================
Run 2026-12-20: first full pass to sign-off
=============================================

1. Runs
=======

Two layouts were made on 2026-12-20 from the same RTL and floorplan. Layout A
(finished 01:59) was the first to reach the GDS through the new stages cts,
groute, route, eco and final, and the sign-off command was run on it in full
(``signoff run signoff/tukuche_rfu.toml -j 8 --record``). Layout B (finished
03:27) is ``make final`` with the committed scripts, which differ from A's in
the M5 strap pitch (5.4 um instead of 10.8 um), the global router's share of
M6 held back (0 instead of a positive share) and the ECO and clock settings.
On B the project's own layout checks and the sign-off checks placement, grid,
macros, routing, slack, electrical, clocks, DRC and LVS were started
(``--only`` with its own output folder). Placement, grid, macros, LVS,
electrical, slack (setup +24.3 ps at SS, hold +5.6 ps at FF, both modes) and
routing passed. Clocks and DRC had not finished when this record was
written.

2. Results
==========

The table gives the flow's figures by stage (slow corner setup, fast corner
hold, flow's own timer) for both layouts.

==========  ======================  ======================
Stage       Layout A setup / hold   Layout B setup / hold
==========  ======================  ======================
detail      +26.0 / -7.3 ps         +24.8 / -7.4 ps
cts         +17.5 / +6.1 ps         +17.5 / +6.1 ps
groute      +15.6 / +7.3 ps         +15.4 / +8.3 ps
route       +15.8 / +3.5 ps         +15.3 / +6.1 ps
eco         +15.8 / +3.5 ps         +15.3 / +6.1 ps
==========  ======================  ======================

The full sign-off run on layout A passed 27 checks and failed one. Its main
figures are below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 223 of 'Max. vertical width of M6 : 640nm' ...
         fail rule/V7.M7.EN.1: 34 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   figures: setup_slack_ns=0.026107 hold_slack_ns=0.002049 power_mw=66.888
            ir_drop_pct=1.23 clock_skew_ns=0.021 placed_cells=69242

The project's own checks gave the following.

==========================  ==========  ==========  =========
Check                       Layout A    Layout B    Limit
==========================  ==========  ==========  =========
route_overflow              1 (M6)      0           0
read_bus_length_ratio       1.081       1.077       1.30
slvt_share_pct              6.08        6.17        28
window_read_depth           3           not run     3
reset_x_netlist             0           not run     0
scan_shift                  0           not run     0
==========================  ==========  ==========  =========

3. Diagnosis
============

Every DRC marker lies on a vertical M6 patch, 54 nm wide and 1.5 um long, or
on the V7 cut beneath it. The DEF holds 996 such patches on VDD and VSS as
SHAPE DRCFILL, which the detailed router adds next to the grid's via stacks
to clear its own spacing rules. The kit's deck allows vertical M6 only up to
640 nm. The router reported no violation, so its technology view does not
carry that rule. Layout B has the same 996 patches. A fix has to
keep the router from patching the supply nets on M6 or change the via stacks
so that no patch is needed. No such fix is in the committed flow.

The one gcell of overflow on M6 in layout A lay above the macro band, where
the macros' M5 straps and their via stacks to M8 leave about three M6 tracks
a gcell. Holding none of M6 back from the global router cleared it in
layout B.

4. Not checked
==============

On layout B the sign-off checks bench, gatesim, coverage, mutants,
equivalence, rtl, structure, crossings, power, IR drop and the sdc group were
not rerun. Their figures in the README are from layout A. The IR drop was
also run with 100 feed points on the M9 straps in place of the block's
pins, in a configuration that is not committed.
