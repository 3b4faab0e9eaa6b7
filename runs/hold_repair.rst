.. ============================================================================
.. hold_repair.rst : hold margin at sign-off and hold repair by stage
.. ============================================================================

==============================================================
Run 2026-12-20 layout E: hold margin and hold repair by stage
==============================================================

1. Runs
=======

Layout E is layout D (release 1.1) built again with a hold margin in the
sign-off's constraints and with the flow's hold repair changed at the
cause of its padding. The RTL, the testbench, the floorplan and the power
grid are unchanged. Every trial was run from the flow of the working tree,
in a build folder of its own, from the stage named in the table, and judged
on the layout tool's figures and on the sign-off timer's slack (sta on the
final netlist and the open extraction of the final layout, with the new
functional constraints, ``scripts/clock_pin_timing.py`` with the driver
case). The hold cells are counted by the stage that added them, from each
stage's DEF.

===========  =====================================================  ======  =====  ======  ===  ======  ============
Run          Change, and the stage it started from                  Detail  Clock  Global  ECO  Hold    New margins
                                                                            tree   route        cells   at sign-off
===========  =====================================================  ======  =====  ======  ===  ======  ============
D            release 1.1                                            9       1,472  929     0    2,410   3 ends short
g1           D's tree, global route pads missed ends only           \-      \-     226     3    1,710   38 ends short
g3           D's tree, margins as uncertainty, repair margin -0.01  \-      \-     866     0    2,347   met
c12          D's placement, tree and global route pad missed ends   \-      1,231  331     45   1,616   138 ends short
x1           full flow, margins as uncertainty, margin -0.01        62      2,458  646     19   3,185   not timed
x2           x1 with a repair margin of 0                           62      2,459  1,096   20   3,637   not timed
s1           full flow, 6 ps of margin in the repair up to global   36      1,703  219     171  2,129   met (sign-off
             route, missed ends only, open extraction                                                   slack run)
v2           s1's placement, tree stage margin 3 ps                 \-      1,421  543     182  2,182   not timed
v3           s1's placement, 7 ps moved to the repair margin        \-      1,609  371     232  2,248   not timed
v4           s1's placement, tree stage margin 0                    \-      1,223  792     174  2,225   not timed
v5           s1 with the global placement also given the 6 ps       28      1,380  406     171  1,985   met, but one
                                                                                                        gcell over
E            v5 with congestion relief at global route              28      1,380  406     181  1,995   met
===========  =====================================================  ======  =====  ======  ===  ======  ============

"Missed ends only" is the layout tool's option that pads only the endpoints
that miss the margin (section 3). The runs g1 and c12 kept the old
constraints, so their ECO repaired to the old margins, and the sign-off
timer found 38 and 138 endpoints short of the new ones. The runs marked
"not timed" were judged on their hold cells alone. Run v5 passed the
sign-off's slack and every other check of make signoff but the overflow
check, which found one M2 gcell above the third macro pair one track over
the adjusted capacity (route_overflow 1). The global route stage now
relieves such gcells (section 4), and layout E is v5 with that step; the
step moved cells by at most 0.5 um and cleared the gcell in one round.

2. Hold margin
==============

