.. ============================================================================
.. spec.rst : block specification with floorplan and clocking
.. ============================================================================

==========================
Tukuche-RFU specification
==========================

1. Design
=========

Tukuche-RFU is the luma reference fetch and resampling unit of one
inter-prediction pipe of a VVC decoder. A display SoC decoder carries four of
them to reach 8K at 60 frames per second. The block takes one command for each
8x8 block of a luma prediction block, reads the reference tiles that the block
needs over a 128-bit AXI4 read master, decodes them into a window buffer of
ten 64x64 two-port macros, and resamples them with an 8-tap horizontal filter
followed by an 8-tap vertical filter into sixteen beats of four 16-bit
prediction samples. Positions, reference picture resampling and coefficients
follow ITU-T H.266, clauses 8.5.6.3.1 and 8.5.6.3.2. The ports, registers and
the arithmetic are given in the interface description, which is part of this
specification.

The block is flat on ASAP7 and is signed off at 1.2 GHz (833 ps) at the SS
corner (0.63 V, 100 C) as release 2.3, release 2.2's part with the
half-sample rule corrected and scan_en timed in the shift mode. Release 2.2
is release 2.1's part rebuilt with spare cells for metal-only ECOs (section
8.6). Release 2.1 is the power and area recovery of release 2.0, the speed
grade of release 1.3's function. Release 1.3 remains the 1.06 GHz (943 ps)
part, built from its tag (v1.3), with the same outline, pins and M9 straps.
The requirements plan about 50,000 placed standard cells and ten
fakeregfile_64x64 macros. At the four filter lanes that the throughput
needs, the routed block of the grade holds 67,011 cells, and that of release
1.3 65,638 (section 7).

The RTL was frozen at commit 239fa03. The outline that the 46% starting
utilization and the 3:2 rectangle give, 208.98 x 139.32 um (29,115.1 um2), is
fixed with it in the flow's settings. Later RTL changes need a reason from a
report, a review or a failing test. Two have been made since. The first
made the command word carry the prediction block's origin and the 8x8
block's offset in it (design review DR-18, commit 12d802d). With it the same
outline starts at 46.02% utilization. The skew allowance of section 5.1
changed the constraints that synthesis reads, and its netlist of 58,958
cells starts the outline at 45.86%. The second is a change of function. A
header byte of 0 in an OKAY beat marks an empty tile, which sets
STATUS.HDR_EMPTY, and ID reads 0x5246_0101 (interface description, sections
3 and 5). It was built first as a functional ECO on release 1.2's routed
layout (release 1.3), and the RTL now holds it. Samples, read requests and
cycles per block are unchanged by it.

The RTL of the grade is release 1.3's RTL, frozen for the grade at commit
71d864c, which took release 1.3's function into rtl/. Later RTL changes need a
reason from a report, a review or a failing test. None has been made, because
the grade's trial at 833 ps (run 2026-12-21 grade trial) left no failing end
point after the flow's sizing and Vt swaps (design review DR-26). The grade
keeps release 1.3's outline, and the 46% starting utilization is not applied
again. The grade's first synthesis starts the outline at 46.55%, against
45.86% for release 1.3 (design review DR-23).

Release 2.1, the grade's power and area recovery, changes the RTL by
register clock gating alone, and its RTL is frozen at commit 6dec690. The
address generator gates 477 more registers behind twelve gates, the read
scheduler 19 and the read master 32 behind one gate each, and each macro's
write clock opens only for the tile rows that reach its columns (section
3). Every register and every macro word holds release 2.0's value in every
cycle, so samples, tags, read requests and cycles per block are release
2.0's, and the reference model is unchanged. The registers behind the new
gates, and the rules for their enables, are given in section 5.1.

Release 2.2 keeps release 2.1's RTL, frozen at 6dec690, and its function,
outline, pins, M9 straps, abstract LEF and pin list. Its layout is rebuilt
from placement with 68 groups of spare cells, 1,088 cells in all, and with
the ECO reserve of section 8.7.

Release 2.3 changes the RTL in one rule, the choice of phase 8's row with
hpel_if set. The address generator codes the alternative half-sample set
only for a direction whose ratio is exactly 16,384, and every other ratio up
to 20,480 takes the regular row, as ITU-T H.266 clause 8.5.6.3.2 applies
hpelIfIdx (interface description, section 6.3). The change answers a failing
test, in which beat 0 of command 70 of case ratios was 0xF3FB where 0x07F6
was expected. The RTL is frozen for release 2.3 at commit 5722c60. Its
layout, layout T2, is rebuilt from synthesis with the same flow, except that
the eco and recovery stages hold scan_en 13 ps earlier (section 5.3). The
outline, pins, M9 straps, abstract LEF and pin list are release 2.2's.
Samples differ from release 2.2's only where hpel_if is set and phase 8
falls in a direction whose ratio is at most 20,480 and not 16,384.
Registers, ports and cycles per block are unchanged.


2. Data flow
============

A command is accepted by the command interface, which copies the referenced
configuration into one of six command contexts. The command carries the origin
of its prediction block in units of four samples and the offset of the 8x8
block inside it in units of eight, so that the 8x8 blocks of a scaled
prediction block get the standard's phases. The address generator scales the
origin and adds the offset times the ratio's step, which gives the reference
positions of the block's eight columns and eight rows. It clips the 8-tap
footprint to the picture and turns it into a set of 8x4 tiles, at most
four across and seven high. It first reads the tiles' header bytes and then
the tiles themselves through the read master. The tile decoder writes two
decoded tile rows per cycle into one of four footprint slots of the window
buffer. When a slot is complete, the read scheduler reads its rows in order,
the alignment network cuts one 8-sample tap window for each filter lane, and
the horizontal filter produces one row of eight intermediate samples per
ceil(8 / FILTER_LANES) cycles. The vertical buffer keeps the rows that the
vertical filter still needs, and the vertical filter and the output stage send
one beat of four samples per cycle.

The units are listed below with their functions.

