.. ============================================================================
.. release_2_3.rst : sign-off of release 2.3, layout T2
.. ============================================================================

=======================================================
Run 2026-12-22 release 2.3: sign-off of layout T2
=======================================================

1. Changes
==========

Release 2.3 mends two faults of release 2.2 and is laid out once more from
synthesis. Nothing else changes.

The first fault was in the function. With hpel_if set, phase 8 took the
alternative half-sample row (0, 3, 9, 20, 20, 9, 3, 0) in a direction at
every ratio up to 20,480, where ITU-T H.266 clause 8.5.6.3.2 and its
reference decoder take it only at a ratio of exactly 16,384. The address
generator now codes the alternative set for an unscaled direction alone,
and the coefficient table takes the row for that set alone (commit
5722c60). The reference model, the interface description, section 6.3, and
the cases built from the model follow the same rule. Case ratios gained
eleven commands on a lone sample of 1023, at (20,480, 16,384), (16,384,
20,480), (8,192, 2,048) and (16,384, 8,192), with the flag set and clear.
On the RTL of release 2.2 (commit 0c113cf) the testbench failed case ratios
with 140 beat errors over the case and its reverse-order replay, among
them command 70, beat 0, 0xF3FB where the standard gives 0x07F6. On the
current RTL every run of the testbench passed, and so did the sign-off's
testbench and gate-level runs on layout T2 (section 3).

The second fault was in the constraints. The functional mode holds scan_en
at 0 and the shift mode held it at 1, so no sign-off mode timed the paths
from scan_en into the scan enables and the clock gates' test enables. The
shift mode now has no case analysis on scan_en and times it like every
other input, with 4 ns of the 10 ns period (commit f69aa20). The sign-off
of layout T2 times 14,975 end points from scan_en, and the timed end points
of the record rose from 62,110 to 77,085.

2. Layout T and its clock pin miss
==================================

Layout T was built from synthesis with both changes and the flow of
release 2.2. ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS (29
checks) and every own check passed except ``make clock-pin-timing``, which
found 3 failing end points.

.. code-block:: text

   low-high   shift  fast   4.4  46.0 hold   port   -0.7   u_cfg_regs.g_ref[12].tile_low_q[0] SE
   mean clock arrival: clk_core 150.0 -> 144.7 ps, clk_cfg 158.6 -> 165.5 ps
   CHECK clock_pin_failing_endpoints 3 0 FAIL

At nominal transitions, scan_en into the clk_cfg registers' scan enables
held by +10.5 ps at FF in the shift mode. scan_en's minimum input delay
counts from the register nearest clk_core's mean arrival. With clk_core's
pin at the low end of its transition range and clk_cfg's at the high end,
that register moved 5.3 ps early and the clk_cfg registers 6.9 ps late, so
the path lost 12.2 ps. The flow's crossing uncertainty carries 2 ps of
the range, which covers register-to-register crossings, whose launch clock
moves with the capture clock, but not a port whose launch follows the
mean.

The eco and recovery stages now set scan_en's minimum input delay to -13
ps (flow settings, scan_en_pin_range), so that their hold repair covers the
range (commit 7cdc1fd). Layout T2 was built from synthesis with it. Its eco
stage read hold at -59.6 ps before its round and +1.2 ps after.

===========================  ===========  ===========
Figure, layout tool          Layout T     Layout T2
===========================  ===========  ===========
Cells                        68,501       68,507
Cell area with taps, um2     11,547.5     11,547.9
Setup, SS                    +5.0 ps      +5.1 ps
Hold, FF                     +1.2 ps      +1.2 ps
scan_en hold at FF           +10.5 ps     +14.6 ps
(sign-off, shift)
scan_en hold at FF, worst    -0.7 ps      no fail
clock pin pairing
===========================  ===========  ===========

3. Sign-off of layout T2
========================

Layout T2 was built by ``make handoff`` from commit 7cdc1fd, and its views
were committed (e302b6d). ``make signoff SIGNOFF_FLAGS=--record`` on that
tree ran the sign-off command, the mutants of the register gates' lines
and every own check in one go. The sign-off ended in SIGNOFF PASS (29
checks, 1,125 s) and wrote the figures of layout T2 to runs/signoff.csv
(excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  bench        16 of 16 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  slack        36 of 36 items passed, 401 s
   PASS  rtl          7 of 7 items passed, 752 s
   PASS  gatesim      24 of 24 items passed, 960 s
   PASS  power        4 of 4 items passed, 1013 s
   PASS  clocks       16 of 16 items passed, 1019 s
   PASS  drc          3 of 3 items passed, 1031 s
   PASS  mutants      2 of 2 items passed, 1062 s
   PASS  ir           2 of 2 items passed, 1125 s
   SIGNOFF PASS tukuche_rfu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks of the same run gave the lines below.

.. code-block:: text

   gating mutants: 84, caught 66, listed survivors 18, unexpected 0
   CHECK slvt_share_pct 2.41 28.00 PASS
   CHECK window_read_depth 3 3 PASS
   CHECK route_overflow 0 0 PASS
   CHECK read_bus_length_ratio 1.095 1.30 PASS
   CHECK spare_faults 0 0 PASS
   CHECK reset_x_rtl 0 0 PASS
   CHECK reset_x_netlist 0 0 PASS
   CHECK scan_shift 0 0 PASS
   CHECK abstract_mismatches 0 0 PASS
   CHECK pin_access_faults 0 0 PASS
   CHECK clock_pin_failing_endpoints 0 0 PASS
   CHECK hold_margin_shortfalls 0 0 PASS
   CHECK setup_margin_shortfalls 0 0 PASS

scan_en's own paths, from the sign-off's timing of the shift mode (14,975
end points that start at scan_en), are given below.

======  ==============================================  =============================================
Corner  Setup                                           Hold
======  ==============================================  =============================================
SS      +5,513.5 ps (g_slice[3].u_sram_even write gate  +34.1 ps (u_addr_gen.g_entry[4].foot_rec[50]
        test enable)                                    SE)
TT      +5,638.6 ps                                     +21.8 ps
FF      +5,706.0 ps                                     +14.6 ps (u_addr_gen.g_entry[3].foot_rec[50]
                                                        SE), clk_cfg registers +21.7 ps or more
======  ==============================================  =============================================

With the clock pins at the ends of their range, the thinnest hold at FF of
the port class, scan_en's among them, was +2.7 ps (u_cfg_regs.write_address[2],
D), of the crossings +4.9 ps (clk_core low, clk_cfg high), of the flops +2.5
ps and of the macro pins +2.3 ps, and setup of the crossings +386.0 ps at SS.
The range itself, derived again on layout T2 (``make clock-pin-range``),
came out as before: 7.4 to 92 ps at SS and 4.4 to 46 ps at FF.

