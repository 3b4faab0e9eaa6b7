.. ============================================================================
.. README.rst : functional ECO stage on the frozen layout
.. ============================================================================

====================
Functional ECO stage
====================

1. Patches
==========

A functional ECO changes the function of the released layout without
building it again. The frozen RTL, constraints and stage scripts stay as
they are, so make rebuilds the final database in build/flow, and the change
is put into that routed database. The RTL, model and testbench changes of an
ECO stand in eco/ as the patches below, which make applies in this order to
a copy of rtl/, tb/, model/ and tests/ in build/eco/src (``make eco-src``).
Each patch holds paths a/DIR/FILE and b/DIR/FILE, and any of them may be
left out.

=================  ===========================================================
Patch              Change
=================  ===========================================================
eco/rtl.patch      RTL
eco/model.patch    Reference model, case generator and the cases it writes
eco/tb.patch       Testbench
=================  ===========================================================

eco/ holds no patch at present, so ``make signoff`` builds and signs off none
of the stage.

2. Steps
========

``make eco`` builds the ECO's layout in build/eco from the final database in
build/flow, which make rebuilds first. Each step writes into a folder of its
own, and the layout steps save their databases. The steps are listed below.

==========  ==================================================================
Step        Function
==========  ==================================================================
synth       The patched RTL synthesized by the frozen script and constraints
compare     The frozen and patched RTL compared in Yosys signal by signal,
            and the registers, clock gates and macros that an unproven
            signal reaches listed (flow/eco_compare.py). The equivalence
            checker stops at the first difference, so it can't give that list.
patch       Each listed register whose next state differs from the layout's,
            with its fan-in from the patched synthesis down to nets that the
            layout has (flow/eco_patch.py). Both netlists are simulated on the
            same random register states, and every net taken from the layout
            is proved equal by a SAT solver.
function    The patch put into the routed database, the dead gates swept, the
            new cells placed near the cells that they join with every other
            cell locked, the new flops clocked from the nearest leaf of their
            clock and stitched ahead of the nearest flop of a chain of the
            same clock, and the changed nets routed again
            (flow/eco_function.tcl)
repair      Repair on the extracted wires with every unchanged cell locked,
            and the changed nets routed again (flow/eco_timing.tcl)
final       Database, netlist, SPEF and GDS
==========  ==================================================================

The repair fixes setup with a margin of ECO_SETUP_MARGIN ps (0 when not
set). The margin must lie below the frozen layout's worst setup slack on its
extracted wires, so that it reaches only the paths that the patch made or
changed and leaves the frozen paths as they are.

3. Checks and sign-off
======================

The targets below judge the ECO's layout once ``make eco`` has built it.

====================  ========================================================
Target                Function
====================  ========================================================
eco-equivalence       The final netlist against the patched RTL, in the
                      equivalence checker
eco-changes           The cells added, removed, resized and moved and the nets
                      routed again against the frozen layout
                      (flow/eco_changes.py). It fails where the power grid
                      differs, and where signoff/tukuche_rfu_eco.frozen.toml,
                      the sign-off's exceptions to the frozen layout, is not
                      what it writes. ``make eco-frozen-update`` writes that
                      file.
eco-handoff           The ECO's views, built as the design's are, with the
                      abstract check and the parent pin access run on them.
                      The LEF and the pin list must equal those in handoff/.
                      ``make eco-handoff-update`` copies the kept views into
                      handoff/eco/.
eco-signoff           The sign-off command on signoff/tukuche_rfu_eco.toml,
                      then eco-changes, eco-equivalence, eco-handoff and the
                      project's own checks on the ECO's layout
====================  ========================================================

signoff/tukuche_rfu_eco.toml is written with each ECO. It includes the same
locked limits as the design's configuration and the [frozen] table of
signoff/tukuche_rfu_eco.frozen.toml, judges the patched copy's RTL and
testbench, and sets goals of its own from the size of the patch. When eco/
holds a patch, ``make signoff`` builds the ECO and runs eco-signoff beside
the design's own sign-off.

4. Release 1.3
==============

Release 1.3 was built by this stage on release 1.2's routed layout (layout
E), with a setup margin of 20 ps, below layout E's worst setup slack of 22 ps
on its extracted wires. Its patches, sign-off configuration and views stand
in its tag, v1.3. The patches have since been applied to rtl/, model/, tb/
and tests/. The patch, the trials that decided the method, the changes and
the figures against release 1.2 are recorded in the run record "Run
2026-12-21 ECO: header byte 0 on layout E's wires".

5. Metal-only trial
===================

The trial shows that a later change of function can be made on the final
layout in metal alone, with the spare cell groups that the layout holds. It
ran on layout S4 at tag v2.2 (commit 3d86c4f), whose Makefile includes
eco/trial.mk. The current Makefile does not include it, so the trial's
make include, scripts and sign-off configuration stay in the tree outside
the build and CI, and run from a clone at that tag. There,
``make metal-trial`` reads the final layout named by TRIAL_BASE
(build/flow/final by default) and writes the patched layout, its
parasitics and GDS to build/flow/trial. The patch changes no function.
flow/metal_trial.tcl chooses every target by query, as listed below.

===============  ===========================================================
Target           Change
===============  ===========================================================
Inverter pairs   In each unit, a load of a net from one of its registers,
                 off the scan pins, that keeps 80 ps of setup slack, with
                 the shortest detour through the nearest group whose
                 inverters are free. The three units whose loads lie
                 farthest apart are taken, and the load moves behind inv0
                 and inv1. In the unit with the
                 most setup slack, nand0 replaces inv1, with its B input
                 left on the tie-high net.
Hold delay       The data pin with the least hold slack at the fast corner
                 among those with 100 ps of setup slack moves behind delay0
                 of the nearest group (delay1 where delay0 is taken). Scan
                 pins are left out.
Spare flop       The data net nearest a free spare flop, on paths of the
                 flop's own clock, with 100 ps of setup and 20 ps of hold
                 slack at its driver. The flop's D leaves the tie-low net
                 for it, and its output stays on the chain alone.
===============  ===========================================================

The stage clears dont_touch on the spares and tie nets that it uses, starts
the global route incrementally, reconnects the pins, destroys the wires of
each net whose pins changed, and routes those nets again. No placement
command runs, so fillers and taps stay in place, and the stage fails where
any instance's master, location or orientation differs from the base. The
routed nets are then extracted as the routed stages are, and the GDS is
merged as the final stage merges it.

The stage's reports/ folder holds the following files.

===================  =========================================================
File                 Content
===================  =========================================================
targets.rpt          The chosen nets, pins and spare groups, with their slack
patched_nets.txt     Every net whose pins changed, tie nets included
cells.rpt            Instances whose master, place or orientation changed
wires.rpt            Nets whose wiring differs from the base's DEF
                     (scripts/trial_wires.py), which also fails on a changed
                     component, pin or supply wire
trial.rpt            The above, the clock arrival at every register and every
                     slack class against the base's, the slack at the
                     patch's own end points, and the wall time of each step
===================  =========================================================

trial.rpt is written by scripts/trial_report.py, which times both layouts
with their own parasitics in the sign-off timer (scripts/trial_timing.tcl),
in both modes and one corner a session. ``make trial-faulty`` shows the
wiring comparison failing on a copy of the trial with one filler moved.
``make trial-signoff`` runs the sign-off command on
signoff/tukuche_rfu_1200_trial.toml, which includes the design's locked
limits, judges the trial's DEF and GDS, and holds the base's cells, pins,
pin order, outline and the M8, V8 and M9 layers in its [frozen] table.
TRIAL_ONLY narrows the run to some checks or groups.