==============  ==============================================================
Unit            Function
==============  ==============================================================
rfu_cfg_regs    AXI4-Lite slave, configuration and status registers (clk_cfg)
rfu_cmd_if      Command acceptance and six command contexts
rfu_addr_gen    Positions, footprint, header store, header and tile requests
rfu_axi_rd      AR issue, 4 KB split, return buffer, routing of beats
rfu_tile_dec    Tile decoding, two tile rows per cycle
rfu_win_buf     Ten macros in two banks, write masks, read register, slot states
rfu_rd_sched    Row order, lane positions and phases, sideband delay line
rfu_align       Tap windows with edge replication
rfu_coef        Coefficient tables of the standard
rfu_hfilt       Horizontal 8-tap filter, shift 2
rfu_vbuf        Rows waiting for the vertical filter
rfu_vfilt       Vertical 8-tap filter, shift 6, output offset
rfu_out         Beat packing, pred_last, pred_tag and the output register
rfu_sram_64x64  Macro wrapper with gated read and write clocks
rfu_clk_gate    Clock gate wrapper
==============  ==============================================================

The header store of rfu_addr_gen holds the header bytes of footprints whose
tiles wait to be requested, in sixteen rows of four tiles with a three-bit code
for each tile. The code is written from the header beat and read when the tile
is dispatched. The codes are given below.

==========================  ============  ==============================
Header byte h, response     Code          Tile
==========================  ============  ==============================
1 to 3, OKAY                {1, h[1:0]}   read, h units
4 to 255, OKAY              3'b100        malformed, filled with 512
0, OKAY                     3'b000        empty, filled with 512
any, error response         3'b011        filled with 512
==========================  ============  ==============================

A tile is read only when bit 2 is set and bits 1 to 0 are not 0. With bit 2
clear, bit 0 set marks an error response and bit 0 clear an empty tile.
3'b001 and 3'b010 are not used. The dispatched tile's case is held in
item_fill, item_resp_err and item_empty, from which the events of section
5.1 are raised.

3. Window buffer
================

The ten macros form an even-row bank and an odd-row bank of five macros each.
A bank word is 320 bits wide, which holds one row of 32 samples, four tiles
across. Each bank holds 16 words of each of four footprint slots, so a slot has
32 rows. The largest footprint, at a ratio of 2 in both directions, is 23 x 23
samples. It spans at most four tiles across and seven tile rows (28 rows) at any
alignment, so it fits one slot.

The tile decoder writes one 80-bit tile row into each bank in the same cycle,
at the same word, with a write mask that selects the tile's column. Each
macro's write data is therefore a fixed wiring of the decoder's 160-bit write
data. A tile column reaches one or two of a bank's five macros, and only
those are enabled, since a write with no mask bit set changes no word. The
other macros' write clocks stay off, which took the macros' workload power
from 30.72 to 17.22 mW in release 2.1 (sign-off power of layout M). A read takes one 320-bit row from
one bank.

A slot is taken when the footprint's first tile is requested, so that header
round trips do not hold a slot. It becomes ready once its last tile row has
been written, and it is free again once the horizontal pass has issued the
read of its last row. Writes and reads never meet in one slot, because a slot
is read only once it is complete.

4. Window read pipeline
=======================

The window read path has three stages, counted from the read address register
in the read scheduler. The macro takes the address at the first edge, the bank
is selected in front of the read register at the second, and the alignment
network fills the registered tap windows at the third. The position and phase
sideband follows a delay line of the same depth, and the vertical filter's row
schedule counts on that depth, so no stage can be added to this path. Each row
is held for ceil(8 / FILTER_LANES) cycles, two at four lanes, and the column
group travels in the sideband.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The block has the two clocks below. clk_cfg is divided from clk_core at the
source and is phase aligned with it, so crossings between them are timed as
synchronous paths and no clock group or false path separates them. The
periods are those of the 1.2 GHz grade.

=========  ========  ========  ==============================================
Clock      func      shift     Registers
=========  ========  ========  ==============================================
clk_core   833 ps    10 ns     datapath, read master, command and output ports
clk_cfg    1,666 ps  10 ns     AXI4-Lite slave and configuration registers
=========  ========  ========  ==============================================

Registers that load under an enable are clocked through an rfu_clk_gate,
whose test enable is scan_en so that shift clocks every chain. Because the
resets are synchronous, a gate in front of registers with a reset value has
its domain's reset ORed into its enable, or a reset would never reach them
behind a closed gate. A gate in front of registers without a reset value has
no reset term, since a mutant that drops one could change no port (design
review DR-31). An enable is a register or a short path from registers,
because it is timed against the gate's clock, which arrives ahead of the
registers' own. The macros' read and write clocks are gated by their enables
inside rfu_sram_64x64, because the macro model charges 1.345 pJ for every
clock edge, and each macro's write enable is open only for the tile rows
that reach its columns (section 3).

Events of the clk_core domain that set a STATUS flag are held over two
clk_core cycles, so that exactly one clk_cfg edge takes them whichever phase
they start on. Each event is a one-cycle pulse from a register of its unit.
The event stretch of rfu_cfg_regs, on clk_core, ORs it with event_delayed,
its copy one cycle late, into event_held, and the status bit takes event_held
at a clk_cfg edge. Each crossing is a synchronous path between the
phase-aligned clocks, timed with the inter-clock uncertainty below, and has
no synchronizer. The crossings are listed below.

==============  =============================  ========================  ====================
Flag            Event register, clk_core       Stretch register          Status bit, clk_cfg
==============  =============================  ========================  ====================
HDR_BAD         u_addr_gen.evt_hdr_bad         u_cfg_regs.event_held[0]  u_cfg_regs.status[2]
HDR_RESP_ERR    u_addr_gen.evt_hdr_resp_err    u_cfg_regs.event_held[1]  u_cfg_regs.status[3]
TILE_RESP_ERR   u_tile_dec.evt_tile_resp_err   u_cfg_regs.event_held[2]  u_cfg_regs.status[4]
WIDTH_OVERFLOW  u_tile_dec.evt_width_overflow  u_cfg_regs.event_held[3]  u_cfg_regs.status[5]
HDR_EMPTY       u_addr_gen.evt_hdr_empty       u_cfg_regs.event_held[4]  u_cfg_regs.status[6]
==============  =============================  ========================  ====================

