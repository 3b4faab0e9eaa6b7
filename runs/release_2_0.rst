.. ============================================================================
.. release_2_0.rst : sign-off runs and figures of release 2.0
.. ============================================================================

========================================================
Run 2026-12-21 release 2.0: the 1.2 GHz grade signed off
========================================================

1. Sign-off of layout H
=======================

Release 2.0 is layout H (runs/grade_layout.rst), release 1.3's RTL laid out
at the grade's constraints with the clock trees of commit 123574c and the
chain ends of commit c49e1c0. Commit 0932599 adds its hand-off views. Two
clean clones of it were made, with their build folders empty.

``make signoff SIGNOFF_FLAGS=--record`` on the first clone built the
synthesis, every layout stage, the GDS and the views, and ran the sign-off
command on signoff/tukuche_rfu_1200.toml with the project's own checks after
it, in one go (4,433 s, from 10:10 to 11:24). The sign-off command ended in SIGNOFF PASS and
every own check passed (excerpt).

.. code-block:: text

   signoff run signoff/tukuche_rfu_1200.toml -j 8 --record
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  crossings    2 of 2 items passed, 374 s
   PASS  lvs          7 of 7 items passed, 650 s
   PASS  equiv        6 of 6 items passed, 704 s
   PASS  electrical   13 of 13 items passed, 776 s
   PASS  slack        36 of 36 items passed, 784 s
   PASS  coverage     3 of 3 items passed, 962 s
   PASS  bench        16 of 16 items passed, 1351 s
   PASS  power        4 of 4 items passed, 2142 s
   PASS  rtl          7 of 7 items passed, 2499 s
   PASS  gatesim      24 of 24 items passed, 2595 s
   PASS  drc          3 of 3 items passed, 2643 s
   PASS  ir           2 of 2 items passed, 2644 s
   PASS  mutants      2 of 2 items passed, 2698 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tukuche_rfu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   CHECK slvt_share_pct 11.63 28.00 PASS
   CHECK window_read_depth 3 3 PASS
   CHECK route_overflow 0 0 PASS
   CHECK read_bus_length_ratio 1.077 1.30 PASS
   CHECK reset_x_rtl 0 0 PASS
   CHECK reset_x_netlist 0 0 PASS
   CHECK scan_shift 0 0 PASS
   CHECK abstract_mismatches 0 0 PASS
   CHECK pin_access_faults 0 0 PASS
   CHECK clock_pin_failing_endpoints 0 0 PASS
   CHECK hold_margin_shortfalls 0 0 PASS

The run wrote the grade's figures to runs/signoff.csv (14 rows of
tukuche_rfu_1200), which this record's commit holds. On the second clone
``make handoff`` built the same layout: its final DEF equals the first
clone's byte for byte, and every view that it wrote equals the committed
one in handoff/.

The mutation run caught 29 of 30 mutants (all 20 of control). The survivor
is the one of release 1.3, the reset term of a macro's read clock gate
(rtl/rfu_sram_64x64.v, line 29), which no port shows.

This run covers four cases of the design review's section 3. DR-21: the
sign-off timed every m_axi\_ port at its 426 ps budget, and the port class
kept +38.8 ps of setup (section 2.2). DR-22: the ir check read 2.51% on VDD
and 2.13% on VSS at the grade's workload with 2.27 mW for each macro, on the
straps of release 1.3. DR-24: no port end point failed, and the command
link's entries hold the port class's worst setup. DR-25: the RTL is release
1.3's, every recurrence keeps its cycle, and the workload run gave 32 and 49
cycles per block.

2. Figures against release 1.3
==============================

2.1 Sign-off
------------

Release 1.3's figures are those of its ECO sign-off (runs/eco_1_3.rst and
runs/release_1_3.rst), at 943 ps.

