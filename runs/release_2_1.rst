.. ============================================================================
.. release_2_1.rst : sign-off of release 2.1, layout M
.. ============================================================================

=======================================================
Run 2026-12-21 release 2.1: sign-off of layout M
=======================================================

1. Sign-off
===========

Layout M (runs/recovery_layout.rst) was built by ``make final`` on a clean
clone of commit f5da0c7, whose RTL, constraints and flow the release keeps.
Its views were then built by ``make handoff`` and committed. The sign-off
command on signoff/tukuche_rfu_1200.toml passed every check of the layout
(excerpt). Its rebuilt check failed on that run only because the views of
release 2.0 were still the committed ones, and its record check because
runs/signoff.csv still held release 2.0's figures. Both are renewed by the
release's own runs (section 4).

.. code-block:: text

   signoff run signoff/tukuche_rfu_1200.toml -j 6
   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed, 539 s
   PASS  lvs          7 of 7 items passed, 598 s
   PASS  crossings    2 of 2 items passed, 852 s
   PASS  electrical   13 of 13 items passed, 1277 s
   PASS  slack        36 of 36 items passed, 1286 s
   PASS  bench        16 of 16 items passed, 1568 s
   PASS  coverage     3 of 3 items passed, 1765 s
   PASS  rtl          7 of 7 items passed, 2559 s
   PASS  clocks       16 of 16 items passed, 2696 s
   PASS  gatesim      24 of 24 items passed, 2884 s
   PASS  power        4 of 4 items passed, 3018 s
   PASS  drc          3 of 3 items passed, 3057 s
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed, 3215 s
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 61.612, recorded as 75.649 (within 1.51)

With the views committed (commit cdd53f8), ``signoff run
signoff/tukuche_rfu_1200.toml -j 8 --record`` on the same layout ended in
SIGNOFF PASS (29 checks passed, 2,652 s), the rebuilt check passing 7 of 7,
and wrote the figures of layout M to runs/signoff.csv (14 rows of
tukuche_rfu_1200): power 61.6122 mW, setup +5.395 ps, hold +1.107 ps, cell
area 11,271.9 um2, 61,611 synthesized cells.

.. code-block:: text

   SIGNOFF PASS tukuche_rfu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks on the same layout and run (``make checks``, ``make
check-hold-margin``, ``make check-setup-margin``, ``make clock-pin-timing``,
``make handoff`` with the abstract check and the parent pin access run, and
``make gating-mutants``) gave the lines below.

.. code-block:: text

   CHECK slvt_share_pct 3.11 28.00 PASS
   CHECK window_read_depth 3 3 PASS
   CHECK route_overflow 0 0 PASS
   CHECK read_bus_length_ratio 1.071 1.30 PASS
   CHECK reset_x_rtl 0 0 PASS
   CHECK reset_x_netlist 0 0 PASS
   CHECK scan_shift 0 0 PASS
   CHECK abstract_mismatches 0 0 PASS
   CHECK pin_access_faults 0 0 PASS
   CHECK clock_pin_failing_endpoints 0 0 PASS
   CHECK hold_margin_shortfalls 0 0 PASS
   CHECK setup_margin_shortfalls 0 0 PASS
   gating mutants: 84, caught 66, listed survivors 18, unexpected 0

