.. ============================================================================
.. eco_1_3.rst : functional ECO of release 1.3 on layout E
.. ============================================================================

=====================================================
Run 2026-12-21 ECO: header byte 0 on layout E's wires
=====================================================

1. Patch
========

The change of function (eco/README.rst) was made on release 1.2's final
routed database, layout E, by ``make eco``. The patched RTL was synthesized
by the frozen script (58,245 cells), and the frozen and patched RTL were
compared signal by signal in Yosys (flow/eco_compare.py, 316 s). 23 signals
were left unproven (beat_tiles, item_resp_err, evt_hdr_bad and the read data
mux), and they reach 249 register bits through logic.

flow/eco_patch.py then took each reached register whose next state differs
from the layout's, proved by a SAT solver, with its fan-in from the patched
synthesis down to nets of the layout that a simulation on 8,192 random
register states matched and the solver proved equal. Before the layout steps
ran, the patch was as below.

==================================  ======================================
Item                                Count
==================================  ======================================
Changed end points                  205: 192 header store bits, 9 of
                                    hw_stage, item_resp_err, evt_hdr_bad,
                                    s_axil_rdata[0] and [6]
Reached, proved unchanged           39 (30 read data bits, 8 of the event
                                    stretch, evt_hdr_resp_err)
Reached, left out by synthesis      3 (hw_stage[9] to [11])
New registers                       5: item_empty, evt_hdr_empty,
                                    event_delayed[4], event_held[4],
                                    status[6]
New gates                           319 (75 AO21, 62 OA21, 36 AND3, ...)
Layout nets taken, each proved      331
Matches refused by the solver       7
==================================  ======================================

The goals of the ECO's sign-off configuration follow from the patch's P =
324 cells, before any layout step ran. Each new cell joins about three nets,
and the repair may add buffers, resize and pad hold at up to half the
patch's size again.

==============  ==============================================  ==========
Figure          Bound                                           Goal
==============  ==============================================  ==========
cells_added     the patch and half again for repair, 1.5 P      486
cells_removed   the old cones it replaces, at most P            324
cells_resized   a quarter of the patch, P / 4                   81
cells_moved     only resized cells can move, P / 10             32
nets_rerouted   four nets for each new cell, 4 P                1,296
==============  ==============================================  ==========

2. Trials
=========

The trials below were judged on the sign-off command's checks and decided
the method. Each ran from the same layout E.

============  ==========================================  ==========================================
Trial         Method                                      Outcome
============  ==========================================  ==========================================
Keys          Nets matched between the two syntheses by   8,179 end points differed: the flat
              structure (gate kinds down to registers)    synthesis restructures logic far from the
                                                          patch, so structure can't tell a change
Signatures    Changed end points and layout nets found    equiv failed: 4 of 14,560 registers
              by simulation alone                         differ (hw_stage[2], [5], [8],
                                                          status[6]), whose change shows only in
                                                          rare states, so compare and the SAT
                                                          proofs were added
Flow round    The patch repaired by the flow's own ECO    flow setup slack +0.9 ps on the new
              round (margin 0)                            header store paths, so a 20 ps setup
                                                          margin was given to the ECO's repair
Ports         Layout nets taken from any driver           electrical failed, port_buffers: two new
                                                          gates read s_axil_araddr[2] and [3]
                                                          straight from the ports, so ports were
                                                          left out of the nets that may be taken
============  ==========================================  ==========================================

No path of release 1.2 has less than 22 ps of setup slack on its extracted
wires under the flow's constraints, so the 20 ps margin of the ECO's repair
reaches only the paths that the patch made, and it leaves release 1.2's
paths to the plain repair.

3. Layout steps
===============

The steps took 7.5 minutes at eight threads, 5.3 of them in the RTL
comparison. The function step found the placed new cells 6.7 um from their
start at most, and the router left no violation in either step.

===========  ==============================================  ==============
Step         Result                                          Time
===========  ==============================================  ==============
function     324 cells added, 141 dead cells removed, 726    22 s
             nets routed again; flow setup -337.8 ps, 51
             slew misses before repair
repair       flow setup +23.0 ps, hold +0.4 ps; 75 nets      29 s
             routed again