==============================  ==================  ==================
Figure                          Release 1.3         Release 2.0
==============================  ==================  ==================
clk_core period                 943 ps              833 ps
Setup slack, SS                 +23.6 ps            +17.1 ps
Hold slack, FF                  +0.7 ps             +2.2 ps
Hold slack, SS and TT           +18.9, +8.2 ps      +17.0, +8.1 ps
Port register skew              9.5 ps              19.0 ps
Clock skew, latency             17.0, 228 ps        35.7, 267 ps
Placed cells                    65,638              67,011
Synthesized cells               58,245              60,768
Cell area                       11,088.8 um2        11,233.1 um2
Starting utilization            45.86%              46.55%
SLVT share of cells             6.46%               11.63%
Wire length                     473,374 um          505,651 um
Workload power                  66.37 mW            75.65 mW
IR drop, VDD                    2.21% (15.5 mV)     2.51% (17.6 mV)
IR drop, VSS                    1.88% (13.2 mV)     2.13% (14.9 mV)
Cycles per block, 1:1 and 2:1   32, 49              32, 49
==============================  ==================  ==================

The worst IR point of both rails stays at u_win_buf.g_slice[2].u_sram_odd.
The starting utilization is read by ``make check-floorplan`` on the second
clone.

2.2 Slack classes
-----------------