The clock pin timing at both ends of the range (7.4 to 92 ps at SS, 4.4 to
46 ps at FF, derived again on layout M) left its thinnest hold at FF at
+1.1 ps on the flops in every case, +3.9 ps at the macro pins and +7.8 ps
on the crossings (the kit's buffer driving both pins), and its thinnest
setup of the crossings at +361.2 ps at SS (clk_core at the low end, clk_cfg
at the high end). The margin check gave the lines below.

.. code-block:: text

   hold slack beyond the constraints, by class
   func   TT     macro input    1420      20.2         2      0
   func   TT     rest          29567       5.5         2      0
   func   SS     macro input    1420      37.5        25      0
   func   SS     rest          29567      12.2         5      0
   setup slack beyond the constraints, by class
   func   SS     macro input    1420      64.4        25      0  u_win_buf.g_slice[4].u_sram_even.u_macro/wmask_in[0]
   func   SS     macro output    320     214.7        57      0  u_win_buf.rd_data[243]$_DFF_P_/D
   func   SS     rest          29247       5.4         0      0  u_addr_gen.acc_y[35]$_DFF_P_/D

2. Figures against release 2.0
==============================

Each figure of layout M is given beside layout H's, both from the
sign-off's own workload at 833 ps. Power is at the typical corner, from the
sign-off's per-instance power summed by ``make power-breakdown``, and leakage
by threshold from the same table. The power and IR figures rest on the macros'
typical-only model and 2.27 mW added for each macro, so they are estimates.

2.1 Power
---------

The workload power by component is given below, in mW.

===========================  ===========  ===========
Component                    Release 2.0  Release 2.1
===========================  ===========  ===========
Clock tree                   4.81         5.12
Clock gates                  0.54         0.43
Registers                    9.36         8.76
Hold cells                   0.30         0.19
Other logic                  7.22         7.19
Standard cells               22.23        21.69
Macros, Liberty              30.72        17.22
Added for the macros         22.70        22.70
Workload power               75.65        61.61
===========================  ===========  ===========

The macros' Liberty power fell by 13.50 mW, the writes beyond the data
flow's need (run 2026-12-21 recovery baseline): each macro now takes 127.08
writes per block, the need, against 317.71. The registers fell by 0.60 mW,
of which the address generator's new gates give 0.46 mW (939.7 to 482.8 uW
for the unit). The tree rose by 0.31 mW: the 97 buffers of the macro clock
chains draw 0.33 mW, and the tree's own buffers 4.78 mW against 4.80.

The standard cells' power by unit is given below, in uW, for the cells that
carry the unit's name (cells with flat names are counted apart, as in the
baseline record).

============  ===========  ===========
Unit          Release 2.0  Release 2.1
============  ===========  ===========
u_addr_gen    939.7        482.8
u_align       772.8        751.1
u_axi_rd      838.8        795.8
u_cfg_regs    144.0        106.2
u_cmd_if      60.3         57.1
u_hfilt       1,602.4      1,606.6
u_out         76.5         76.4
u_rd_sched    776.2        754.6
u_tile_dec    2,158.4      2,145.9
u_vbuf        1,022.7      1,030.2
u_vfilt       663.1        669.6
u_win_buf     842.0        1,052.3
============  ===========  ===========

The window buffer's cells rose because its write enables now decode the
column for each macro, which the write clock gates' enables see every
cycle.

The leakage of the standard cells by threshold is given below, in uW, with
the share of cells.

=========  ====================  ====================
Class      Release 2.0           Release 2.1
=========  ====================  ====================
LVT        54.81 (40.18%)        61.01 (46.89%)
RVT        3.01 (48.19%)         3.14 (49.99%)
SLVT       102.42 (11.63%)       23.50 (3.11%)
All        160.24                87.66
=========  ====================  ====================

The energy per block, the workload power times the period times the cycles
per block, is 1.64 nJ unscaled (61.61 mW x 0.833 ns x 32) against 2.02 nJ,
and 2.52 nJ at 2:1 (49 cycles) against 3.09 nJ.

2.2 Cells, area and hold cells
------------------------------

The cells by kind (``make power-breakdown``, kinds of table 1.1) and the
hold cells by class (``make added-cells``) are given below.

===========================  ===========  ===========
Cells                        Release 2.0  Release 2.1
===========================  ===========  ===========
Clock tree buffers           982          1,165
Clock gates                  353          367
Registers                    14,540       14,540
Hold cells                   1,512        1,665
Other logic                  49,624       50,324
All                          67,011       68,061
Cell area, um2               11,233.1     11,271.9
Starting utilization         46.55%       46.76%
===========================  ===========  ===========

The hold cells by the path that they pad and the stage whose estimate
inserted them are given below, against release 2.0's.

===========================  ===========  ===========  ===========================
Class                        Release 2.0  Release 2.1  2.1 by stage (cts, groute,
                                                       eco; detail 26 at macros)
===========================  ===========  ===========  ===========================
Scan hop                     183          180          101, 29, 50
clk_core                     27           91           30, 16, 45
clk_core/clk_cfg crossing    177          452          376, 10, 66
clk_cfg                      0            4            3, 0, 1
Macro pin                    467          277          41, 169, 41
Port                         658          661          504, 114, 43
Total                        1,512        1,665        1,055, 338, 246
===========================  ===========  ===========  ===========================

The macro pins took 190 fewer cells with the macro clocks split off where
their writers share the tree. The crossings took 275 more. The tree stage
was meant to leave them to the eco stage (DR-30), and its hold repair was
given no crossing path, but the layout tool's setup repair at the same stage
also padded hold, 868 cells in layout M's log ahead of the hold repair's own
189, and it ran without that exception. 176 of the tree stage's 376
crossing cells sit on pins that meet the constraints on the final wires
without them. The exception should cover the setup repair as well. That was
found in layout M's log and is not in this release.