No clk_cfg strobe crosses to clk_core. CTRL.ENABLE and the configuration
registers are levels, read by the command interface at the acceptance edge.

The two trees are not balanced to equal mean arrivals. The mean arrival of
clk_cfg at its registers is aimed 24 ps after that of clk_core at the slow
corner, which is one root delay buffer (a BUFx4). Most crossing paths run from
the configuration registers into the command contexts, which copy them at the
accepting edge over short paths. The later clk_cfg edge gives those paths 24
ps of hold and takes 24 ps of their setup, which short paths can spare. The
only paths from clk_core to clk_cfg, the five status events of the table
above, lose 24 ps of hold, and they have slack for it. The crossings took 956
hold cells on layout F (run 2026-12-21 grade trial), and with the offset and
the macro clock of section 5.1.5 they took 177 on layout H, release 2.0's
layout (run 2026-12-21 layouts G and H). From release 2.1 on, the hold
repair leaves the crossings to the eco stage, once clk_cfg's root delays are
set on extracted wires, which pads them with 2.0 ps more hold uncertainty
for the clock pin transition range of section 5.1.1 (design review DR-30).
The tree stage's setup repair still pads some of them (runs/
release_2_1.rst, section 2.2). The offset lies inside the block's trees. The skew allowance
between the two pins below and the inter-clock uncertainties that carry it are
unchanged.

The two clocks enter on separate pins, and the parent cannot deliver them
with zero skew. The allowance for the skew between the clk_core and clk_cfg
pins is derived below from a divide-by-two register at the clock source and
two matched top-level branches to the block's west edge, at the SS corner
with the 5% early and late derates of the sign-off.

==============================================  =========  ==================================
Source of skew                                  Allowance  Basis
==============================================  =========  ==================================
Divider register against the replica cell       5 ps       clock-to-output of about 45 ps
on the clk_core side                                       on each side, derated 5% apart
Balance of the two branches                     5 ps       the parent's tree target for two
                                                           sinks
Derates on the unshared branches                10 ps      about 100 ps of buffered wire on
                                                           each side, derated 5% apart
Pin-to-pin skew allowance                       20 ps      sum
==============================================  =========  ==================================

The allowance holds in both directions and at both corners, because either
branch can arrive first. It is added to the clock uncertainty of every path
between the two clocks, in both directions, as an inter-clock uncertainty of
48 ps for setup and 28 ps for hold (the 28 ps and 8 ps of the requirements
plus 20 ps). The constraints of both modes and the flow's carry it, so the
block closes with it. The parent must hold the two pins within 20 ps of each
other, as the integration notes state.

5.1.1 Clock pin transition
~~~~~~~~~~~~~~~~~~~~~~~~~~

The parent's trees drive clk_core and clk_cfg with edges of their own, and
the two need not be equal. A slower edge at a pin delays the root buffer of
that clock's tree, and with it every register of the clock, so the
transitions at the two pins move the crossings as the skew above does. The
block is timed at both ends of the range derived here, with both pins at one
end and with the pins at opposite ends.

The low end is the fastest edge that a cell of the kit can deliver into a
pin. The kit has no dedicated clock buffers, so its largest buffers were
tried, each with a 5 ps edge at its input (the first index of the kit's
tables), driving the pin's net of the final layout with the sign-off's
extracted parasitics. On layout M, release 2.1's, the net of clk_core holds
1.37 fF of wire and the BUFx16f root buffer of the block's tree, and the net
of clk_cfg holds 0.22 fF of wire and a BUFx4. The rising transitions at the
pins are given below.

============  ======  ============  ===========  ============  ==========  ===========
Pin           Corner  Net load      BUFx16f LVT  BUFx16f SLVT  BUFx24 LVT  BUFx24 SLVT
============  ======  ============  ===========  ============  ==========  ===========
clk_core      SS      2.99-3.62 fF  9.9 ps       9.4 ps        12.0 ps     11.9 ps
clk_cfg       SS      0.60-0.75 fF  7.7 ps       7.5 ps        10.2 ps     10.3 ps
clk_core      FF      3.44-4.08 fF  5.8 ps       6.2 ps        7.3 ps      8.5 ps
clk_cfg       FF      0.69-0.83 fF  4.5 ps       5.0 ps        6.1 ps      7.4 ps
============  ======  ============  ===========  ============  ==========  ===========

The falling transitions are at most 0.1 ps faster and up to 2.5 ps slower.
The low end is the fastest edge of either pin at each corner, rounded down
to 0.1 ps, and is used for both pins.

The high end is the sign-off's clock pin slew limit for ASAP7, 60 ps at the
typical corner. The parent's tree is built and signed off to the same
limit, and the integration notes require it at the block's two pins. The
block's own tree sets no bound at the pins, because the root buffer of each
tree regenerates the edge. The limit is carried to SS and FF through one stage of a tree, a buffer whose
input edge is as slow as its output edge, loaded so that it gives exactly
60 ps at typical. Two stages were tried, as given below.

============  ==================  ========  ========
Stage         Load at 60 ps, TT   SS        FF
============  ==================  ========  ========
BUFx4 LVT     28.6 fF             91.5 ps   43.6 ps
BUFx12f LVT   77.1 fF             87.6 ps   45.9 ps
============  ==================  ========  ========

The high end is the slower of the two at each corner, rounded up to a whole
ps. The range at each pin is then as given below.

========  ========  ========
Corner    Low end   High end
========  ========  ========
SS        7.4 ps    92 ps
FF        4.4 ps    46 ps
========  ========  ========

All figures of this section come from ``make clock-pin-range`` on the final
layout of run 2026-12-21 layout M and the parasitics that its sign-off
extracted, in the sign-off timer with the kit's Liberty. The range came out
as it did on layout D, release 1.0's, where it was first derived, because
the lowest edge is clk_cfg's, whose net is the same short wire into one
BUFx4, and it came out the same again on layout T2, release 2.3's (run
2026-12-22 release 2.3). Setup at SS and hold at SS and FF at the ends of
the range are timed by ``make clock-pin-timing``, which make signoff runs,
and are given for layout T2 in the record of run 2026-12-22 release 2.3,
where no end point fails. The typical corner is not timed there.