final        DEF, netlist, SPEF, GDS                         20 s
===========  ==============================================  ==============

The new flops were clocked from the nearest leaf of their clock and
stitched ahead of the nearest flop of a chain of the same clock, as below.

============================  ==========================  =====  ==========================================
Flop                          Leaf clock net              Chain  Ahead of
============================  ==========================  =====  ==========================================
u_addr_gen.evt_hdr_empty      clknet_leaf_52_clk_core     2      u_addr_gen.g_entry[2].foot_rec[14]
u_addr_gen.item_empty         clknet_leaf_93_clk_core     2      u_addr_gen.item_resp_err
u_cfg_regs.event_delayed[4]   clknet_leaf_57_clk_core     3      u_addr_gen.job_y0[6]
u_cfg_regs.event_held[4]      clknet_leaf_49_clk_core     4      u_cmd_if.g_entry[2].entry_q[145]
u_cfg_regs.status[6]          clknet_leaf_33_clk_cfg      7      u_cfg_regs.g_ref[12].g_byte[2].win_q[1]
============================  ==========================  =====  ==========================================

``make eco-changes`` (build/eco/changes/eco_changes.rpt names each cell and
net) and the sign-off's frozen check counted the changes against layout E
as below. The power grid, the pins, their order and the outline are
unchanged, and the clock tree gained the five flops alone.

==============  ======  =====  ===============================================
Figure          Value   Goal   Detail
==============  ======  =====  ===============================================
cells_added     328     486    319 patch gates, 5 flops, a slew buffer and
                               3 hold buffers of the repair
cells_removed   141     324    71 synthesized gates of the changed cones and
                               70 cells that layout E's repair had put in
                               them, none of them a hold cell
cells_resized   17      81     by the repair
cells_moved     4       32     resized cells shifted by legalization
nets_rerouted   950     1,296  809 routed again, 141 removed
==============  ======  =====  ===============================================

4. Timing against release 1.2
=============================

The sign-off command ran on signoff/tukuche_rfu_eco.toml on this layout
(the trial build in build/eco3, whose DEF, netlist and synthesis equal those
of the clean clone in runs/release_1_3.rst). Every check passed but the
record check, which had no recorded figures of the ECO yet. Its figures
against release 1.2's sign-off are given below.

=========================  ==============  ==============
Figure                     Release 1.2     ECO
=========================  ==============  ==============
Setup slack, SS            +23.8 ps        +23.6 ps
Hold slack, FF             +0.72 ps        +0.66 ps
Hold slack, SS and TT      +18.9, +8.3 ps  +18.9, +8.2 ps
Cell area                  11,068.4 um2    11,088.8 um2
Wire length                469,451 um      473,374 um
Workload power             66.27 mW        66.37 mW
IR drop, VDD and VSS       2.21%, 1.88%    2.21%, 1.88%
Clock skew, latency        17.1, 228 ps    17.0, 228 ps
Timed end points           61,926          61,946
=========================  ==============  ==============

The worst slack of each class is given below, from ``make clock-pin-timing``
(the sign-off timer with the sign-off's parasitics and the constraints' own
driving cells, the driver case): release 1.2 from runs/hold_repair.rst, the
ECO from make eco-signoff.

===================  ============  ============  ===========================================
Class, check         Release 1.2   ECO           Worst end point of the ECO
===================  ============  ============  ===========================================
Crossing, setup SS   +497.1 ps     +497.7 ps     u_cmd_if.g_entry[0].entry_q[68]
Macro, setup SS      +197.4 ps     +197.4 ps     g_slice[1].u_sram_even wmask_in[16]
Flop, setup SS       +23.8 ps      +23.6 ps      u_hfilt.product[35]
Port, setup SS       +60.1 ps      +62.1 ps      u_cmd_if.g_entry[5].entry_q[68]
Crossing, hold SS    +46.7 ps      +47.1 ps      u_cmd_if.g_entry[1].entry_q[216]
Macro, hold SS       +49.6 ps      +49.4 ps      g_slice[4].u_sram_even wdata_in[22]
Flop, hold SS        +18.9 ps      +18.9 ps      u_addr_gen.span3[14] SI
Port, hold SS        +28.4 ps      +28.2 ps      u_axi_rd.g_ret[2].entry[65]
Crossing, hold FF    +5.2 ps       +4.0 ps       u_cmd_if.g_entry[1].entry_q[233]
Macro, hold FF       +0.7 ps       +0.7 ps       g_slice[4].u_sram_odd wdata_in[45]
Flop, hold FF        +2.5 ps       +2.3 ps       u_addr_gen.tile_x0[11] SI
Port, hold FF        +3.8 ps       +3.6 ps       u_cmd_if.g_entry[2].entry_q[42]
===================  ============  ============  ===========================================

