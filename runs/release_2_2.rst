.. ============================================================================
.. release_2_2.rst : sign-off of release 2.2, layout S4
.. ============================================================================

=======================================================
Run 2026-12-21 release 2.2: sign-off of layout S4
=======================================================

1. Sign-off
===========

Layout S4 (runs/spare_layout.rst) was built by ``make final`` from commit
545b4aa, whose RTL, constraints and flow the release keeps, and its final
DEF was the same as that of the trial build of S4, line for line. Its views
were built by ``make handoff`` and committed (b7eb9ec). ``make signoff
SIGNOFF_FLAGS=--record`` on that tree then ran the sign-off command, the
mutants of release 2.1's changed lines and every own check in one go. The
sign-off ended in SIGNOFF PASS (29 checks) and wrote the figures of layout
S4 to runs/signoff.csv: power 61.1113 mW, setup +5.119 ps, hold +1.937 ps,
cell area 11,392.5 um2, 61,611 synthesized cells (excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  lvs          7 of 7 items passed, 477 s
   PASS  slack        36 of 36 items passed, 625 s
   PASS  bench        16 of 16 items passed, 1511 s
   PASS  rtl          7 of 7 items passed, 1645 s
   PASS  clocks       16 of 16 items passed, 1891 s
   PASS  power        4 of 4 items passed, 1920 s
   PASS  gatesim      24 of 24 items passed, 1958 s
   PASS  drc          3 of 3 items passed, 2162 s
   PASS  ir           2 of 2 items passed, 2178 s
   PASS  mutants      2 of 2 items passed, 2213 s
   SIGNOFF PASS tukuche_rfu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks on the same layout and run gave the lines below.

.. code-block:: text

   gating mutants: 84, caught 66, listed survivors 18, unexpected 0
   CHECK slvt_share_pct 3.24 28.00 PASS
   CHECK window_read_depth 3 3 PASS
   CHECK route_overflow 0 0 PASS
   CHECK read_bus_length_ratio 1.076 1.30 PASS
   CHECK spare_faults 0 0 PASS
   CHECK reset_x_rtl 0 0 PASS
   CHECK reset_x_netlist 0 0 PASS
   CHECK scan_shift 0 0 PASS
   CHECK abstract_mismatches 0 0 PASS
   CHECK pin_access_faults 0 0 PASS
   CHECK clock_pin_failing_endpoints 0 0 PASS
   CHECK hold_margin_shortfalls 0 0 PASS
   CHECK setup_margin_shortfalls 0 0 PASS

The spare check found 68 groups and 1,088 cells as the spare stage recorded
them, every input tied within its group, every output open, each flip-flop
clocked from its region's tree and on a chain of that clock, and every
standard cell within 12.2 um of a group (limit 15 um). On a copy of the
final DEF with one spare inverter made INVx2 and one spare NAND2's output
joined to a live net (scripts/check_mutate.tcl, as ``make checks-faulty``
makes it), the same check failed and named both:

.. code-block:: text

   fault: spares.g00.inv0 is INVx2_ASAP7_75t_L, recorded INVx1_ASAP7_75t_L
   fault: spares.g00.nand0/Y drives net net2712, which has 2 other pins
   CHECK spare_faults 2 0 FAIL

The rest of ``make checks-faulty`` was not run on layout S4. The scan shift
simulation shifted all eight chains of the final netlist, spare flip-flops
included, at their new lengths and parities with no mismatch.

The clock pin transition range, derived again on layout S4 (``make
clock-pin-range``), came out as release 2.1's: 7.4 to 92 ps at SS and 4.4
to 46 ps at FF, the kit's BUFx16f into clk_cfg at the low end and the
typical slew limit of 60 ps through a BUFx4 stage at the high end. Timed at
both ends (``make clock-pin-timing``), the thinnest hold at FF was +1.9 ps
on the flops in every case, +7.7 ps at the macro pins and +4.1 ps on the
crossings (clk_core at the high end and clk_cfg at the low end), and the
thinnest setup of the crossings +367.5 ps at SS. The margin check gave the
lines below.

.. code-block:: text

   hold slack beyond the constraints, by class
   func   TT     macro input    1420      24.9         2      0
   func   TT     rest          29635       8.7         2      0
   func   SS     macro input    1420      47.4        25      0
   func   SS     rest          29635      18.5         5      0
   setup slack beyond the constraints, by class
   func   SS     macro input    1420      72.0        25      0  u_win_buf.g_slice[0].u_sram_even.u_macro/wmask_in[40]
   func   SS     macro output    320     184.7        57      0  u_win_buf.rd_data[173]$_DFF_P_/D
   func   SS     rest          29315       5.1         0      0  u_cmd_if.g_entry[2].entry_q[71]$_DFF_P_/D

Setup at SS by end class, from the sign-off's slack of every end point
(timing/func/SS/sta.tsv), with the control registers of the specification,
section 8.7, is given below.

.. code-block:: text

   class                              worst_ps  end point
   control registers                     +23.6  u_rd_sched.setup_limit_x[3]$_DFF_P_/D
   datapath registers                     +5.1  u_cmd_if.g_entry[2].entry_q[71]$_DFF_P_/D
   macro input pins                      +72.0  u_win_buf.g_slice[0].u_sram_even.u_macro/wmask_in[40]
   scan, enable and clock gate pins      +15.0  u_axi_rd.g_ret[1].u_gate.u_icg/ENA

2. Figures against release 2.1
==============================

Each figure of layout S4 is given beside layout M's, both from the
sign-off's own workload at 833 ps. Power is at the typical corner, from the
sign-off's per-instance power summed by ``make power-breakdown``. The power
and IR figures rest on the macros' typical-only model and 2.27 mW added for
each macro, so they are estimates.

2.1 Power
---------

The workload power by component is given below, in mW. The spares' own
power (0.097 mW: the flip-flops' clock pins 0.096 mW and their leakage
0.001 mW) is inside the register and logic rows and is given apart.

===========================  ===========  ===========
Component                    Release 2.1  Release 2.2
===========================  ===========  ===========
Clock tree                   5.12         4.53
Clock gates                  0.43         0.46
Registers                    8.76         8.87
Hold cells                   0.19         0.11
Other logic                  7.19         7.23
Standard cells               21.69        21.19
Spares, inside the rows      -            0.10
Macros, Liberty              17.22        17.22
Added for the macros         22.70        22.70
Workload power               61.61        61.11
===========================  ===========  ===========

The tree fell by 0.59 mW. Release 2.1's 97 macro chain buffers drew 0.33
mW, and the 20 of release 2.2 draw 0.10 mW with the macro gates. The
registers rose by 0.11 mW, the spare flip-flops' clock pins. The aim for the
standard cells was 21.5 mW with the spares' own, 21.60 mW in all, and they
draw 21.19 mW.

The standard cells' power by unit is given below, in uW, for the cells that
carry the unit's name.

============  ===========  ===========
Unit          Release 2.1  Release 2.2
============  ===========  ===========
u_addr_gen    482.8        508.6
u_align       751.1        750.0
u_axi_rd      795.8        814.0
u_cfg_regs    106.2        139.6
u_cmd_if      57.1         61.2
u_hfilt       1,606.6      1,622.4
u_out         76.4         82.8
u_rd_sched    754.6        751.9
u_tile_dec    2,145.9      2,139.1
u_vbuf        1,030.2      1,031.4
u_vfilt       669.6        665.8
u_win_buf     1,052.3      826.5
spares        -            97.1
============  ===========  ===========

The window buffer's cells fell by 225.8 uW, the macro clock chains that
carried its name.

The leakage of the standard cells by threshold is given below, in uW, with
the share of cells. The spares leak 0.76 uW, all LVT.

=========  ====================  ====================
Class      Release 2.1           Release 2.2
=========  ====================  ====================
LVT        61.01 (46.89%)        61.80 (47.44%)
RVT        3.14 (49.99%)         3.15 (49.32%)
SLVT       23.50 (3.11%)         34.16 (3.24%)
All        87.66                 99.11
=========  ====================  ====================

The clock gates keep the threshold that the tree was balanced with, so 14.91
uW of the SLVT leakage is in clock gates (runs/spare_layout.rst, layout R).
The energy per block is 1.63 nJ unscaled (61.11 mW x 0.833 ns x 32) against
1.64 nJ, and 2.49 nJ at 2:1 (49 cycles) against 2.52 nJ.

2.2 Cells, area and hold cells
------------------------------

The cells by kind (``make power-breakdown``), with the spares apart, are
given below.

===========================  ===========  ===========
Cells                        Release 2.1  Release 2.2
===========================  ===========  ===========
Clock tree buffers           1,165        1,175
Clock gates                  367          367
Registers                    14,540       14,540
Hold cells                   1,665        1,134
Other logic                  50,324       50,741
Spare cells                  -            1,088
All                          68,061       69,045
Cell area, um2               11,271.9     11,392.5
Cell area without spares     11,271.9     11,291.4
Starting utilization         46.76%       46.76%, 47.12% with spares
===========================  ===========  ===========

The hold cells by the path that they pad and the stage whose estimate
inserted them (``make added-cells``) are given below, against release
2.1's.

===========================  ===========  ===========  ===========================
Class                        Release 2.1  Release 2.2  2.2 by stage (detail, cts,
                                                       groute, eco)
===========================  ===========  ===========  ===========================
Scan hop                     180          310          0, 202, 47, 61
clk_core                     91           112          0, 91, 19, 2
clk_core/clk_cfg crossing    452          74           0, 0, 0, 74
clk_cfg                      4            2            0, 0, 0, 2
Macro pin                    277          37           25, 12, 0, 0
Port                         661          599          0, 407, 179, 13
Total                        1,665        1,134        25, 712, 245, 152
===========================  ===========  ===========  ===========================

The crossings took 378 fewer cells: every repair before the eco stage
leaves them to it, and the eco stage pads 74. The macro pins took 240 fewer,
because the macro clocks now split off the tree one buffer from where
their writers share it. The scan hops took 130 more. 286 of the 14,600 hops are
padded, 285 of them between flops under different clock gates or with one
of them gated, where the tree of the 10 ps skew bound leaves 15 to 17 ps of
hold skew at FF on the padded hops.

Each cell's padded pin was timed again on the final wires without the cells
of its own and later stages, under the flow's constraints. 326 of the 1,131
timed cells sit on pins that meet them without the cells (25 at the
detailed placement stage, 67 at the tree stage, 127 at global routing and
107 at the eco stage, 61 of them crossings), against the aim of none. The
repairs of those stages time the paths before the recovery swaps 5,000
cells from SLVT to LVT, which slows the data paths and adds hold slack
that they did not see.

2.3 Timing and clocks
---------------------

The slack classes and the clocks of both layouts are given below, from the
sign-off's timing at each corner.

=======================================  ===========  ===========
Figure                                   Release 2.1  Release 2.2
=======================================  ===========  ===========
Setup, func, SS                          +5.4 ps      +5.1 ps
Setup, func, TT and FF                   +127.9,      +126.0,
                                         +181.1 ps    +186.5 ps
Setup at the control registers, SS       no reserve   +23.6 ps
Hold, func, FF, TT, SS                   +1.1, +5.5,  +1.9, +8.7,
                                         +12.2 ps     +18.5 ps
Setup into the macro pins, SS            +64.4 ps     +72.0 ps
Setup of the read data registers, SS     +214.7 ps    +184.7 ps
clk_core mean arrival at flops, SS, FF   266.4,       244.2,
                                         163.3 ps     148.6 ps
clk_cfg mean arrival, SS, FF             285.6,       281.1,
                                         170.6 ps     167.9 ps
clk_core flop spread, SS                 33.1 ps      18.2 ps
Port register skew                       17.7 ps      9.1 ps
IR drop, VDD and VSS                     2.14%,       2.14%,
                                         1.77%        1.77%
=======================================  ===========  ===========

The worst setup end point of layout S4 is u_cmd_if.g_entry[2].entry_q[71]
(+5.1 ps), where the recovery's floor of +5 ps stopped it. The thinnest
hold at FF is a scan hop into u_addr_gen.job_ymax[10] (+1.9 ps over the 14
ps of hold uncertainty). The flop spread is scripts/clock_branches.tcl on
the sign-off's SS parasitics (235.1 to 253.3 ps), the port register skew
the sign-off's. clk_cfg arrives 36.9 ps after clk_core's mean at SS against
the aim of 24 ps: the eco stage changes its root delays only for a lag over
half a delay (13.3 ps), and the recovery then moved clk_core's mean.

3. Aims missed
==============

Cell area, aim 11,373.0 um2 (release 2.1's 11,271.9 and the spares' 101.1),
best 11,392.5 um2 on layout S4. Three attempts were made. Layout S1, with
the tree builder's skew bound at 20 ps, had 11,323.8 um2 and met the aim,
but its flop spread of 21.4 ps missed that aim, and the spread is the aim
that this release set out to close. Layout S3, with the bound at 15 ps to
find a tree between the two, gave S4's tree cell for cell. A recovery that
sizes down to 10 ps in place of 15 ps on S4's eco stage took 1.1 um2 and
raised SLVT to 3.45%. The cause is the tree of the 10 ps bound (9.7 um2
over release 2.1's) and the setup repair's buffers (46.2 um2 over release
2.1's), against 40.8 um2 fewer in hold cells.

Hold cells on ends that meet their margins without them, aim none, best
326 of 1,134 on layout S4 (section 2.2). The count aim of at most 1,500 is
met. Two changes bore on it: the crossing exception in every repair before
the eco stage, which took the crossings from 452 to 74, and the shortest
macro clock chains, which took the macro pins from 277 to 37. A third, a
removal of the hold cells that the recovery's swap leaves unneeded, was
not tried. The cause is that every hold repair runs before the recovery's
threshold swap.

4. Runs of the release
======================

The release is tagged v2.2 on commit 3d86c4f, which holds this record in the
form that it had before this section was written. Two clean
clones of the tag were made beside the project, with their build folders
empty, and ran side by side with the metal trial's sign-off, at six and
four sign-off jobs.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` on the first clone
built the whole layout and the views and ran the sign-off command, the
mutants of release 2.1's changed lines and every own check in one go, in
5,339 s. It ended in SIGNOFF PASS (29 checks passed), every own check
passed, and the figures that it wrote left runs/signoff.csv unchanged.

.. code-block:: text

   SIGNOFF PASS tukuche_rfu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   gating mutants: 84, caught 66, listed survivors 18, unexpected 0
   CHECK slvt_share_pct 3.24 28.00 PASS
   CHECK window_read_depth 3 3 PASS
   CHECK route_overflow 0 0 PASS
   CHECK read_bus_length_ratio 1.076 1.30 PASS
   CHECK spare_faults 0 0 PASS
   CHECK reset_x_rtl 0 0 PASS
   CHECK reset_x_netlist 0 0 PASS
   CHECK scan_shift 0 0 PASS
   CHECK abstract_mismatches 0 0 PASS
   CHECK pin_access_faults 0 0 PASS
   CHECK clock_pin_failing_endpoints 0 0 PASS
   CHECK hold_margin_shortfalls 0 0 PASS
   CHECK setup_margin_shortfalls 0 0 PASS

On the second clone, ``make final`` and ``make handoff`` built the layout
and the views, and ``signoff run signoff/tukuche_rfu_1200.toml --release
-j 4`` then ended in SIGNOFF PASS with the record check passed, in 5,494 s
in all (excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 1230 s
   PASS  slack        36 of 36 items passed, 1878 s
   PASS  power        4 of 4 items passed, 2472 s
   PASS  ir           2 of 2 items passed, 3211 s
   PASS  gatesim      24 of 24 items passed, 3751 s
   PASS  drc          3 of 3 items passed, 4469 s
   PASS  mutants      2 of 2 items passed, 4593 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tukuche_rfu_1200: 30 passed; not applicable: frozen, antenna, levels, faults

A first pair of clones, made under /var/cache away from the lock, found no
lock to compare (``N/A lock``) and was stopped and made again beside the
project.