5.1.2 Hold margin
~~~~~~~~~~~~~~~~~

Hold is signed off with a margin beyond the 8 ps uncertainty of the
requirements, for two effects that the block's own sign-off does not see. A
parent's flat timing reads hold inside a block worse than the block alone,
by 4 to 6 ps on ASAP7 blocks of this size (the sign-off command's notes
"closing: tool traps between a stock flow and sign-off", section "asap7, at
20,000 cells and more"). The register file macros are timed with a model
that has a typical view only, with one hold time of 50 ps for every clock
and data slew at every corner, and one clock-to-output delay of 218 ps.

The corners are scaled by the kit's gate delay, the mean of the first four
table points of INVx2, BUFx4 and BUFx12f (LVT). FF is 0.76 to 0.79 of
typical and SS 1.33 to 1.36, and the widest of the three (INVx2, 0.76 and
1.36) is used. The margins are derived below, in ps at each corner.

======================================  ====  ====  ====  ==========================================
Part                                    FF    TT    SS    Basis
======================================  ====  ====  ====  ==========================================
Parent's flat timing                    6     8     11    upper end of 4 to 6 ps, taken at FF and
                                                          scaled by gate delay (1.31 and 1.79)
Macro hold time, corner                 0     0     18    50 ps at typical is about 38 ps at FF,
                                                          which needs nothing, and 68 ps at SS
Macro hold time, slew and variation     5     5     7     10% of the hold time at the corner, the
                                                          allowance that the sign-off gives a
                                                          typical-only view
Paths into the macros' input pins       11    13    36    sum of the three
Other paths                             6     8     11    parent's flat timing alone
======================================  ====  ====  ====  ==========================================

Paths from the macros' outputs start on the model's clock-to-output. At FF
the array would give about 0.76 x 218 = 166 ps, where the 10% early derate
gives 196 ps. The macros' early derate is therefore 0.68 (0.76 x 0.90) at
every corner, which is pessimistic at TT and SS.

The constraints of both modes hold the FF figures at every corner: a hold
uncertainty of 14 ps on each clock, 34 ps between the two clocks (with the
20 ps allowance of section 5.1), 19 ps at the macros' rclk and wclk pins
(where setup keeps its 28 ps), and the early derate of 0.68. The sign-off's hold slack is read against
these. TT and SS need more, by the amounts below, and ``make
check-hold-margin``, which make signoff runs, reads them from the
sign-off's own hold slack of every end point in both modes.

====================  ====  ====
Class                 TT    SS
====================  ====  ====
Macro input pins      2     25
Other end points      2     5
====================  ====  ====

5.1.3 Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port's budget is the part of its clock period that the parent takes outside
the block, given to the constraints as the maximum input or output delay. The
minimum is 0 at every port. Because the decoder moves to the faster grade as a
whole, the abutting ports (cmd\_, pred\_, the resets, scan and every other
functional port) keep their share of the period, 380 x 833 / 943 = 335.7 ps,
taken as 336 ps. The AXI4-Lite slave keeps its share of clk_cfg, 850 x 1,666 /
1,886 = 750.8 ps, taken as 751 ps. The fabric port (m_axi\_) had 90 ps more
than an abutting port, for the route across the decoder, whose delay does not
scale with the clock. It keeps those 90 ps over the abutting ports, 336 + 90 =
426 ps. A plain scaling, 470 x 833 / 943 = 415 ps, would leave the parent
about 11 ps short on every m_axi\_ path in flat timing (design review DR-21).

The budgets at both grades are given below.

========================================  =========  =========  ========  ==========================
Ports                                     Clock      1.06 GHz   1.2 GHz   Rule
========================================  =========  =========  ========  ==========================
m_axi\_                                   clk_core   470 ps     426 ps    abutting budget + 90 ps
cmd\_, pred\_                             clk_core   380 ps     336 ps    share of the period
rst_core_n, scan_en, scan chains 0 to 6   clk_core   380 ps     336 ps    share of the period
rst_cfg_n, scan chain 7                   clk_cfg    380 ps     336 ps    as the abutting ports
s_axil\_                                  clk_cfg    850 ps     751 ps    share of the period
Every port, shift mode                    both       4 ns       4 ns      unchanged
========================================  =========  =========  ========  ==========================

5.1.4 Clock tree aims
~~~~~~~~~~~~~~~~~~~~~

The aims of both trees at 833 ps are derived from the grade's first layout
and the sign-off's clock rules. The port budgets count from the mean clock
arrival at the registers, so the insertion delay costs the ports nothing,
and the parent sees it inside the Liberty arcs. It costs the block through
the 5% derates, which charge about a tenth of every unshared clock path to
setup and hold. Eight levels of LVT buffers reach the flops in about 240 ps
at SS, of which the last two or three levels, about 100 ps, are unshared
between neighbouring branches, so the derates cost up to 10 ps there. A
deeper tree would spend more of the 833 ps period on derates than the
+16.5 ps that the flop paths had after placement with ideal clocks (run
2026-12-21 grade trial).

The skew aim follows from the same margin. The tree builder holds the skew
of each tree to 20 ps, 2.4% of the period, which the filters' paths can
absorb, and the flops of clk_core are aimed to lie within that 20 ps at SS,
the figure of release 1.3's tree (17.0 ps) with a few ps for the larger
tree. Registers on port paths must lie within 5% of the period of the mean
arrival at every corner (41.7 ps), which the sign-off checks. Since the port
budgets count from the mean, every ps of that skew is taken from a port's
setup or hold, and the aim is 12 ps, 1.4% of the period, which the port
paths' +5 ps of setup and the hold repair's margin absorb. The insertion
delay is aimed at about 265 ps at SS, eight levels of LVT buffers and the
register gates, which keeps the derates' cost on the unshared levels near
10 ps. The macros clock as section 5.1.5 sets them, and clk_cfg 24 ps after
clk_core (section 5.1). The tree is built for the registers alone, with the
macro clock gates off it, under a skew bound of 10 ps: with 20 ps the
window buffer's read register, behind one gate in the macro band's
channels, arrived late and the spread missed its aim (runs/
spare_layout.rst). The aims and the arrivals of layout T2, release 2.3's
(run 2026-12-22 release 2.3), with those of layouts S4 and M beside them,
are given below (the sign-off's clock figures and
scripts/clock_branches.tcl on its extraction).

=====================================  ============  ============  ============  ============
Quantity                               Aim           Layout T2     Layout S4     Layout M
=====================================  ============  ============  ============  ============
clk_core mean arrival at flops, SS     about 265 ps  244.3 ps      244.2 ps      266.4 ps
clk_core flop spread, SS               20 ps         11.9 ps       18.2 ps       33.1 ps
Skew of each tree, builder             10 ps         7.5, 4.6 ps   within 10 ps  within 20 ps
Port register skew, sign-off           12 ps         7.7 ps        9.1 ps        17.7 ps
clk_cfg after clk_core, SS             24 ps         18.8 ps       36.9 ps       19.2 ps
=====================================  ============  ============  ============  ============

Layout T2 meets the spread and port skew aims and misses the clk_cfg
offset by 5.2 ps. The eco stage changes clk_cfg's root delays only where
the lag is off its aim by more than half a delay buffer's step (13.3 ps).
The mean arrival at the flops lies about 21 ps under the insertion delay
aimed at. The crossings keep +4.9 ps of hold at FF at the worse end of the
clock pin range.

5.1.5 Macro clock
~~~~~~~~~~~~~~~~~

The macros' input pins are driven over short paths from registers on the
clk_core tree. Each such path must deliver its data after the macro's clock
edge by the model's hold time of 50 ps, which its typical-only view gives at
every corner, plus the 19 ps of hold uncertainty at the macros' clock pins
(section 5.1.2). With the macro clocks balanced against the registers that
write them, a register's clock-to-output and a short wire fall short of that,
and every such bit needs hold cells. The macros must therefore clock ahead of
those registers, and the part of the clock path that the two do not share
costs the 5% derates on both sides.

The tree is built for the registers alone, with the macro clock gates (the
rclk and wclk gates inside rfu_sram_64x64) taken off it, so that it is
balanced on its own sinks. Each gate then joins the tree through a chain of
BUFx2 buffers that starts on the lowest net of the tree that every register
driving its port shares, above any register clock gate, so that the macro
and its writers share the path above that net (design review DR-29). The
chain's first buffer stands beside the driver of that net, so that the net
takes one input pin and no long wire, and the chain runs towards the gate.

The chain sets the macro's arrival, and is kept as short as the margins
allow. It grows one buffer at a time, on the placement's estimated wires
with both corners loaded, only while the macro's input pins miss their
setup aim at SS, the margin of 25 ps of section 5.1.6 with 10 ps for the
estimate, and only while the input pins keep 6 ps of hold slack at FF over
the constraints (the repair's margin up to global routing, section 5.1.2)
and the read data keeps its setup margin of 57 ps at SS with 10 ps for the
estimate. A single buffer that still clocks the macro too late for the hold
of its input pins moves up the tree a net at a time, while the input pins
keep their setup aim. The derates on the unshared length are counted
because the slacks are the timer's own. On layout T2 (run 2026-12-22
release 2.3) every chain is one buffer long, 20 buffers against release
2.1's 97, whose chains grew for as long as hold allowed.

5.1.6 Macro setup margin
~~~~~~~~~~~~~~~~~~~~~~~~

The macros' typical-only view also times setup at SS as at typical. Its
setup time of 50 ps scales with the corner as the hold time does (section
5.1.2), and its clock-to-output of 218 ps is derated late by 1.10 in the
constraints, as the sign-off requires for a view with a typical corner
only. The figures below, in ps at SS, give the slack that each class of path
needs beyond the sign-off's own, on top of the 28 ps of setup uncertainty.

====================================  ======  ======  =========================================
Part                                  Model   SS      Basis
====================================  ======  ======  =========================================
Setup time                            50      68      50 x 1.36, the widest gate delay ratio
Setup time, slew and variation        0       7       10% of the setup time at the corner
Paths into the macros' input pins     50      75      margin 25 ps
Clock-to-output                       240     296     218 x 1.10 in the model, 218 x 1.36 at SS
Paths from the macros' outputs        240     296     margin 57 ps (56.7, rounded up)
====================================  ======  ======  =========================================

The sign-off reports the worst path of each end point alone. The end points
that a macro's read data reaches in one cycle (the 320 read data registers
of the window buffer) are therefore listed from the netlist, and each is
held to the 57 ps by its worst slack, which bounds the slack of its paths
from the macros. ``make check-setup-margin``, which make signoff runs, reads
both margins from the sign-off's setup slack of every end point at SS, in
both modes. The check fails on a copy of a sign-off run in which one read
data register's slack is set to 30 ps (``make checks-faulty``).

