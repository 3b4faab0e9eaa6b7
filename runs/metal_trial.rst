.. ============================================================================
.. metal_trial.rst : metal-only ECO trial on release 2.2's base
.. ============================================================================

=======================================================
Run 2026-12-21 metal trial: metal-only ECO on layout S4
=======================================================

1. Patch
========

``make metal-trial`` (flow/metal_trial.tcl, eco/trial.mk) copies release
2.2's final database (layout S4, commit 3d86c4f) into build/flow/trial and
patches it with spares in a way that changes no function. The stage picks
its targets by query. For each unit it takes a load of a net from one of
the unit's registers, off the scan pins, with at least 80 ps of setup slack
and the shortest detour through the nearest group with both inverters
free, and it keeps the three units whose loads lie farthest apart. The
load moves behind an inverter pair, and in the unit with the most setup
slack the pair's second inverter is the group's NAND2, one input taking the
signal and the other left on the tie-high net. A hold delay cell of the
nearest group goes in front of the end point with the least hold slack at
FF among those with 100 ps of setup, and one spare flip-flop takes its D
from the nearest net of a functional cell. The targets of the run are given
below (reports/targets.rpt).

.. code-block:: text

   target unit         group        cells          pin                                     setup_ps  hold_ps
   pair   u_align      spares.g06   inv0 nand0     hold9637/A                                 588.3        -
   pair   u_out        spares.g54   inv0 inv1      _075558_/A                                 193.4        -
   pair   u_tile_dec   spares.g20   inv0 inv1      _069225_/A                                 258.0        -
   hold   u_axi_rd     spares.g31   delay0         u_axi_rd.g_ret[1].entry[92]$_DFF_P_/D      218.9      0.9
   flop   clk_core     spares.g56   flop D         _087852_/Y                                 112.4     72.9

The three loads lie at least 126.6 um apart. The patched cells and tie nets
have their dont_touch cleared first. The changed nets lose their wires, and
the router routes them again on M1 to M7 with every cell, filler and tap
where it was: the stage neither removes fillers nor legalizes.

A first form of the stage looked for a register net with a single load, and
found one in only one unit of layout S4, because every register output
also feeds its scan chain there. It now takes one load of any register net.

2. Result
=========

The comparison of the trial's DEF with the base's (scripts/trial_wires.py)
found every component equal, fillers and taps included, and new wiring on
the 18 patched nets alone: the five signal nets, the eight new nets of the
spares' outputs and the five tie nets whose loads changed.

.. code-block:: text

   components                           171349
   nets                                  72064
   patched nets                             18
   patched nets with new wiring             18
   other nets with new wiring                0
   faults                                    0

The clock arrival at every register and macro clock pin, trial against
base, each with its own extraction in the sign-off timer one corner a
session, moved by 0.08 ps at most at SS and 0.06 ps at FF. No slack class
lost an end point. The patch's own end points paid as expected: the pairs
cost 4.0 to 18.5 ps of setup at SS, and the delay cell raised its end
point's hold at FF from +2.2 to +28.9 ps for 55.3 ps of setup.

.. code-block:: text

   mode   corner check  class            ends   base_ps  trial_ps   delta
   func   slow   setup  crossing         1134    393.22    393.22    0.00
   func   slow   setup  macro            1420     72.04     72.01   -0.03
   func   slow   setup  flop      27384/27385      5.57      5.57    0.00
   func   slow   setup  port             5242      6.54      6.47   -0.07
   func   fast   hold   crossing         1134      6.16      6.16    0.00
   func   fast   hold   macro            1420      7.72      7.73    0.01
   func   fast   hold   flop      27384/27385      1.94      1.94    0.00
   func   fast   hold   port             5242      2.20      2.42    0.22

One round took 108.8 s on this machine: the patch and route 20.7 s, the
extraction 66.3 s, the GDS 14.8 s and the comparison 7.0 s. The timing
report of both layouts, eight sessions, adds about nine minutes.

``make trial-faulty`` moves one filler of the trial by one site, and the
comparison then fails on it, as it must.

3. Sign-off
===========

``make trial-signoff`` ran the sign-off command on
signoff/tukuche_rfu_1200_trial.toml, with the grade's locked limits and a
frozen table against the base's final layout, side by side with the
release's clean-clone runs, in 5,718 s. Every check that judged the trial
passed, 29 in all. The frozen check found no change in the base layers,
the pins, their order, the outline or the M8, V8 and M9 layers, and the
trial's goals held: no cell added, removed, resized or moved, and 18 nets
rerouted against at most 18. The run ended in SIGNOFF FAIL on the record
check alone, which found no row of the trial's configuration in
runs/signoff.csv, since no run of it had been made with ``--record``. That
run was not made, so the trial is not signed off, and the record stays
open.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 324 s
   PASS  slack        36 of 36 items passed, 1625 s
   PASS  routing      6 of 6 items passed, 3122 s
   PASS  drc          3 of 3 items passed, 5460 s
   PASS  mutants      2 of 2 items passed, 5676 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tukuche_rfu_1200_trial: run once with --record, and commit it
   figures: power_mw=61.113 setup_slack_ns=0.005039 hold_slack_ns=0.001939 cell_area_um2=11392
   SIGNOFF FAIL tukuche_rfu_1200_trial (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The trial's setup at SS (+5.0 ps) and hold at FF (+1.9 ps) are the base's
within 0.1 ps.

4. Findings about the base
==========================

The base took every part of the patch on metal alone, and the router held
the wiring of every other net, clock trunks included, so the notes' way of
holding other nets as special wires was not needed. On an earlier layout
(O), the delay cell padded one load of its net, and a second load of that
net lost 1.05 ps of hold at FF because the net grew lighter. A hold fix by
spare must look at every load of the net it splits. The stage picks its
hold end point with the layout tool's timer under the flow's constraints,
not with the sign-off's timer.