2.3 Timing and clocks
---------------------

The slack classes and the clocks of both layouts are given below, from the
sign-off's timing at each corner.

=======================================  ===========  ===========
Figure                                   Release 2.0  Release 2.1
=======================================  ===========  ===========
Setup, func, SS                          +17.1 ps     +5.4 ps
Setup, func, TT and FF                   +143.6,      +127.9,
                                         +193.6 ps    +181.1 ps
Hold, func, FF, TT, SS                   +2.2, +8.1,  +1.1, +5.5,
                                         +17.0 ps     +12.2 ps
Setup into the macro pins, SS            +104.3 ps    +64.4 ps
Setup of the read data registers, SS     +217.6 ps    +214.7 ps
clk_core mean arrival at flops, SS, FF   244.0,       266.4,
                                         147.4 ps     163.3 ps
clk_cfg mean arrival, SS, FF             266.9,       285.6,
                                         161.7 ps     170.6 ps
clk_core flop spread, SS                 35.7 ps      33.1 ps
Port register skew                       19.0 ps      17.7 ps
IR drop, VDD and VSS                     2.51%,       2.14%,
                                         2.13%        1.77%
=======================================  ===========  ===========

The worst setup end point of layout M is u_addr_gen.acc_y[35] (+5.4 ps, from
u_cmd_if.read_pointer[0]), where the recovery stage's floor of +5 ps stopped
it. The worst hold end point at FF is the window buffer's write register
u_win_buf.write_odd[62], from the tile decoder's wr_odd[62] (+1.1 ps over the
14 ps of hold uncertainty), which feeds the macros' write data.

3. Hand-off views
=================

``make handoff`` built the views from layout M. The abstract LEF and the
pin list equal release 2.0's byte for byte (cmp with the files of tag v2.0).
The abstract check put every port figure of the Liberty views within 0.78
ps of flat timing (setup of s_axil_araddr[6] at SS) with the input
capacitances equal, and the parent pin access run reached all 456 pins with
no marker. The Liberty views, the SDC of both modes and the scan chain list
changed: the SDC names a new reference register for the port delays, which
the sign-off picks at the mean clock arrival of the new tree.

4. Runs of the release
======================

The release is tagged v2.1 on commit 6137ddf, which holds this record in the
form that it had before this section was written. Two clean clones of the
tag were made, with their build folders empty, and ran side by side.

``make signoff SIGNOFF_FLAGS=--record`` on the first clone built the whole
layout and the views and ran the sign-off command, the mutants of the
changed lines and every own check in one go, in 4,119 s. It ended in
SIGNOFF PASS (29 checks passed), every own check passed, and the figures
that it wrote left runs/signoff.csv unchanged.

.. code-block:: text

   SIGNOFF PASS tukuche_rfu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   gating mutants: 84, caught 66, listed survivors 18, unexpected 0
   CHECK slvt_share_pct 3.11 28.00 PASS
   CHECK window_read_depth 3 3 PASS
   CHECK route_overflow 0 0 PASS
   CHECK read_bus_length_ratio 1.071 1.30 PASS
   CHECK reset_x_rtl 0 0 PASS
   CHECK reset_x_netlist 0 0 PASS
   CHECK scan_shift 0 0 PASS
   CHECK abstract_mismatches 0 0 PASS
   CHECK pin_access_faults 0 0 PASS
   CHECK clock_pin_failing_endpoints 0 0 PASS
   CHECK hold_margin_shortfalls 0 0 PASS
   CHECK setup_margin_shortfalls 0 0 PASS

On the second clone, ``make handoff power-sources`` built the layout and
the views, and ``signoff run signoff/tukuche_rfu_1200.toml --release -j 6``
then ended in SIGNOFF PASS with the record check passed, in 3,932 s
(excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 499 s
   PASS  slack        36 of 36 items passed, 954 s
   PASS  power        4 of 4 items passed, 2096 s
   PASS  gatesim      24 of 24 items passed, 2694 s
   PASS  ir           2 of 2 items passed, 2698 s
   PASS  drc          3 of 3 items passed, 2922 s
   PASS  mutants      2 of 2 items passed, 3011 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tukuche_rfu_1200: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run`` with an empty HOME, on a clean clone) passed on commit
798a01f, whose RTL, constraints and flow the tag holds, in 681 s.