The worst slack of each class is given below, from ``make
clock-pin-timing`` in make signoff (the sign-off timer with the sign-off's
parasitics and the constraints' own driving cells, the driver case):
release 1.3 from make eco-signoff of its ECO (runs/eco_1_3.rst, section 4),
release 2.0 from the first clone. Hold slacks count over the hold margins
of the specification's section 5.1.2.

===================  ============  ============  ==========================================
Class, check         Release 1.3   Release 2.0   Worst end point of release 2.0
===================  ============  ============  ==========================================
Crossing, setup SS   +497.7 ps     +416.2 ps     u_cmd_if.g_entry[5].entry_q[158]
Macro, setup SS      +197.4 ps     +104.3 ps     g_slice[2].u_sram_odd wmask_in[0]
Flop, setup SS       +23.6 ps      +17.1 ps      u_hfilt.product[466]
Port, setup SS       +62.1 ps      +38.8 ps      u_cmd_if.g_entry[5].entry_q[68]
Crossing, hold SS    +47.1 ps      +45.1 ps      u_cmd_if.g_entry[0].entry_q[70]
Macro, hold SS       +49.4 ps      +60.4 ps      g_slice[3].u_sram_even wdata_in[53]
Flop, hold SS        +18.9 ps      +17.0 ps      u_cmd_if.g_entry[3].entry_q[33] SI
Port, hold SS        +28.2 ps      +22.5 ps      u_axi_rd.g_ret[3].entry[89]
Crossing, hold FF    +4.0 ps       +6.3 ps       u_cmd_if.g_entry[5].entry_q[254]
Macro, hold FF       +0.7 ps       +2.4 ps       g_slice[3].u_sram_even wdata_in[50]
Flop, hold FF        +2.3 ps       +2.2 ps       u_addr_gen.span[0] SI
Port, hold FF        +3.6 ps       +2.8 ps       u_cmd_if.g_entry[1].entry_q[55]
===================  ============  ============  ==========================================

Every class was synthesized and repaired anew at 833 ps, so a setup slack
of release 2.0 is not that of release 1.3 less the 110 ps of the shorter
period: synthesis and repair sized the paths for it, with 11.63% of the
cells in SLVT against 6.46%. The flop class keeps +17.1 ps at the
horizontal filter's products, the worst unit of the grade trial too
(runs/grade_trial.rst). Macro setup falls by 93.1 ps, less than the period
and the earlier macro clock (about 28 ps, specification, section 5.1.5)
together would take. Its worst path moved from slice 1's write mask to
slice 2's, and the difference was not traced further. Port setup at the
command link's entries is +38.8 ps at the 336 ps budget.

The macro pins' hold rose at both corners, at SS by 11.0 ps and at FF by
1.7 ps, because the macros clock two buffer delays ahead of the flops that
write them. Crossing hold at FF rose by 2.3 ps. The flop and port classes
hold at FF within 1 ps of release 1.3's.

At the ends of the clock pin transition range, every class passes in every
case. The lowest crossing hold is +4.5 ps at FF with clk_core at 46 ps and
clk_cfg at 4.4 ps (u_cmd_if.g_entry[5].entry_q[254]), against +2.0 ps in
release 1.3, and the lowest macro and flop hold at FF are +2.4 and +2.2 ps
with both pins at the low end. ``make check-hold-margin`` found no end short
of the TT and SS margins: the macro input pins keep +24.3 ps at TT and +60.4
ps at SS over the 2 and 25 ps that they need beyond the sign-off's
uncertainty, and the other ends +8.1 and +17.0 ps over 2 and 5 ps.

2.3 Cells, hold cells and power by component
--------------------------------------------

The standard cells by kind and their workload power at the typical corner
are given below, from ``make added-cells`` and ``make power-components`` on
the first clone after its sign-off run. Release 1.3's come from ``make
eco-power-components`` on a clone at tag v1.3, after ``make eco`` and the
sign-off command's power check alone on the ECO's configuration (``signoff
run signoff/tukuche_rfu_eco.toml --only power``), which read 66.373 mW as
its release run did. The clock tree holds its buffers and the clk_cfg root
delays, the clock gates are the ICG cells, registers are the scan
flip-flops, and combinational logic is every other cell, repair buffers
included.

=====================  ========  =========  ========  =========
Component              1.3       1.3        2.0       2.0
                       cells     power      cells     power
=====================  ========  =========  ========  =========
Clock tree             947       4.00 mW    982       4.81 mW
Clock gates            353       0.48 mW    353       0.54 mW
Registers              14,540    8.28 mW    14,540    9.36 mW
Hold cells             1,998     0.34 mW    1,512     0.30 mW
Combinational logic    47,800    5.98 mW    49,624    7.22 mW
Standard cells         65,638    19.09 mW   67,011    22.23 mW
=====================  ========  =========  ========  =========

At the same workload the standard cells draw 22.23 mW against 19.09 mW,
16.4% more, where the clock alone gives 13.2% (943 / 833). The registers
rise with the clock (13.0%). The rest is the clock tree (982 cells against
947, 20% more power) and the combinational logic (49,624 cells against
47,800, 21% more power), which repair sized for 833 ps with 11.63% of the
cells in SLVT against 6.46%. The hold cells fell from 1,998 to 1,512 and
draw 0.30 mW against 0.34 mW.

The macros draw 30.72 mW of Liberty power at the grade's workload, to which
the sign-off adds 2.27 mW for each macro, 75.65 mW in all against 66.37 mW.
The energy per block, the workload power times the period times the cycles
per block, is 2.02 nJ at the grade (75.65 mW x 0.833 ns x 32) against 2.00
nJ at 1.06 GHz (66.37 mW x 0.943 ns x 32) unscaled, and 3.09 nJ against
3.07 nJ at 2:1 (49 cycles).

The hold cells by the paths that they pad are given below. Release 1.3's
are counted from the class column of the hold cell table that the same
measurement wrote for its ECO layout, since the report's stage tables need
the stages of one flow and were not printed for it.

===========================  ===========  ===========
Class                        1.3          2.0
===========================  ===========  ===========
Scan hop                     211          183
clk_core                     25           27
clk_core/clk_cfg crossing    440          177
Macro pin                    794          467
Port                         528          658
Total                        1,998        1,512
===========================  ===========  ===========

The macro pins took 467 cells against 794, and the crossings 177 against
440. Of the crossings' 177, 160 were added at the tree stage on pins that
meet the margins without them on the final wires, as the report times them
under the flow's constraints. Why the tree stage's repair read them short
was not traced. The port class took 658 against 528, 409 of them at the tree
stage.

2.4 Cycles per block at the grade's memory latency
--------------------------------------------------

The memory keeps its latency in nanoseconds: 48 cycles of 943 ps are 45.3
ns, and 55 cycles of 833 ps are 45.8 ns. ``make bench-latency`` (55 cycles
by default) builds a copy of the testbench with that latency in
build/tb_latency and runs the workload at 833 ps.

.. code-block:: text

   PASS workload at 55 cycles, clk_core 0.833 ns
   FIGURE cycles_per_block_1to1 33
   FIGURE cycles_per_block_2to1 50

Both stay within the targets of 36 and 64 cycles, so the integration notes
give no latency to hide beyond the design's own (section 10 there).

3. Hand-off views
=================

The views were built by ``make handoff`` from layout H. The abstract check
passed, with every port figure of the Liberty views within 1.57 ps of flat
timing (setup of s_axil_araddr[11] at SS) and the input capacitances equal,
and the parent pin access run reached all 456 pins with no marker. The
abstract LEF and the pin list were compared with release 1.3's (the files in
handoff/eco/ at tag v1.3) and are equal byte for byte:

.. code-block:: text

   git show v1.3:handoff/eco/tukuche_rfu.lef | cmp - handoff/tukuche_rfu.lef
   git show v1.3:handoff/eco/tukuche_rfu_pins.txt | cmp - handoff/tukuche_rfu_pins.txt

Both commands printed nothing and returned 0.

4. Runs of the tagged commit
============================

The release is tagged v2.0 on commit ff17dfb, which adds this record in the
form that it had before this section was written. Two clean clones of the
tag were made, with their build folders empty, and ran side by side with
each other and a CI run of the tag (``.ci/run``, passed in 738 s).

``make signoff SIGNOFF_FLAGS=--record`` on the first clone built the whole
layout and the views and ran the sign-off command and every own check in one
go, in 4,406 s. It ended in SIGNOFF PASS (29 checks passed), every own check
passed, and the figures that it wrote left runs/signoff.csv unchanged.

.. code-block:: text

   SIGNOFF PASS tukuche_rfu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   CHECK slvt_share_pct 11.63 28.00 PASS
   CHECK window_read_depth 3 3 PASS
   CHECK route_overflow 0 0 PASS
   CHECK read_bus_length_ratio 1.077 1.30 PASS
   CHECK reset_x_rtl 0 0 PASS
   CHECK reset_x_netlist 0 0 PASS
   CHECK scan_shift 0 0 PASS
   CHECK abstract_mismatches 0 0 PASS
   CHECK pin_access_faults 0 0 PASS
   CHECK clock_pin_failing_endpoints 0 0 PASS
   CHECK hold_margin_shortfalls 0 0 PASS

On the second clone, ``make handoff power-sources`` built the layout and
the views, and ``signoff run signoff/tukuche_rfu_1200.toml --release -j 6``
then ended in SIGNOFF PASS with the record check passed, in 3,265 s
(excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 1321 s
   PASS  equiv        6 of 6 items passed, 1440 s
   PASS  bench        16 of 16 items passed, 1745 s
   PASS  ir           2 of 2 items passed, 2246 s
   PASS  drc          3 of 3 items passed, 3104 s
   PASS  mutants      2 of 2 items passed, 3223 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tukuche_rfu_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF of both clones equals that of the clone of commit 0932599
byte for byte. Two sign-off runs and their flows shared the machine, and
its memory stayed under 28 of 47 GB in use at the readings taken.

The lock check of tag v1.3 was run on a clone at that tag (``signoff run
signoff/tukuche_rfu.toml --only lock``). It failed on the two files that
the README names and on nothing else:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 2 of 11 locked files are missing or changed:
           signoff/tukuche_rfu_1200.limits.toml, tb/tukuche_rfu_bench.svh

5. Not checked
==============

* The energy per block is the workload power times the period times the
  cycles per block (32 unscaled, 49 at 2:1). It was not measured block by
  block, and the workload power rests on the macros' typical-only model and
  2.27 mW for each macro at the grade (2 mW at 1.06 GHz), as the IR drop
  does.
* The ends of the clock pin transition range were derived on layout D
  (specification, section 5.1.1) and not derived again on layout H. The
  timing at those ends was run on layout H.
* The layout tool's reading of hold where one net drives several inputs of
  a gate (integration notes, section 9) was measured on layout E only.
* A branch of its own for the macro clock gates, which would keep their load
  off the register tree, was not tried, and the spread of the flops'
  arrivals (35.7 ps at SS) was not traced to its nets beyond layout G's one
  path (runs/grade_layout.rst).
* The sign-off's comparison of the final netlist with the RTL settled 1,164
  of its 45,243 compare points on 20,000 random cycles, and the deck checked
  59 of the die's 294 windows.