On release 2.0's layout H (make signoff on a clean clone of tag v2.0, run
2026-12-21 recovery baseline) the paths into the macro pins kept +104.3 ps
(wmask_in[0] of g_slice[2].u_sram_odd) and the read data +217.6 ps, and on
layout T2 (run 2026-12-22 release 2.3) they keep +54.0 ps and +175.3 ps, so
no release so far has had a shortfall. The recovery of release 2.1 times the
macros with both margins in its constraints, 53 ps of setup uncertainty at
their clock pins and a late derate of 1.362 on their clock-to-output, so
that it stops before either is spent.

5.2 Resets
----------

rst_core_n and rst_cfg_n are synchronous and active low. A reset of one domain
leaves the other running. Their outcomes are given in the interface
description, section 9.

5.3 Modes
---------

The block has a functional mode (func) and a scan shift mode (shift, both
clocks at 100 MHz). The functional mode holds scan_en at 0 by case analysis.
The shift mode times scan_en as an input with the 4 ns port budget, so its
buffer tree into every scan enable and clock gate test enable has setup and
hold checks, and the chains are timed with scan_en at 1 among its paths. On
layout T2 scan_en's own paths reach 14,975 end points and keep +5,513.5 ps
of setup at SS and +14.6 ps of hold at FF (run 2026-12-22 release 2.3).