Six classes end lower, none by more than 1.2 ps, and none at an end that
the patch changed. Three of them were timed on both layouts in the sign-off
timer, path by path.

* Crossing hold at FF, the same path in both
  (u_cfg_regs.g_cur_win[1].byte_q[1] to u_cmd_if.g_entry[1].entry_q[233]).
  Its wires are the same in both DEFs, but the nets beside them changed: the
  extraction gives the data net 8.1 fF against 8.4 fF and the clk_cfg root
  net 0.1 fF less, so the data arrives 0.9 ps earlier and the capture clock
  0.2 ps later.
* Flop hold at FF, at u_addr_gen.tile_x0[11] (scan input from
  u_addr_gen.low_x[8]), 2.9 ps on layout E and 2.3 ps here. Its capture leaf,
  clknet_leaf_60_clk_core, was routed again by the ECO, with 1.2 fF more, so
  the capture clock is 0.5 ps later.
* Flop setup at SS, the same path (u_hfilt.coef[9] to u_hfilt.product[35]).
  The clk_core trunk net of clkbuf_1_0_0_clk_core reads 0.1 fF more, so the
  launch is 0.1 ps later and the capture 0.1 ps earlier.

The other three (macro and port hold at SS, port hold at FF, each 0.2 ps
lower at the same end as in release 1.2) were not traced. The crossings at
the ends of the clock pin transition range are lowest with clk_core slow and
clk_cfg fast, +2.0 ps at FF against +3.2 ps in release 1.2, on the crossing
end above. Every class and case passes, and ``make check-hold-margin`` found
no end short of the TT and SS margins.

The crossing report of the flow (scripts/crossing_report.tcl, run by hand on
this layout with its own extraction) reads clk_cfg to clk_core at +278.7 ps
for setup at SS and +4.0 ps for hold at FF, against +278.0 and +5.2 ps on
layout E, and clk_core to clk_cfg now has five ends, the STATUS bits 2 to 6.
The new flag's crossing, u_cfg_regs.event_held[4] to u_cfg_regs.status[6],
holds +634.6 ps of setup at SS and +20.4 ps of hold at FF with the 48 and
34 ps inter-clock uncertainties, beside +625.6 to +635.7 ps and +20.0 to
+24.2 ps for the other four flags.

5. Power by component
=====================

The standard cells' workload power by component at the typical corner is
given below: release 1.2 from ``make power-components`` of layout E
(runs/hold_repair.rst), the ECO from ``make eco-power-components`` on the
trial build's sign-off run.

======================  =============  =============
Component               Release 1.2    ECO
======================  =============  =============
Clock tree              4.00 mW        4.00 mW
Clock gates             0.48 mW        0.48 mW
Registers               8.25 mW        8.28 mW
Hold cells              0.34 mW        0.34 mW
Combinational logic     5.91 mW        5.98 mW
Standard cells          18.99 mW       19.09 mW
======================  =============  =============

The ECO adds 0.10 mW: the five flops and the wider event stretch in the
registers, and the new header store logic, whose lane decode toggles with
every header beat, in the combinational logic. The hold cells are 1,998
against 1,995 (the repair's three).

6. Not done
===========

The ECO's power and IR drop rest on the macros' typical-only model, as
release 1.2's do, so both are estimates. The changed end points were found
by Yosys's signal comparison and each was proved to differ from the layout
by a SAT solver, but an end point that the comparison does not reach is
left as it is without its own proof. The sign-off's equivalence check and
the checker's proof of the whole netlist against the patched RTL cover that.
The patch logic was sized only by the repair, on the paths that missed the
ECO's margin. The lane count top and the four-state simulation were not run
on the patched copy.
