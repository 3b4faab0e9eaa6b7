.. ============================================================================
.. closure.rst : layout D, skew allowance and added cells
.. ============================================================================

==========================================================
Run 2026-12-20 layout D: skew allowance and added cells
==========================================================

1. Runs
=======

Layout D is layout C taken through the changes that precede the hand-off:
the locked outline goal, a skew allowance between the two clock pins, and
the removal of the cells that the flow added for causes outside the
function. Every trial was built in a folder of its own from the flow as
committed at the time (``make BUILD=build/NAME``) and judged on the flow's
figures, and the kept ones on the sign-off command's slack check as well
(``signoff run ... -D layout=build/NAME --only slack,electrical``). The runs
are listed below. Slacks are the sign-off command's where it was run, else
the flow's final figures (setup at SS, hold at FF, with the flow's own
extraction).

=====================  =======================================  ========  ===========  ===========  =========
Run                    Change                                   Cells     Setup ps     Hold ps      Hold
                                                                                                    cells
=====================  =======================================  ========  ===========  ===========  =========
base                   layout C rebuilt, old constraints        71,201    +24.5 (so)   +7.6 (so)    7,275
trial 1                skew allowance in the constraints        70,776    +15.7        +8.6         not
                                                                                                    counted
trial 2                trial 1, chains ordered by leaf net      65,841    +21.1 (so)   +11.3 (so)   2,701
trial 3                trial 2, margin given as uncertainty     66,866    +26.3        +0.5 (14 ps  3,213
                                                                                       uncert.)
layout D               trial 2, ECO repairs failing hold only   65,550    +21.1 (so)   +3.8 (so)    2,410
=====================  =======================================  ========  ===========  ===========  =========

"(so)" marks the sign-off command's slack. Base reproduces layout C exactly:
the same 71,201 cells, and the sign-off's slack and power checks gave the
same +24.5 ps, +7.6 ps and 66.52 mW.

2. Outline
==========

The locked limits now hold the frozen outline as a goal on die_area_um2,
29,110 to 29,120 um2. The outline is unchanged, 208.98 x 139.32 um, which is
29,115.1 um2.

3. Skew allowance between the clock pins
========================================

The specification derives, in section 5.1, an allowance of 20 ps for the
skew between the clk_core and clk_cfg pins: 5 ps for the divider against its
replica, 5 ps for the balance of the two top-level branches and 10 ps for
the derates on their unshared parts. It is added to the paths between the
two clocks in both directions, as an inter-clock uncertainty of 48 ps for
setup and 28 ps for hold, in the functional and shift constraints and so in
the flow's. The worst crossing-path slacks are given below, before (base,
with the old constraints) and after (layout D, with the new), from
``make crossing-report`` on the final layout with its extracted parasitics.
The 1,129 endpoints from clk_cfg to clk_core are the configuration levels
read by the command interface, and the 4 endpoints the other way are the
status events.

=============================  ============  =============  ==============
Direction and check            Base          Layout D       Endpoints
=============================  ============  =============  ==============
clk_core to clk_cfg, setup SS  +652.5 ps     +559.5 ps      4
clk_core to clk_cfg, hold SS   +81.1 ps      +138.3 ps      4
clk_core to clk_cfg, hold FF   +37.3 ps      +49.0 ps       4
clk_cfg to clk_core, setup SS  +210.3 ps     +141.3 ps      1,129
clk_cfg to clk_core, hold SS   +54.3 ps      +53.7 ps       1,129
clk_cfg to clk_core, hold FF   +18.9 ps      +13.7 ps       1,129
=============================  ============  =============  ==============

With 20 ps more hold uncertainty, five endpoints of the base layout would
have failed at FF (worst -1.1 ps). Hold repair padded them in the new
layouts. In shift mode the worst crossing-path hold is +25.0 ps at FF
(base +52.1 ps). Synthesis also reads the constraints, and with the new
setup uncertainty it gave 58,958 cells, 470 fewer than for layout C.

