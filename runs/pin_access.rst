.. ============================================================================
.. pin_access.rst : abstract pin cut-outs and the parent pin access run
.. ============================================================================

=========================================================
Run 2026-12-20 pin_access: pins cut out of the abstract
=========================================================

1. Cause
========

The release 1.0 abstract was written with every occupied layer obstructed
by one rectangle over the whole outline. Each signal pin (M4 on the west
edge, M5 on the north edge) and each M9 supply strap lay inside the
obstruction on its own layer, so a parent could neither reach the pins with
room to spare nor lay its M9 grid over the straps.

A parent run was added to make handoff to show this (``make
check-pin-access``). The layout tool reads the kit's LEF and the block's
abstract, places the block in a parent outline ten tracks (0.48 um) larger
on the north and west, and draws the parent's M9 straps over the block's
from the south edge to the north edge. It then runs the detailed router's
pin access, counts the pins without an access point in the database, routes
every signal pin to a port on the parent's edge and counts the markers in
the router's DRC report. On the release 1.0 abstract
(``git show v1.0:handoff/tukuche_rfu.lef``) it printed:

.. code-block:: text

   pins without access: 0 of 456
     20 Short on M9
   route markers: 20
   run time: 0.7 s
   CHECK pin_access_faults 20 0 FAIL

Every parent strap shorted with the M9 obstruction. The router found access
into all 456 signal pins although each lay inside an obstruction, so the
pin access failure that a parent reports on such a pin was not reproduced
here. OpenROAD's pin access, run once by hand on the same abstract, also
found planar access to every pin of the block.

2. Fix
======

The abstract is now written with each layer obstructed over the outline
except for a cut-out around every pin on its own layer, computed in the
hand-off script from the pins and the supply wires of the final database.
A signal pin gets 0.072 um on the three sides away from the edge, the kit's
spacing from metal wider than 0.025 um on M4 and M5. Each M9 strap gets a
column across the whole outline, 1.0 um wider on each side, the kit's
spacing beside metal over 1 um wide for a run of more than 1.8 um. The
abstract check now fails on any pin or strap that an obstruction covers or
comes within that clearance of, and on any part of M1 to M9 outside the
cut-outs that is left free.

Both figures were checked in the parent run on abstracts with narrower
cut-outs, written from the release 1.0 pins by a scratch script that was
not kept. The results are given below.

====================  =============  ========  ====================================
Pin clearance         Strap          Pins      Markers
                      clearance      without
                                     access
====================  =============  ========  ====================================
none (1.0 abstract)   none           0         20 short, M9
0.048 um              0.96 um        456       932 spacing (254 M4, 658 M5, 20 M9)
0.060 um              1.0 um         456       912 spacing (254 M4, 658 M5)
0.072 um              0.96 um        0         20 spacing, M9
0.072 um              1.0 um         0         0
====================  =============  ========  ====================================

A cut-out narrower than the spacing is worse than none. Its edge stands
beside the pin as wide metal, and every pin loses its access.

3. Result
=========

``make handoff`` was run on the final layout of layout D (the flow of
commit bb0673d, with the change not yet committed). The abstract check and
the pin access run both passed, and ``make handoff-update`` renewed the
committed LEF. The two abstracts compare as below.

===================================  ===============  ==================
Figure                               Release 1.0 LEF  Cut-out LEF
===================================  ===============  ==================
Signal pins without access           0 of 456         0 of 456
Route markers                        20 (M9 short)    0
Pin access run time                  0.7 s            0.4 s
Abstract check, LEF mismatches       476              0
M4, M5 and M9 obstruction shapes     1 each           255, 331 and 11
===================================  ===============  ==================

The abstract check on the release 1.0 LEF lists 456 pins and 20 straps,
beginning:

.. code-block:: text

   mismatch: LEF obstruction on M4 covers or crowds port clk_cfg
   mismatch: LEF obstruction on M4 covers or crowds port clk_core
   mismatch: LEF obstruction on M5 covers or crowds port cmd_data[0]
   CHECK abstract_mismatches 476 0 FAIL

Both failures were added to ``make checks-faulty``, which was then run in
full (3 minutes). Every check failed on its faulty input, the abstract check
on the release 1.0 LEF with 476 mismatches and the pin access run with 20
markers.

4. Not checked
==============

Only the layout tool's router was run in the parent. Because it reached
the covered pins of the 1.0 abstract, the 0.072 um pin clearance rests on
the spacing rule and on the narrower trials, not on a pin that this router
refused. The parent's straps were drawn at the width of the block's, and
no parent grid was generated, so its vias and its own straps between the
columns were not tried.