The specification derives the margin in section 5.1.2: 6 ps at FF beyond
the 8 ps uncertainty for what a parent's flat timing may read worse than
the block alone, and 11 ps at the macros' input pins, whose model gives
one 50 ps hold time at every corner and slew. TT and SS need 8 and 11 ps
(13 and 36 ps at the macros). The functional and shift constraints hold the
FF figures as hold uncertainties (14 ps, 34 ps between the clocks, 19 ps
at the macros' clock pins) and an early derate of 0.68 on the macros,
which covers their clock-to-output at FF. ``make check-hold-margin`` reads
the rest at TT and SS from the sign-off's hold slack of every end point,
and make signoff runs it.

The thinnest hold pin of release 1.1, u_win_buf.g_slice[0].u_sram_odd.u_macro
raddr_in[4] from u_rd_sched.rd_word[4], reads as below in the sign-off
timer at FF.

=============================================  ==========  ============
Layout and constraints                         Hold slack  Uncertainty
=============================================  ==========  ============
Layout D, release 1.1 constraints (sign-off)   +3.8 ps     8 ps
Layout D, new constraints (sign-off timer)     -7.2 ps     19 ps
Layout E, new constraints (sign-off)           +10.1 ps    19 ps
=============================================  ==========  ============

3. Padding at global route
==========================

The global route stage of layout D added 929 hold cells, and on the final
wires 785 of them stood on pins that met the 6 ps margin without them.
Three causes were measured.

Estimated wires. ``make hold-correlation`` times the global route stage's
database of layout D with wires estimated from the global routes, and its
final layout with the sign-off's FF parasitics, with the same netlist, the
new flow constraints and the layout tool's timer. On the 16,357 endpoints
within 20 ps of failing at FF the estimate read hold within -1.4 and +4.0 ps
of the extraction (5th and 95th percentile), +0.6 ps on average, so it read
hold better, not worse. The clock arrived about 21 ps later on the
estimated wires, at the capturing and at the launching register alike, so
it cancelled. The report's lines for those endpoints follow.

.. code-block:: text

   scene  ends              count  figure            mean      p5  median     p95
   fast   under 20 ps       16357  slack             0.62   -1.41    0.32    3.96
   fast   under 20 ps       16357  capture_clock    21.63   17.60   20.56   28.05
   fast   under 20 ps       16357  arrival          20.50   16.51   19.41   26.87

A fit of the extracted wire capacitance and resistance per layer to the
routed lengths of layout D (``make wire-rc-fit``, 18,598 nets of 5 um or
more, with the kit's via resistances taken off) gave the figures below against the platform's estimates. The
estimates are high on M4 and M7 and in resistance on M2, which delays the
clock on both sides, and low on M2 and M6. They were left as they are,
because hold at the endpoints did not follow them.

=====  ==================  ==================  ==================  ==================
Layer  R estimate ohm/um   R extracted         C estimate fF/um    C extracted
=====  ==================  ==================  ==================  ==================
M2     46.2                31.8                0.185               0.217
M3     36.3                32.2                0.154               0.138
M4     20.3                18.4                0.189               0.152
M5     19.3                19.3                0.172               0.154
M6     11.9                12.0                0.176               0.191
M7     12.5                13.1                0.147               0.126
=====  ==================  ==================  ==================  ==================

The repair's margin. The hold repair of the global route stage found 156
endpoints under the 6 ps margin, the worst at -0.1 ps, and added 787 cells,
after which the worst stood at +8.9 ps. The layout tool's repair pads every
endpoint that meets the margin narrowly, for coupling and variation, unless
it is told to pad only the endpoints that miss it. Rerun from layout D's
clock tree so (run g1), the same repair added 84 cells and left the worst
at +6.2 ps, and the stage added 226 cells in all against 929. This is the
cause, and the fix is the option in the tools' hook (tools/README.rst).

The clock's estimated arrival. It is late by the same amount at both ends
of a path (above), so it is not a cause.

4. Where the margin stands
==========================

A margin given as hold uncertainty is held by the sign-off timer, but the
layout tool's repair spends more cells on it than on the same margin given
as its own. Rerun from layout D's placement, the clock tree stage added
1,472 hold cells for 8 ps of uncertainty and a 6 ps margin, and 2,379 for
14 ps of uncertainty and none (tools/README.rst, section 4). The flow
therefore gives the stages up to global routing 6 ps less hold uncertainty
than the sign-off, and their repair carries those 6 ps as its margin
(``hold_in_repair`` in the flow's constraints). From detailed routing on,
the flow times the sign-off's uncertainties, 1 ps more for the spread
between the two timers, and the ECO repairs on the open extraction only
what misses them.

The layout tool's own extraction read the endpoints within 20 ps of
failing 0.5 ps better on average than the sign-off's extraction (up to
1.2 ps), and the raddr pin above 2.3 ps better. The routed stages are now
extracted by openroad, as the sign-off extracts (``flow/extract.tcl``), and
the final SPEF of layout E is the same file as the sign-off's extraction,
line for line but the date.

The changed repair placed cells differently around the macros, and run v5
left one M2 gcell above the third macro pair one track over the adjusted
capacity, with free tracks on the real one. More passes of the incremental
route did not clear it (200 in place of 50). The global route stage now
reads every signal layer's gcells after the repair, pads the cells within
2 um of a gcell over capacity by a site on either side, legalizes them and
routes their nets again, for up to three rounds. On layout E one round
padded 136 cells, moved them by at most 0.5 um and cleared the gcell.

5. Hold cells
=============

The hold cells of layout E against release 1.1 are given below (``make
added-cells`` on both, under the new flow constraints, with the workload
activity of each layout's own sign-off).

===============================  ================  ================
Figure                           Release 1.1 (D)   Release 1.2 (E)
===============================  ================  ================
Placed cells                     65,550            65,451
Hold cells                       2,410             1,995
Hold cells by stage: detail,     9, 1,472, 929, 0  28, 1,380, 406,
tree, global route, ECO                            181
Hold cells on pins that met the  917               298
margins without them
Of those from global route       718 of 929        91 of 406
Hold cells, area                 196.2 um2         156.1 um2
Hold cells, workload power       423.6 uW          336.8 uW
Clock tree buffers               908               945
Standard cell power              18.93 mW          18.98 mW
===============================  ================  ================

Both layouts are judged here under the new flow constraints, so release
1.1's counts differ from its own record (runs/closure.rst, section 4.3),
which judged them against a 6 ps repair margin. Release 1.1 then had 785
global route cells on pins that met the margin without them. Under the new
margins, with 11 ps at the macros' pins, 718 still did. The hold cells of
layout E by class are given below (excerpt of the report).

.. code-block:: text

   Hold cells by the path that they pad
     class                      cells  detail   cts  groute  eco  area_um2  power_uw
     scan hop                     209       0   119      30   60      15.6      5.25
     clk_core                      25       0     0      16    9       1.8      1.11
     clk_core/clk_cfg crossing    439       0   381      29   29      34.7      0.17
     macro pin                    794      28   548     148   70      61.3    279.43
     port                         528       0   332     183   13      42.6     50.82
     total                       1995      28  1380     406  181     156.1    336.78

The macro pins took 794 cells against 487, because their margin rose from
6 to 11 ps, and they carry 83% of the hold cells' workload power (279.4 of
336.8 uW). Of the 181 ECO cells, 85 stand on pins that
the sign-off timer reads as meeting the margins without them. The layout
tool's timer read those pins short on the same parasitics (section 4), so
they are the cost of repairing with that timer, and the 1 ps spread covers
the other direction only.

The hold cells saved 40.1 um2 and 86.8 uW, but the standard cells' power
rose by 0.05 mW and their area by 9.1 um2 (the sign-off's cell area,
11,068.4 against 11,059.3 um2). Layout E was placed anew, since the global
placement reads the constraints, and its clock tree took 945 buffers
against 908 (85 uW more), and its detailed placement stage spent 29.5 um2
more on setup repair, with a worse start (-31.3 ps against -10.7 ps on the
global placement).

6. Slack classes
================

The worst slack of each class is given below for both layouts under the
new constraints, from ``scripts/clock_pin_timing.py`` in the sign-off timer
with the sign-off's parasitics and the constraints' own driving cells (the
driver case): layout D run for this record, layout E from make signoff of
release 1.2. Classes as in runs/clock_pins.rst.

===================  ============  ============  =========================================
Class, check         Layout D      Layout E      Worst end point of layout E
===================  ============  ============  =========================================
Crossing, setup SS   +486.1 ps     +497.1 ps     u_cmd_if.g_entry[5].entry_q[68]
Macro, setup SS      +183.3 ps     +197.4 ps     g_slice[1].u_sram_even wmask_in[16]
Flop, setup SS       +21.1 ps      +23.8 ps      u_hfilt.product[35]
Port, setup SS       +30.5 ps      +60.1 ps      u_cmd_if.g_entry[3].entry_q[186]
Crossing, hold SS    +43.2 ps      +46.7 ps      u_cmd_if.g_entry[0].entry_q[128]
Macro, hold SS       +41.7 ps      +49.6 ps      g_slice[4].u_sram_even wdata_in[22]
Flop, hold SS        +21.7 ps      +18.9 ps      u_addr_gen.span3[14] SI
Port, hold SS        +39.4 ps      +28.4 ps      u_axi_rd.g_ret[2].entry[65]
Crossing, hold FF    +4.7 ps       +5.2 ps       u_cmd_if.g_entry[1].entry_q[233]
Macro, hold FF       -7.2 ps       +0.7 ps       g_slice[4].u_sram_odd wdata_in[45]
Flop, hold FF        +2.5 ps       +2.5 ps       u_tile_dec.early_beat0[86] SI
Port, hold FF        +7.0 ps       +3.8 ps       u_cmd_if.g_entry[2].entry_q[42]
===================  ============  ============  =========================================

This comparison first read macro setup at +211.3 and +225.4 ps: the hold
uncertainty given on the macros' clock pins had replaced the clocks' setup
uncertainty there too, and left none. The constraints were mended (28 ps
again, commit b6874b7), which changed no file of layout E. The macro setup
row holds layout D under release 1.1's constraints (runs/clock_pins.rst),
whose setup uncertainties are the mended ones, and layout E from make
signoff of release 1.2. Against release 1.1's own constraints every hold
class of release 1.2 reads 6 ps lower (11 ps at the macros' pins), which is
the margin itself.

Three classes end lower than on layout D. Hold of the flop class at SS
fell by 2.8 ps, at the scan input of u_addr_gen.span3[14], and of the port
class by 11.0 ps at SS (u_axi_rd.g_ret[2].entry[65], from m_axi_rdata) and
by 3.2 ps at FF (u_cmd_if.g_entry[2].entry_q[42], from cmd_data). The
repair no longer pads ends past the margin, so these ends keep what the
margin asks and no more: at FF the port end stands 3.8 ps over it. The
crossings at the ends of the clock pin transition range are lowest with
clk_core slow and clk_cfg fast, +3.2 ps at FF against +9.7 ps in release
1.1 under its own constraints, or +3.7 ps once the 6 ps margin is taken
off, so 0.5 ps lower, for the same reason.

7. Not done
===========

The estimated wires were not changed (section 3). The global placement
reads the constraints, so layout E was placed anew, and its clock tree and
setup repair outweigh the hold cells saved (section 5). The trials were
judged on the layout tool's figures and the sign-off timer; s1 went through
the sign-off command's slack, electrical and constraint checks only, v5 and
layout E through the full sign-off. No parent timed the block flat. ``make
checks-faulty`` on the working build of layout E passed: every own check
failed on its faulty input, among them ``make check-hold-margin`` on a copy
of the sign-off's slacks with one macro pin at 10 ps at SS, ``make
power-components`` on a power table without one hold cell, and the clock pin
timing with clk_core's edge at 400 ps, which now fails by 10.0 ps on 190
endpoints (0.9 ps in release 1.1).