4. Cells added after placement
==============================

4.1 Base
--------

``make added-cells`` counts, from each stage's database, the cells that the
stage added, by kind, and classes every hold cell by the pin that it pads,
with its area and its share of the workload power (the activity of the
sign-off's power check, at the typical corner). On the base layout it gave
the tables below (excerpt).

.. code-block:: text

   Cells added after detailed placement, by kind and stage
     kind                  cts  groute  route    eco  final  total
     clock tree            962       0      0      0      0    962
     clk_cfg root delay      5       0      0      0      0      5
     hold delay           4851    1343      0   1079      0   7273
     setup repair          693       0      0      0      0    693
     removed              -612       0      0     -1      0   -613
     net                  5899    1343      0   1078      0   8320

   Hold cells by the path that they pad
     class                      cells   cts  groute   eco  area_um2  power_uw
     scan hop                    5700  3980     778   942     447.5    152.49
     clk_core                     246    74     155    17      18.1     33.18
     clk_core/clk_cfg crossing     56     8      31    17       4.1      0.01
     macro pin                    486   365      27    92      36.8    229.39
     port                         787   424     352    11      67.1     94.44
     total                       7275  4851    1343  1079     573.6    509.50

Two classes have causes outside the function.

Scan hops. 4,934 of the 14,527 flop-to-flop hops of the chains carried 5,681
hold cells. The chains were stitched by location before the clock tree
existed, and 10,833 hops ran between registers on different leaf nets, most
of them under different clock gates. The true skew of the padded hops was
under 1 ps, but such registers share only the top of the tree, and the 5%
early and late derates on about 145 ps of unshared clock path cost about
14.5 ps at FF, which the timer cannot take back. No hop between registers on
one leaf net was padded.

ECO padding. The ECO round of layout C was started by a change of the clk_cfg
root delays, not by a hold miss (worst hold +0.1 ps before it). Its hold
repair found no violation, but padded 404 endpoints that met hold by a few
ps, as the repair does with any margin of zero or more, with 1,079 cells.
On the route stage's wires, 1,079 of the 1,090 pins that it padded already
had 6 ps of hold slack.

No cell was added for a corner that does not bind: FF was the lower corner
for every one of the 7,275 cells. The port class comes from the 0 ps minimum
input delays, counted from the mean clock arrival, and the macro class from
the write data paths into the macro's model with its 10% derate. Both belong
to the function and its constraints.

4.2 Fixes
---------

The clock tree stage now puts each chain in order again once the tree is
built. Each chain keeps its registers and its ends, and registers on one leaf
net follow each other, in the order of their mean place on the former chain.
Hops between leaf nets fell from 10,833 to 1,239, and the scan shift
simulation passed on the result with every chain (trial 2).

The ECO now repairs hold with a margin just under zero, so that only what
fails on the extracted wires is padded. The stages before routing keep their
6 ps margin, which covers the estimated wires. Trial 3 tried instead to give
the 6 ps to every stage as hold uncertainty in the flow's constraints, with
the margin just under zero throughout. The clock tree stage then added 2,522
hold cells where trial 2 added 1,390, so that change was not kept.

4.3 Layout D
------------

The cells of layout D against the base are given below, from
``make added-cells`` on both (workload power at the typical corner, with each
layout's own sign-off activity).

===============================  ===============  ===============
Figure                           Base             Layout D
===============================  ===============  ===============
Synthesized cells                59,428           58,948
Cells after detailed placement   62,881           62,163
Placed cells, final              71,201           65,550
Clock tree cells                 962              908
Hold cells                       7,275            2,410
Hold cells, area                 573.6 um2        196.2 um2
Hold cells, power                509.5 uW         423.6 uW
Setup repair cells, late stages  693              170
Standard cell power              19.23 mW         18.93 mW
Workload power (sign-off)        66.52 mW         66.22 mW
Setup slack, SS (sign-off)       +24.5 ps         +21.1 ps
Hold slack, FF (sign-off)        +7.6 ps          +3.8 ps
Hold slack, SS (sign-off)        +21.8 ps         +27.7 ps
===============================  ===============  ===============

The hold cells of layout D by class are given below (excerpt of the report).

.. code-block:: text

   Hold cells by the path that they pad
     class                      cells  detail   cts  groute  area_um2  power_uw
     scan hop                     428       0   196     232      32.7      9.44
     clk_core                     302       0   129     173      23.9     45.71
     clk_core/clk_cfg crossing    423       0   387      36      34.1      0.08
     macro pin                    487       9   346     132      38.1    284.59
     port                         770       0   414     356      67.3     83.79
     total                       2410       9  1472     929     196.2    423.60

   Scan hops by where the two flops hang on the clock tree
     branches                      hops  padded
     same leaf buffer             13288       0

The scan hops fell from 5,700 hold cells to 428, on 370 of the 14,527 hops.
The crossings rose from 56 to 423 cells, which is the price of the 20 ps
skew allowance. The ECO added no hold cell. The worst hold slack fell from
+7.6 to +3.8 ps at FF, on a macro's read address pin: the padding of narrow
endpoints in layout C's ECO had raised it, and the flow's extraction read
that pin 2.3 ps better than the sign-off's. Setup fell by 3.4 ps, on the
same horizontal filter paths.

One cause is left. The global route stage still adds 929 hold cells, and on
the final wires 785 of them stand on pins that met the 6 ps margin without
them. The stage repairs on wires estimated from the global routes, which
read hold worse than the extraction after routing. Moving that margin to the
ECO, on extracted wires, would need hold uncertainty in place of the
repair's margin there, which trial 3 showed to cost cells at the clock tree
stage, so it was not tried on this layout.

5. Worst paths
==============

The five worst setup paths in func at SS and the five worst hold paths at FF
of layout D are excerpted below from the sign-off command's reports
(timing/func/SS/setup.rpt and timing/func/FF/hold.rpt).

.. code-block:: text

   Setup, func, SS                                        arrival   required   slack
   u_hfilt.coef[137]  -> u_hfilt.product[323]             1150.5    1171.6     +21.1
   u_hfilt.coef[250]  -> u_hfilt.product[575]             1140.1    1161.3     +21.2
   u_hfilt.coef[145]  -> u_hfilt.product[341]             1150.8    1172.7     +21.9
   u_hfilt.coef[169]  -> u_hfilt.product[395]             1147.3    1170.1     +22.7
   u_hfilt.coef[250]  -> u_hfilt.product[574]             1129.9    1154.8     +24.9

All five are the horizontal filter's products: a coefficient register
through the select, a carry-save tree of full adders and the final adder
into the product register, about 18 cells after a clock arrival of 296 ps.
They are limited by the adder tree's depth in one cycle. The next step would
be SLVT on the tree's full adders: SLVT cells are 6.3% of the block against
a limit of 28%. The end of the worst path, as the report gives it, follows.

.. code-block:: text

   Startpoint: u_hfilt.coef[137]$_DFF_P_
   Endpoint: u_hfilt.product[323]$_DFF_P_
        1    0.5688    0.0196    0.0237    1.1504 ^ _099804_/Y (XNOR2x1_ASAP7_75t_L)
                       0.0196    0.0000    1.1505 ^ u_hfilt.product[323]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1505   data arrival time
                                -0.0280    1.1639   clock uncertainty
                                 0.0314    1.1952   clock reconvergence pessimism
                                -0.0236    1.1716   library setup time
                                           1.1716   data required time
                                           0.0211   slack (MET)

.. code-block:: text

   Hold, func, FF                                              arrival  required  slack
   u_rd_sched.rd_word[4]      -> g_slice[0].u_sram_odd raddr_in[4]  218.1   214.3    +3.8
   u_win_buf.write_odd[40]    -> g_slice[4].u_sram_odd wdata_in[24] 233.0   225.3    +7.7
   u_rd_sched.position_y[0]   -> u_addr_gen.job_sy[7]               178.1   169.6    +8.5
   u_axi_rd.g_ret[3].entry[45] -> u_axi_rd.g_ret[2].entry[45]       177.5   168.6    +8.9
   u_addr_gen.g_store[12].tiles[6] -> g_store[13].tiles[6]          180.4   171.5    +9.0

.. code-block:: text

   Startpoint: u_rd_sched.rd_word[4]$_DFF_P_
   Endpoint: u_win_buf.g_slice[0].u_sram_odd.u_macro
        2    4.4163    0.0323    0.0397    0.1896 ^ u_rd_sched.rd_word[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        4   13.5139    0.0425    0.0255    0.2151 v rebuffer118/Y (INVx2_ASAP7_75t_R)
                       0.0324    0.0030    0.2181 v u_win_buf.g_slice[0].u_sram_odd.u_macro/raddr_in[4] (fakeregfile_64x64)
                                 0.0080    0.1815   clock uncertainty
                                -0.0171    0.1643   clock reconvergence pessimism
                                 0.0500    0.2143   library hold time
                                           0.0038   slack (MET)

The first two end on macro pins, whose model asks 50 ps of hold at every
corner with a 10% derate. The read address leaves its register through one
inverter, and the next step would be a delay cell at that pin in an ECO on
the sign-off's own parasitics (ECO_SPEF_DIR). The other three are register
to register moves inside one unit, limited by clock-to-output against the
8 ps uncertainty and the derates, and need nothing.

The placement picture with the cells coloured by unit is doc/placement.png,
which the README shows.

6. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
44784e0 in 58 minutes (layout, hand-off views, the sign-off command, the own
checks and the abstract check). Its synthesized netlist, final DEF and final
netlist were identical to the working build's. The sign-off command's
summary follows, with most notes left out.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 59 of the die's 294 windows
   PASS  ir           2 of 2 items passed
         drop/VDD: 2.2183 % (at most 3), 15.5 mV at u_win_buf.g_slice[2].u_sram_odd.u_macro
         drop/VSS: 1.8856 % (at most 3), 13.2 mV at the same macro
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1156 of 45277 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=58948 die_area_um2=29115 cell_area_um2=11059 power_mw=66.222
            setup_slack_ns=0.021122 hold_slack_ns=0.003815
   SIGNOFF PASS tukuche_rfu: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

The own checks passed: slvt_share_pct 6.29, window_read_depth 3,
route_overflow 0, read_bus_length_ratio 1.071, reset_x_rtl 0,
reset_x_netlist 0 and scan_shift 0. The abstract check failed with 25
figures beyond its tolerance, all pessimistic, and stands in
signoff/pending. The recorded figures were committed (df5cc8d), and the
release run of the sign-off command followed on the same clone.

The release run, ``signoff run signoff/tukuche_rfu.toml --release -j 8``,
followed on the same clone after it was brought to commit df5cc8d, whose
changes since 44784e0 are the recorded figures and a tools note. It took 35
minutes and ended as below.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  record       16 of 16 items passed
   figures: synth_cells=58948 die_area_um2=29115 cell_area_um2=11059 power_mw=66.222
            setup_slack_ns=0.021122 hold_slack_ns=0.003815
   SIGNOFF PASS tukuche_rfu: 30 passed; not applicable: frozen, antenna, levels, faults

``make checks-faulty`` on the working build of layout D (3 minutes) showed
every own check failing on its faulty input, the abstract check on each of
its four: a moved LEF pin, a scaled arc, a dropped clock pin and a short
table row.

Not run: the parent's flat timing with the block's views, which no top level
of this project has; a DRC of the windows that the deck did not sample.
