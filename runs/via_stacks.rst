.. ============================================================================
.. via_stacks.rst : grid via stacks and the two DRC rules
.. ============================================================================

===============================================
Run 2026-12-20 drc_check: six-row via stacks
===============================================

1. Run
======

The full sign-off run on layout A (runs/first_full_pass.rst) failed DRC on
two rules, both at the grid's via stacks from M5 to M8.

.. code-block:: text

   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 223 of 'Max. vertical width of M6 : 640nm' ...
         fail rule/V7.M7.EN.1: 34 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The stacks spanned the full 1.6 um width of each M8 strap, so the M6 and M7
pads in them stood 1.54 um tall, and the router's supply patches beside them
(996 vertical M6 shapes, 54 nm wide and 1.5 um long) followed that height.
The kit's deck allows vertical M6 up to 640 nm, and the end cuts of V7 lacked
their M7 enclosure.

2. Fix
======

add_pdn_connect from M5 to M8 now takes ``-max_rows 6`` (flow/settings.tcl,
stack_rows_m5_m8), in the core grid and in the macro grid. The chain was
rebuilt with ``make final`` on the RTL of that time (commit 2b7c068 plus the
change) and the sign-off command's DRC was run alone on it
(``signoff run signoff/tukuche_rfu.toml --only drc -j 8 --out
build/signoff/drc_check``, 912 s).

==========================  ==================  ==================
Figure                      Layout A            drc_check
==========================  ==================  ==================
rule/M6.W.2 markers         223                 0
rule/V7.M7.EN.1 markers     34                  0
M6 supply patches           996, 54 x 1,500 nm  996, 444 nm pieces
drc verdict                 FAIL                PASS (59 of 294
                                                windows sampled)
==========================  ==================  ==================

The check then failed only because the two pending rows had nothing left
under them, so both rows were removed. The deck samples windows, so a full
count over the die was not made. The drop with the smaller stacks was
measured on the next layout (runs/second_review.rst).
