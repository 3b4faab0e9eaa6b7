.. ============================================================================
.. release_1_2.rst : sign-off runs of release 1.2
.. ============================================================================

=================================================
Run 2026-12-20 release 1.2: layout E signed off
=================================================

1. Runs
=======

Release 1.2 is layout E (runs/hold_repair.rst): the RTL, the testbench, the
floorplan and the power grid of release 1.1, placed and routed anew with the
hold margin of the specification's section 5.1.2 in the constraints and the
changed hold repair. Two runs were made on two clean clones of commit
b6874b7, which holds every change of the release and the recorded figures.
The later commits change records and documents only.

``make signoff SIGNOFF_FLAGS=--record`` rebuilt synthesis, every layout stage,
the GDS and the hand-off views from the first clone, then ran the sign-off
command, the project's own checks, the abstract check, the parent pin access
run, the timing over the clock pin transition range and the hold margin
check. It took 4,594 s, beside the release run on the other clone, and ended as
below (excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 682 s
   PASS  ir           2 of 2 items passed, 2300 s
   PASS  drc          3 of 3 items passed, 2552 s
   SIGNOFF PASS tukuche_rfu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   CHECK slvt_share_pct 6.45 28.00 PASS
   CHECK window_read_depth 3 3 PASS
   CHECK route_overflow 0 0 PASS
   CHECK read_bus_length_ratio 1.054 1.30 PASS
   CHECK reset_x_rtl 0 0 PASS
   CHECK reset_x_netlist 0 0 PASS
   CHECK scan_shift 0 0 PASS
   CHECK abstract_mismatches 0 0 PASS
   CHECK pin_access_faults 0 0 PASS
   CHECK clock_pin_failing_endpoints 0 0 PASS
   CHECK hold_margin_shortfalls 0 0 PASS

Its synthesized netlist, final DEF and final netlist were the same files as
those of the working build of layout E, and the recorded figures came out
the same as the committed ones (runs/signoff.csv, recorded from an earlier
clean-clone run of the same layout at commit 04e5508, whose constraints
lacked the setup uncertainty at the macros' clock pins). On the second
clone, ``make handoff`` built the same layout and views, and the release
run of the sign-off command, ``signoff run signoff/tukuche_rfu.toml
--release -j 7``, followed. Its last check ended at 3,239 s, and it ended
as below (excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 594 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=58948 die_area_um2=29115 cell_area_um2=11068 power_mw=66.272
            setup_slack_ns=0.023763 hold_slack_ns=0.000719
   SIGNOFF PASS tukuche_rfu: 30 passed; not applicable: frozen, antenna, levels, faults

2. Figures
==========

The sign-off figures of release 1.1 and release 1.2 are given below. The
hold slack of release 1.2 is read against the margins of the specification's
section 5.1.2, which release 1.1 did not have.

=====================================  ===============  ===============
Figure                                 Release 1.1      Release 1.2
=====================================  ===============  ===============
Setup slack, SS                        +21.1 ps         +23.8 ps
Hold slack, FF                         +3.8 ps          +0.7 ps over the
                                                        margins
Hold slack, SS                         +27.7 ps         +18.9 ps over the
                                                        margins
Placed cells                           65,550           65,451
Cell area (sign-off)                   11,059.3 um2     11,068.4 um2
Hold cells                             2,410            1,995
Wire length                            477,918 um       469,451 um
Workload power                         66.22 mW         66.27 mW
Clock latency, skew (sign-off)         270 ps, 20.8 ps  228 ps, 17.1 ps
Static IR drop, VDD                    2.22%            2.21%
Abstract check, worst port figure      1.03 ps          1.08 ps
Clock pin range, worst slack           +3.8 ps (macro   +0.7 ps (macro
                                       hold, FF)        hold, FF)
Open items in signoff/pending          0                0
=====================================  ===============  ===============


3. Not run
==========

No parent flat timing with the views was run, so the margin for it rests on
the sign-off command's notes. The DRC deck checked 59 of the die's 294
windows, as in every run.