The spare check found 68 groups and 1,088 cells as recorded, 61 groups on
clk_core and 7 on clk_cfg, and every standard cell within 12.16 um of a
group. ``make checks-faulty`` was not run on layout T2, and the metal-only
trial was not repeated on it.

4. Figures against release 2.2
==============================

Each figure of layout T2 is given beside layout S4's, from the sign-off and
the own checks named in the table, both at 833 ps. Power is at the typical
corner (``make power-breakdown``) and rests on the macros' typical-only
model and 2.27 mW added for each macro, so it is an estimate.

=======================================  ===========  ===========
Figure                                   Release 2.2  Release 2.3
=======================================  ===========  ===========
Setup, func, SS                          +5.1 ps      +5.4 ps
Setup, func, TT and FF                   +126.0,      +131.0,
                                         +186.5 ps    +181.3 ps
Setup at the control registers, SS       +23.6 ps     +23.0 ps
Hold, FF, TT, SS                         +1.9, +8.7,  +2.3, +7.3,
                                         +18.5 ps     +14.3 ps
Setup into the macro pins, SS            +72.0 ps     +54.0 ps
Setup of the read data registers, SS     +184.7 ps    +175.3 ps
clk_core mean arrival at flops, SS, FF   244.2,       244.3,
                                         148.6 ps     150.0 ps
clk_cfg mean arrival, SS, FF             281.1,       263.1,
                                         167.9 ps     158.6 ps
clk_core flop spread, SS                 18.2 ps      11.9 ps
Port register skew                       9.1 ps       7.7 ps
Clock network cells                      1,175        1,412
Hold cells                               1,134        1,170
Cell area                                11,392.5     11,431.9
                                         um2          um2
Placed cells                             69,045       68,507
Workload power                           61.11 mW     62.10 mW
Clock tree power                         4.53 mW      5.48 mW
Standard-cell power                      21.19 mW     22.18 mW
IR drop, VDD and VSS                     2.14%,       2.34%,
                                         1.77%        1.95%
SLVT share                               3.24%        2.41%
=======================================  ===========  ===========

The clock tree builder, with the same settings on the new placement, built
1,388 tree buffers against 1,150. The flop spread fell from 18.2 to 11.9
ps, and the tree draws 0.95 mW more, which is most of the rise in power.
Why the builder took 238 more buffers was not traced. clk_cfg now arrives
18.8 ps after clk_core's mean at SS, against the aim of 24 ps and 36.9 ps
on layout S4.

5. Aims missed and open items
=============================

* Cell area is 11,431.9 um2 against release 2.2's aim of 11,373.0 um2.
* Standard-cell power is 22.18 mW against release 2.2's aim of 21.5 mW and
  the spares' 0.10 mW.
* 412 of the 1,167 timed hold cells sit on pins that meet the flow's
  constraints without them (``make added-cells``), against the aim of none
  (326 on layout S4).
* The clock tree's 238 further buffers are not explained.

No attempt on these was made for this release, whose scope was the two
faults.

6. Runs of the release
======================

The release is tagged v2.3 on commit 5a31712, which holds the layout's
RTL, constraints, flow, views and figures. The commits after it on main
change documents and run records alone. Two clean clones of that commit
were made beside the project, with their build folders empty, and ran side
by side at six and four sign-off jobs.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` on the first clone
built the whole layout and the views and ran the sign-off command, the
mutants of the register gates' lines and every own check in one go, in
2,367 s. It ended in SIGNOFF PASS (29 checks passed), every own check
passed, and the figures that it wrote left runs/signoff.csv unchanged.

.. code-block:: text

   SIGNOFF PASS tukuche_rfu_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   gating mutants: 84, caught 66, listed survivors 18, unexpected 0
   CHECK clock_pin_failing_endpoints 0 0 PASS
   CHECK hold_margin_shortfalls 0 0 PASS
   CHECK setup_margin_shortfalls 0 0 PASS

On the second clone, ``make final`` and ``make handoff`` built the layout
and the views, and ``signoff run signoff/tukuche_rfu_1200.toml --release
-j 4`` then ended in SIGNOFF PASS with the record check passed, in 2,609 s
in all (excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  gatesim      24 of 24 items passed, 1964 s
   PASS  drc          3 of 3 items passed, 2020 s
   PASS  mutants      2 of 2 items passed, 2170 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tukuche_rfu_1200: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/tukuche_rfu_1200.toml --only lock`` on a clone at
v2.2 passed (3 of 3 items), so release 2.2 still builds from its tag
against the current lock.
