.. ============================================================================
.. release_1_3.rst : sign-off runs of release 1.3
.. ============================================================================

==============================================================
Run 2026-12-21 release 1.3: release 1.2 and the ECO signed off
==============================================================

1. Runs
=======

Release 1.3 is the ECO revision on layout E (runs/eco_1_3.rst). Two clean
clones were made. The first, of commit 0ac7e37, holds every change of the
ECO's layout and views. The second was made at commit a7ffe1a and brought
to 48b950c before its sign-off runs, which adds the recorded figures and
the mended equivalence target below and changes no input of either layout.

``make signoff SIGNOFF_FLAGS=--record`` on the first clone rebuilt release
1.2's synthesis, every layout stage, the GDS and the views, then the ECO's
patched copy, synthesis, comparison, patch, layout steps and views, and ran
both configurations side by side with the project's own checks on both
layouts and the mutants of the changed lines beside them. It took 7,405 s.
Both configurations ended in SIGNOFF PASS, and every own check passed on
both layouts but the ECO's equivalence run (excerpt).

.. code-block:: text

   release 1.2, signoff/tukuche_rfu.toml
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 1351 s
   PASS  slack        36 of 36 items passed, 1433 s
   PASS  ir           2 of 2 items passed, 3616 s
   PASS  drc          3 of 3 items passed, 3829 s
   PASS  mutants      2 of 2 items passed, 3938 s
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

   ECO revision, signoff/tukuche_rfu_eco.toml
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  frozen       7 of 7 items passed, 617 s
   PASS  equiv        6 of 6 items passed, 971 s
   PASS  slack        36 of 36 items passed, 1661 s
   PASS  ir           2 of 2 items passed, 3382 s
   PASS  drc          3 of 3 items passed, 3972 s
   PASS  mutants      2 of 2 items passed, 4061 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS tukuche_rfu_eco: 30 passed; not applicable: antenna, levels, faults, record
   eco_changes: added 328, removed 141, resized 17, moved 4, nets rerouted 809
   CHECK slvt_share_pct 6.46 28.00 PASS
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
   FAIL test=malformed, as expected (id,empty): 1 ID, 31 header 0, 0 other errors
   PASS test=workload, as expected
   mutants caught 17/17
   eco-changes-faulty: the moved stripe failed the change list, as it must

The ECO's equivalence run did not run in it: make stopped at "No rule to
make target '/final/done', needed by 'eco-equivalence'", because the target
stood in the tools' make include, which is read before the ECO's. It was
moved to eco/eco.mk (commits c20e56b and e2bce26). On the same clone, at
commit 48b950c, ``make eco-equivalence`` then ran on the layout that make
signoff had built, with its prerequisites held as built (make -o), since the
later commits change no input of the ECO's build but eco/eco.mk, whose text
the patched copy's stamp includes.

.. code-block:: text

   [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
   certificate of mode replace, with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0

The DEF, the netlist and the synthesis of both layouts equal those of the
working builds (layout E, and the ECO's trial build in build/eco3), and
runs/signoff.csv gained the ECO's figures with release 1.2's unchanged.

On the second clone, make built release 1.2's views and the ECO's, and the
release runs of the sign-off command on both configurations ran side by side
with seven threads each. Release 1.2's took 4,091 s. The ECO's first release
run was killed by the kernel's out-of-memory killer at 04:52 (exit 137),
while the first clone's two sign-off runs and their checks shared the
machine with it, and it was run again beside release 1.2's and a CI run, in
3,117 s. Both ended in SIGNOFF PASS with the record check passed (excerpt).

.. code-block:: text

   release 1.2: signoff run signoff/tukuche_rfu.toml --release -j 7
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  slack        36 of 36 items passed, 2052 s
   PASS  drc          3 of 3 items passed, 3816 s
   PASS  ir           2 of 2 items passed, 3909 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tukuche_rfu: 30 passed; not applicable: frozen, antenna, levels, faults

   ECO revision: signoff run signoff/tukuche_rfu_eco.toml --release -j 7
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  frozen       7 of 7 items passed, 650 s
   PASS  slack        36 of 36 items passed, 1168 s
   PASS  equiv        6 of 6 items passed, 1247 s
   PASS  ir           2 of 2 items passed, 2965 s
   PASS  drc          3 of 3 items passed, 3031 s
   PASS  mutants      2 of 2 items passed, 3111 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tukuche_rfu_eco: 31 passed; not applicable: antenna, levels, faults

2. Figures
==========

Release 1.3's figures stand in the README's table and in runs/eco_1_3.rst,
sections 3 to 5.