The flow's constraints leave scan_en free at the functional clock, so that
shift paths through gated branches get hold repair. Its minimum input delay
counts from the register nearest clk_core's mean arrival. In the shift mode
at FF the ends of the clock pin transition range (section 5.1.1) move that
register and clk_cfg's registers up to 12.2 ps apart, so the eco and
recovery stages set that delay 13 ps earlier (scan_en_pin_range in the
flow's settings), and their hold repair covers the range.

6. Throughput
=============

The sustained figures are measured by the testbench on streams of compressed
tiles of one or two units, with a memory model that returns the first beat 48
cycles after the request and one beat per cycle after that, cmd_valid and
pred_ready held high. The table gives the budget of each stage per block at
four lanes.

==============  ==============  =============  ===============  ===================  ======
Case            Tiles           Read beats     Decode cycles    Horizontal cycles    Target
==============  ==============  =============  ===============  ===================  ======
unscaled        12 (worst 15)   23             24 (worst 30)    30 (15 rows)         36
2:1 both ways   23 (worst 28)   42             46 (worst 56)    46 (23 rows)         64
==============  ==============  =============  ===============  ===================  ======

An unscaled block needs 15 reference rows (8 + 7), and a block at 2:1 needs
23 (2 x 7 + 8 + 1). At four lanes each row takes two cycles in the horizontal
pass, so that pass bounds the unscaled case at 30 cycles. Header reads run at
least one command ahead of tile reads, and the header store holds the bytes of
two commands, so the header round trip is hidden.

A block sent alone spends two read round trips, decode and both passes between
its acceptance and its last beat. The table gives those cycles, with the first
beat at 48 cycles, for the blocks of four streams, each block sent alone (run
2026-12-22 streams). Two lanes are measured in the lanes testbench.

==================================  ======  ===========  ===========
Blocks sent alone                   Ratio   4 lanes      2 lanes
==================================  ======  ===========  ===========
Workload cases                      1:1     183 to 215   215 to 247
Workload cases                      2:1     196 to 254   242 to 300
Largest footprint, two-unit tiles   1:1     212 to 215   244 to 247
Largest footprint, two-unit tiles   2:1     254 to 261   300 to 307
==================================  ======  ===========  ===========

In a sustained stream each block also waits for the blocks ahead of it. In the
workload cases, away from the fill and the drain, a block takes 405 to 436
cycles from acceptance to its last beat unscaled and 585 to 688 at 2:1, and up
to 14 blocks are in flight. That is more than the six command contexts,
because a context is freed once the address generator has taken its command
(interface description, section 4.2).

The figures of 32 and 49 cycles per block are those of the workload cases
(workload_1to1 and workload_2to1). Each holds 48 blocks at random 8-aligned
positions with motion vectors within 12 samples, on a reference of 192 x 128
samples unscaled and of 384 x 256 at 2:1, and needs on average 11.2 tiles and
23.2 read beats a block unscaled and 20.5 tiles and 40.1 read beats at 2:1.

The 48 cycles are those of a memory at 943 ps. At the grade's 833 ps the
same memory returns its first beat after 55 cycles. The workload run with
that latency gives 33 cycles per block unscaled and 50 at 2:1 (``make
bench-latency``, run 2026-12-21 release 2.0).

The testbench rounds its figure up. The table gives the unrounded quotient
for the workload cases and for other streams at both latencies (run
2026-12-22 streams). The other positions are those of the case generator at
six other seeds on the workload cases' pictures. The largest footprints are
3 x 5 tiles unscaled and 4 x 7 at 2:1, at random positions on the workload
cases' pictures (one- and two-unit tiles) or on pictures of two-unit tiles
only, in three streams of each kind.

==================================  ======  ==============  ==============
Stream                              Ratio   48 cycles       55 cycles
==================================  ======  ==============  ==============
Workload cases                      1:1     31.1            32.4
Workload cases                      2:1     48.4            49.7
Other positions                     1:1     30.6 to 31.2    31.8 to 32.7
Other positions                     2:1     47.1 to 50.5    48.5 to 51.6
Largest footprints                  1:1     35.0 to 35.3    36.4 to 36.5
Largest footprints                  2:1     63.5 to 63.6    64.5 to 64.6
Largest, two-unit tiles only        1:1     35.3 to 35.7    37.1 to 37.2
Largest, two-unit tiles only        2:1     63.8 to 64.0    64.8 to 65.0
==================================  ======  ==============  ==============

At 2:1 a block needs on average 37.2 to 44.6 read beats in the streams at
other positions, about 55 in those of the largest footprints and about 64
with two-unit tiles only. The targets of 36 and 64 cycles per block hold for
the workload's mix of footprints and tiles at both latencies, so the grade
hides the longer latency in cycles for that mix without a change of the
design. Streams of the largest footprints can exceed the 2:1 target at
either latency, because with two-unit tiles a block needs up to about 65
read beats. Their figures above are those of the measured streams at
4-aligned positions, whose header rows cross a 16-byte boundary less often
than at other positions or header bases, so they are not bounds.

7. Size
=======

The first synthesis of the full RTL (make synth, 2026-12-19) gives 58,422
cells and 14,511 registers at FILTER_LANES = 4. FILTER_LANES sets the number
of horizontal and vertical filter lanes, so it is the main sizing knob. Each
setting from 2 to 6 was synthesized with the same script, and its throughput
was measured with the workload run of the lanes testbench. The table gives
the results. Area includes the ten macros (2,340.8 um2).

==============  ===========  ===========  ==========  ======================  ======================
FILTER_LANES    Cells        Registers    Area um2    Cycles/block, 1:1       Cycles/block, 2:1
==============  ===========  ===========  ==========  ======================  ======================
2               45,667       13,493       9,882.8     60                      88
3               52,284       14,053       10,776.1    45                      66
4               58,422       14,511       11,552.1    32                      49
5               64,578       15,071       12,373.3    32                      49
6               71,000       15,631       13,202.8    32                      49
==============  ===========  ===========  ==========  ======================  ======================

These figures are from the RTL frozen at 239fa03. The command word of DR-18
brought FILTER_LANES = 4 to 59,438 cells and 14,535 registers at synthesis
(make synth, 2026-12-20), at the same throughput.

The grade's synthesis at 833 ps gives 60,768 cells and 14,540 registers
(sign-off of run 2026-12-21 release 2.0), against 58,245 cells for release
1.3's RTL at 943 ps, and its routed layout holds 67,011 cells. Release 2.1's
gated RTL synthesizes to 61,611 cells with the same registers, and layout M
holds 68,061 cells (sign-off of run 2026-12-21 release 2.1). Release 2.2's
layout S4 holds 69,045 cells, of which 1,088 are spares (sign-off of run
2026-12-21 release 2.2). Release 2.3's RTL synthesizes to 61,086 cells, and
layout T2 holds 68,507 cells, of which 1,088 are spares (sign-off of run
2026-12-22 release 2.3).

FILTER_LANES = 4 is the smallest setting that meets both throughput targets
(36 and 64 cycles per block), so it is the one used. Two and three lanes
come nearer the 50,000 placed cells of the requirements but miss the
throughput. At four lanes the block is above that figure: 61,747 cells and
3,980 taps after detailed placement in the trial run. The units that exceed
the plan's estimate are the configuration registers (ASAP7 scan flip-flops
have an inverted output only, so about 2,600 inverters follow the register
outputs), the address generator (five queued command records of 228 bits and
the header store) and the read scheduler (job double buffering and the
sideband delay line).

