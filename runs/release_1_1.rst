.. ============================================================================
.. release_1_1.rst : sign-off runs of release 1.1
.. ============================================================================

==============================================
Run 2026-12-20 release 1.1: layout D re-signed
==============================================

1. Runs
=======

Release 1.1 keeps the layout of release 1.0 (layout D, runs/closure.rst) and
changes the abstract LEF, the Liberty views and the checks that make
handoff and make signoff run. Two runs were made on a clean clone of commit
a37043f, which holds every change of the release. The later commits change
documents and records only.

``make signoff SIGNOFF_FLAGS=--record`` rebuilt synthesis, every layout stage,
the GDS and the hand-off views from the clone, then ran the sign-off command,
the project's own checks, the abstract check, the parent pin access run and
the timing over the clock pin transition range. It took 3,763 s and ended as
below (excerpt).

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 664 s
   PASS  drc          3 of 3 items passed, 2265 s
   SIGNOFF PASS tukuche_rfu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   CHECK slvt_share_pct 6.29 28.00 PASS
   CHECK window_read_depth 3 3 PASS
   CHECK route_overflow 0 0 PASS
   CHECK read_bus_length_ratio 1.071 1.30 PASS
   CHECK reset_x_rtl 0 0 PASS
   CHECK reset_x_netlist 0 0 PASS
   CHECK scan_shift 0 0 PASS
   CHECK abstract_mismatches 0 0 PASS
   CHECK pin_access_faults 0 0 PASS
   CHECK clock_pin_failing_endpoints 0 0 PASS

The record step wrote the 14 sign-off figures to runs/signoff.csv, and the
file came out the same as the one committed for release 1.0, so the rebuild
reproduced layout D. The release run of the sign-off command,
``signoff run signoff/tukuche_rfu.toml --release -j 7``, then ran on the
same clone and build. It took 3,151 s and ended as below (excerpt).

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tukuche_rfu: 30 passed; not applicable: frozen, antenna, levels, faults

2. Figures
==========

The sign-off figures of the two releases are given below. They are equal
because the layout is the same. The figures that changed are those of the
views and of the new checks.

=====================================  ===============  ===============
Figure                                 Release 1.0      Release 1.1
=====================================  ===============  ===============
Setup slack, SS                        +21.1 ps         +21.1 ps
Hold slack, FF                         +3.8 ps          +3.8 ps
Workload power                         66.22 mW         66.22 mW
Synthesized cells                      58,948           58,948
Abstract check, figures beyond 2 ps    25               0
Abstract check, LEF pins in an         not checked      0 (476 on the
obstruction                                             1.0 LEF)
Parent route markers                   not run          0 (20 on the
                                                        1.0 LEF)
Clock pin range, worst slack           not run          +3.8 ps (macro
                                                        hold, FF)
Open items in signoff/pending          1                0
=====================================  ===============  ===============

3. Not run
==========

The full sign-off with --record and the clean-clone make signoff were one
run, followed by the release run, as for release 1.0. No parent flat timing
with the views was run. The DRC deck checked 59 of the die's 294 windows,
as in every run.