The table below gives the cells of each unit after detailed placement in the
rebuild of 2026-12-20 with the command word of DR-18 (62,881 cells and 3,980
taps), with logic counted in the unit of the registers that it feeds, against
the plan.

==============  ==========  ==========
Unit            Placed      Plan
==============  ==========  ==========
rfu_vfilt       9,886       8,000
rfu_hfilt       8,887       6,000
rfu_align       8,482       8,000
rfu_addr_gen    8,017       4,000
rfu_tile_dec    6,748       7,000
rfu_cfg_regs    5,746       4,000
rfu_vbuf        3,828       3,000
rfu_cmd_if      3,220       3,000
rfu_axi_rd      2,759       3,000
rfu_rd_sched    2,469       1,500
rfu_win_buf     1,367       2,500
rfu_out         575         500
top             897
==============  ==========  ==========

The rfu_coef instances are counted within the filters.

8. Floorplan
============

8.1 Outline
-----------

The outline is a 3:2 rectangle with the long side north, sized for 46%
utilization at the floorplan. The core holds the synthesized cells at the
size of their scan flip-flops and the macros.

==========================================  ==================
Quantity                                    Value
==========================================  ==================
Standard cells after synthesis              9,258.8 um2
Scan flip-flops swapped in                  14,511
Cells with scan flip-flops                  10,316.7 um2
Macros, 10 x 8.36 x 28 um                   2,340.8 um2
Core aimed at, (10,316.7 + 2,340.8) / 0.46  27,516.3 um2
Core, 500 rows of 0.27 um                   204.66 x 135.00 um
Die                                         208.98 x 139.32 um
Starting utilization                        45.81%
==========================================  ==================

The die-to-core margin is 2.16 um on every side, which is 8 rows, 40 sites
and 45 M4 pitches, so rows, tracks and macro pins all fall on the kit's grids.

8.2 Macro band
--------------

The macros stand upright along the south edge, which has no pins, as five
facing pairs. In each pair the even macro is mirrored (MY) and the odd one is
upright (R0), so that the pin edges of both face a shared 12 um channel. The
pair of slice i holds bits 64i to 64i + 63 of both banks, and the slices run
0 to 4 from west to east. The band is 152.24 um wide (10 x 8.36 + 5 x 12 +
4 x 2.16) and centred, so its middle lies under the alignment network, and
26.2 um of rows remain on each side. A halo of 1.08 um surrounds each macro.
Keeping the macros off the north edge leaves its tracks to the pins, and keeps
the 160-bit write bus and the 320-bit read bus in the south half.

8.3 Pins
--------

The north edge carries 329 pins on M5, west to east in the order AXI4 read
address, AXI4 read data, command and samples, each bus with bits ascending,
at a mean pitch of 0.594 um. The west edge carries 127 pins on M4 (AXI4-Lite,
clocks, resets and scan), which stop 4 um above the macro band. South and east
have no pins.

8.4 Power grid
--------------

The grid has M1 and M2 rails, M5 straps that gather the rails, and a mesh of
M8 and M9 over the whole block, with the supply pins on M9. Signals use M2 to
M7 and never M8 or M9.

=========  ========  ==========  ==========  ==============================
Layer      Width um  Spacing um  Pitch um    Role
=========  ========  ==========  ==========  ==============================
M1, M2     0.018     rails       0.54        cell rows
M5         0.120     0.072       5.4         rails to M8
M5         0.504     0.096       4.18        macro pins to M8, over macros
M8         1.600     1.000       10.8        mesh
M9         1.600     1.000       21.6        mesh and supply pins
=========  ========  ==========  ==========  ==============================

The straps were sized at 1.06 GHz against the static drop limit of 3% per rail
with 2 mW assumed for each macro. The grade keeps the M9 straps, and its
sign-off adds 2.27 mW to each macro's workload power, the 2 mW scaled with
frequency (2 x 943 / 833). The drop is measured with the supply fed at
modelled flip-chip bumps, 16 um pads on every second M9 strap of each rail in
four rows 34.2 um apart, five feed points a pad. The stacks from M5 to M8 hold
six rows of cuts, so their M6 and M7 pads stay within the deck's width rules.

8.5 Clock and scan
------------------

Flip-flops and clock buffers are LVT, and SLVT is used only where repair needs
it, within 28% of the cells. The macros' clock gates split off the register
tree behind chains of buffers, at the lowest net that the registers driving
each macro port share (section 5.1.5). Scan has eight chains: the clk_core
registers, with 61 spare flip-flops, form chains 0 to 6 of 1,711 or 1,712
flip-flops, split by height, and the 2,621 clk_cfg registers, with 7 spare
flip-flops, form chain 7 of 2,628. Flip-flops are swapped for scan flip-flops
after the floorplan and stitched by location after global placement. Each
chain ends on a register with a synchronous reset that is not a
synchronizer's first stage, so that scan_out holds a known value once the
functional reset has been applied. Once the
clock tree is built, each chain is put in order again: its registers and its
ends stay, but registers on one leaf net of the tree follow each other, so
that few shift hops run between branches with different arrivals and need hold
padding. ASAP7's scan flip-flop has an inverted output only, so every stage of
a chain inverts.

8.6 Spare cells
---------------

Spare cells let a later fix of function be made by a metal-only ECO, with
every cell, filler and tap left where it is and only metal and via layers
changed. They stand in groups, each a set of the kit's LVT cells from which
a typical control fix can be built: a flag or count bit, a gate term, a
select, an inversion or a hold fix. The group is given below.

=======================  ================  ======  ============================================
Cell                     Kit cell          Count   Use
=======================  ================  ======  ============================================
Scan flip-flop           SDFHx1            1       flag or count bit, clocked and scanned
Inverter                 INVx1             2       inversion, buffer pair
NAND2                    NAND2xp5          2       gate term, or an inverter with one input high
NOR2                     NOR2xp33          2       gate term
AND-OR-invert            AOI22xp5          1       two-term select or gate
OR-AND-invert            OAI22xp5          1       two-term gate
Exclusive OR             XOR2xp5           1       compare, toggle
Two-input select         AO22x1            1       select, with an inverter for its complement
Buffer                   BUFx4             1       net of about 30 um
Hold delay               HB2xp67, HB4xp67  2       hold fix
Tie high, tie low        TIEHIx1, TIELOx1  2       the group's own input levels
=======================  ================  ======  ============================================

A group is 16 cells in one row, 5.27 um wide and 1.49 um2. The NAND2
inputs are tied to the group's tie-high cell and every other input to its
tie-low cell, so that every output sits at a known level. Outputs are left
open. The gates are dont_touch. The flip-flop's D is tied low, its scan
enable joins the scan enable net of the nearest register, and the tree builder clocks
it from a leaf of its own domain: clk_cfg for a group where most registers
within 10 um are clk_cfg's (the configuration registers on the west side),
clk_core elsewhere (design review DR-35). The scan stitching puts it on a
chain of that clock, so a used spare flop is clocked, balanced and scanned
like its neighbours.

The grid follows from the detour that a fix can afford. A spare gate 15 um
from the logic that it joins adds up to 30 um of wire there and back, about
6 fF and 1.2 kohm on M2 to M4, which with the spare's own delay at SS costs
15 to 25 ps. That is what the ECO reserve of section 8.7 holds on the paths
where fixes most often land. The groups therefore stand on an even grid of
about 20 um over the core, 10 columns of 20.47 um and 7 lines of 19.29 um,
so that every standard cell lies within 15 um of a group's nearest cell, at
most 12.3 um on the open rows. A grid point on a macro or its halo moves
to the nearest free span, into a channel of the macro band or onto the first
rows above it, and a point that then lands within half a pitch of a group
already placed is dropped. A channel still without a group gets one at its
centre, and any row site still out of reach gets a group of its own. The
groups are made after global placement, ahead of the scan stitching and the
tree, at free spans beside their grid points, fixed, and the detailed
placement moves the logic around them.

On layout T2, release 2.3's (run 2026-12-22 release 2.3), the grid gave 68
groups, 1,088 cells and 101.1 um2, 0.9% of the cell area, with 7 groups on
clk_cfg, and the farthest standard cell lies 12.2 um from a group. The spare
flip-flops lengthen chains 0 to 6 to 1,711 or 1,712 and chain 7 to 2,628
(design review DR-36). The spare list hand-off view gives each spare's
instance, cell, position, clock and tie nets. ``make check-spares`` holds
the final layout to the spare stage's record: every spare in place with its
cell, every input tied within its group, every output open, the flip-flop
clocked and on a chain, and every standard cell within reach.

8.7 ECO reserve
---------------

A metal-only fix can neither resize a cell, swap its threshold nor add one,
so the base keeps the slack that a spare's detour costs. The recovery
stage keeps at least 20 ps of setup at SS on every path that ends at a
control register, or the slack that such a path had before the stage where
that is less, and stops at 5 ps elsewhere, as before (design review DR-32).
The control registers are the registers where a fix of function most often
lands, given below by name.

==========================================  =============================
Control registers                           Names
==========================================  =============================
Configuration and status registers          u_cfg_regs.*
Read scheduling state                       u_rd_sched.*
Command link state, units' state machines   every register with a reset value
==========================================  =============================

Every register with a reset value holds control state: valid flags,
pointers, counts, credits and state registers. The command link's
context storage and the datapath registers have no reset value. Hold at FF
keeps the margins of section 5.1.2, and the groups' delay cells are the
reserve for a hold fix. Setup at SS by end class (control registers,
datapath registers, macro input pins) is reported before and after the
recovery in reports/recover_classes.rpt of the recovery stage.

9. Verification
===============

The reference model and its cases, the testbench and the project's own
checks are described in the model, testbench and scripts folders. The
testbench runs in Verilator under the sign-off command and in the four-state
simulator, twelve runs in about six seconds of simulation. Its workload run gives the
throughput figures of section 6.

The window read bus, whose routed length is held to 1.3 times its Steiner
estimate, is the set of 320 nets driven by the read register of rfu_win_buf
(rd_data) and read by rfu_align. The window read depth is counted from the
registers that drive the macros' read address and enable to the tap window
registers of rfu_align, with the macro's synchronous read counted as one
stage. It must be at most three.
