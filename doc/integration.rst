.. ============================================================================
.. integration.rst : notes for the decoder's top level
.. ============================================================================

==============================
Tukuche-RFU integration notes
==============================

1. Block
========

Tukuche-RFU is delivered as a hard block for the decoder's top level, one
instance for each inter-prediction pipe. It is flat on ASAP7, 208.98 x
139.32 um, with its pins on the north and west edges, and is timed at
1.2 GHz (833 ps) at SS (0.63 V, 100 C). It is delivered as release 2.3,
which is release 2.2's part with two faults mended. The alternative
half-sample filter row is taken only in a direction whose ratio is exactly
16,384, and scan_en is timed in the shift mode. The block keeps its 68
groups of spare cells for the decoder's metal-only ECOs (section 13), its
outline, pins and straps, and its abstract LEF and pin list. Release 1.3
remains the 1.06 GHz (943 ps) part, built from tag v1.3 with its own views.
Sections 10, 11, 12 and 14 give what the decoder changes between 1.3 and
2.0, 2.0 and 2.1, 2.1 and 2.2, and 2.2 and 2.3. The figures below are from
release 2.3, whose layout is run 2026-12-22 layout T2, signed off in run
2026-12-22 release 2.3 with the hold margin of section 3.4 and the macro
setup margins of the specification, section 5.1.6, with 68,507 placed
cells, 1,088 of them spares.

2. Views
========

2.1 Views and their sources
---------------------------

``make handoff``, which make signoff also runs, writes every view from the
final layout into build/flow/handoff/. Each timing view is written in a
session with only its corner loaded, from the functional constraints without
the input driving cell, so that the driver is not counted into the arcs from
inputs. The setup and hold tables of the inputs carry the 5% derates of the
constraints. The clock-to-output tables and the clock tree's delay do not,
so the parent must apply its own 5% derates to the block's arcs, as it does
to its own cells. With them, the outputs agree with flat timing within
the tolerance of section 2.2. The views are listed below with what each
rests on.

==================  ===============================  ==========================================
View                File                             Written from
==================  ===============================  ==========================================
GDS                 tukuche_rfu.gds                  final DEF merged with the cells' layouts
LEF abstract        tukuche_rfu.lef                  final database, layers obstructed, pins cut out
Liberty, SS         tukuche_rfu_SS.lib               final netlist and SPEF, SS libraries
Liberty, FF         tukuche_rfu_FF.lib               final netlist and SPEF, FF libraries
Netlist             tukuche_rfu.v                    final database
SPEF                tukuche_rfu.spef                 final layout, extracted as the sign-off does
SDC, func           tukuche_rfu_func.sdc             func constraints, every value resolved
SDC, shift          tukuche_rfu_shift.sdc            shift constraints, every value resolved
Pin list            tukuche_rfu_pins.txt             final database
Scan chain list     tukuche_rfu_scan_chains.txt      final netlist, against the stitching record
Spare list          tukuche_rfu_spares.txt           final database
==================  ===============================  ==========================================

The abstract LEF, both Liberty views, both SDC files, the pin list, the
scan chain list and the spare list are also committed in handoff/, each opening with a line
that names its generator. The sign-off configuration lists them, so a
sign-off run fails when a committed view differs from the one that make
handoff writes. The GDS, the netlist and the SPEF are built only.

The register file macro has no layout in the kit, so fakeregfile_64x64 stays
an empty cell in the GDS, and the parent must merge the macro's own layout
before its DRC and LVS. The macros also have typical timing views only, read
at both corners, so the arcs through them in both Liberty views are
estimates.

2.2 Abstract check
------------------

make handoff ends with a check that reads the views as a parent does. It
fails when the LEF's size, or a port's direction, layer or place, differs
from the final DEF, when the supply pins do not lie on M9 over the grid's
straps, when an obstruction on a pin's own layer comes within the clearance
of section 7.2 of the pin or of a supply strap, or when any part of M1 to M9
outside those cut-outs is left free. At SS and at
FF it times the final netlist with its SPEF flat under the resolved
functional constraints, and the Liberty model under the same constraints,
and fails when an input's setup or hold constraint, an output's
clock-to-output delay or an input pin's capacitance differs between the two
by more than the tolerance below. Both Liberty views must be read
without a warning by synthesis and by the timer. The layout tool also reads
them, and notes that the 26 constant outputs have no timing arc. That is
true of a tied output, so its messages are shown and not counted.

Both timing sessions read the resolved functional constraints without their
reference pins, which name registers inside the block, so port delays count
from the clock edge at the port in both. Every input, clocks included, gets
a 20 ps transition in place of the BUFx2 driving cell, because the parent
computes its own driver's delay into the pin capacitance, and that
capacitance is compared on its own. The tolerances are given in the table
below.

==========================  ==========  =================================================
Figure                      Tolerance   Reason
==========================  ==========  =================================================
Setup, hold, clock to       2 ps        1 ps for lookup between the model's index points,
output, per port and check              and about 1 ps where the model lumps a long input
                                        net into its pin
Input pin capacitance       0.001 fF    the model writes the port net's total capacitance
                                        to 0.0001 fF
==========================  ==========  =================================================

The 20 ps transition is an index point of the setup and hold tables. The
clock-to-output tables are read between index points of clock transition
and load, where the kit's drivers are linear to well under 1 ps. The second
term of the timing tolerance is an estimate, not a bound. A difference
between the timer that writes the model and the sign-off timer is not
covered by the tolerance, so it is reported.

The layout tool's timer shortens the early delay of a gate whose inputs are
driven by one net, as if they switched together, and the sign-off timer
does not. The models are therefore written with that timer set to time such
inputs one by one, so that they follow the sign-off timer. On layout T2 the
check passes (make handoff of release 2.3). Every port figure lies within
1.10 ps of flat timing (setup of s_axil_araddr[5] at SS), the input
capacitances agree exactly, and the LEF and the Liberty reads pass. The
release 1.0 models, written without that setting, were up to 18.3 ps
pessimistic in hold on twelve clk_cfg inputs.

3. Clocks
=========

3.1 Relation and skew
---------------------

clk_cfg must be clk_core divided by two at its source, phase aligned, so that
every rising edge of clk_cfg falls on a rising edge of clk_core. Paths
between the two clocks are timed as synchronous inside the block, and the
parent must not declare them asynchronous. Inside the block, the mean
arrival of clk_cfg at its registers is aimed 24 ps after that of clk_core at
SS, as the specification derives in section 5.1.

The two clocks enter on separate pins. The parent must deliver them to those
pins within 20 ps of each other at SS and at FF, whichever of the two
arrives first. The block's constraints carry this allowance as an
inter-clock uncertainty on the crossing paths in both directions, on top of
the uncertainty of each clock, as the specification derives in section 5.1.
The uncertainties of both modes are given below. The hold figures hold the
margin of section 3.4.

============================================  ========  ========
Paths                                         Setup     Hold
============================================  ========  ========
Within clk_core or within clk_cfg             28 ps     14 ps
clk_core to clk_cfg and clk_cfg to clk_core   48 ps     34 ps
Into the macros' pins (at rclk and wclk)      28 ps     19 ps
============================================  ========  ========

3.2 Insertion delay
-------------------

The insertion delay of each clock, from its pin to the clock pins of its
registers, is given below at SS and FF for layout T2 (run 2026-12-22
release 2.3). The clk_core rows are from scripts/clock_branches.tcl on the
sign-off's extraction, whose means are the sign-off's clock arrivals. The
clk_cfg rows are from ``make clock-report`` on the final layout's own
extraction, whose means agree with the sign-off's arrivals of 263.1 ps at
SS and 158.6 ps at FF.

==========  ======  ==============  ========  ========  ========
Clock       Corner  Sinks           Min ps    Mean ps   Max ps
==========  ======  ==============  ========  ========  ========
clk_core    SS      11,980 flops    239.8     244.3     251.7
clk_core    SS      10 macros, rd   222.7     239.5     262.0
clk_core    SS      10 macros, wr   168.4     218.5     257.3
clk_cfg     SS      2,628 flops     259.8     263.1     266.9
clk_core    FF      11,980 flops    144.2     150.0     157.7
clk_cfg     FF      2,628 flops     155.0     158.6     161.3
==========  ======  ==============  ========  ========  ========

The flops include the 68 spare flip-flops. The tree is built for the
registers alone, and each macro port's clock joins it at the lowest net
that the registers driving that port share, through one buffer, the
shortest chain that the setup margins allow (specification, section 5.1.5).
The read ports therefore clock from 21.8 ps ahead of the registers that
drive them to 17.5 ps after, and the write ports from 76.5 ps ahead to
12.6 ps after, and every path into and out of the macros keeps the setup
margins of the specification, section 5.1.6. clk_cfg arrives 18.8 ps after
clk_core at SS and 8.6 ps at FF, against the aim of 24 ps at SS (section
3.1). The clock network of layout T2 holds 1,388 tree buffers, 20 chain
buffers and 4 clk_cfg root delays, 1,412 cells against 1,175 on layout S4
(release 2.2).

The port budgets of the constraints count from the clock at a register near
the mean arrival, not from the clock pin. The Liberty views count their arcs
from the clock pins, so the insertion delay is already inside them.

3.3 Clock pin transition
------------------------

The parent must deliver each clock pin an edge whose transition lies within
the range below, at SS and at FF. The range holds for each pin on its own,
so one pin can be at the low end while the other is at the high end. The
transitions are those of the kit's Liberty. The high end is the sign-off's
clock pin slew limit of 60 ps at typical, carried to each corner, and the
low end is the fastest edge that a buffer of the kit gives into the pin, as
the specification derives in section 5.1.1.

==========  ======  =========  =========
Pin         Corner  Least      Most
==========  ======  =========  =========
clk_core    SS      7.4 ps     92 ps
clk_cfg     SS      7.4 ps     92 ps
clk_core    FF      4.4 ps     46 ps
clk_cfg     FF      4.4 ps     46 ps
==========  ======  =========  =========

The block meets setup at SS and hold at SS and FF, in both modes, at every
pairing of the two ends (``make clock-pin-timing`` on the final layout of
run 2026-12-22 layout T2, in make signoff of release 2.3). The crossings
between the two clocks move most with the transitions. Their hold is
thinnest with clk_core at the low end and clk_cfg at the high end, +4.9 ps
at FF, on top of the 20 ps skew allowance of section 3.1 and the 6 ps
margin of section 3.4. The thinnest hold of any class is +2.3 ps at FF, at
a macro pin, and the thinnest at a flip-flop is +2.5 ps, at a scan input,
in every pairing. The range was derived again on layout T2
(``make clock-pin-range``) with the same result.

3.4 Hold margin
---------------

Every hold check inside the block keeps a margin beyond the 8 ps
uncertainty of the requirements, so that a parent's flat timing, which can
read hold inside a block a few ps worse than the block alone, still passes.
The checks at the macros' input pins keep more, because the macros' model
has one hold time for every corner and slew. The margins below are derived
in section 5.1.2 of the specification and met by the released layout.

========================  ======  ======  ======
End points                FF      TT      SS
========================  ======  ======  ======
Macro input pins          11 ps   13 ps   36 ps
All other hold checks     6 ps    8 ps    11 ps
========================  ======  ======  ======

The constraints of both modes, and the resolved SDC of the views, carry the
FF figures at every corner as the uncertainties of section 3.1, and the
macros' early delay derate of 0.68, which covers their clock-to-output at
FF. The parent's flat timing of the block with these constraints must
therefore show no hold miss inside the block at FF. At TT and SS the
block's sign-off keeps the larger figures (``make check-hold-margin``).

4. Resets and registers
=======================

4.1 Domains
-----------

Each reset acts on its own domain only, as the interface description gives in
section 9. The neighbours must be reset with the block's reset of the same
domain, because a reset of one side alone would cut a burst or a block that the
other side has counted.

==========================  ===================================
Neighbour                   Reset with
==========================  ===================================
AXI4 fabric port            rst_core_n
Command source              rst_core_n
Inter predictor             rst_core_n
AXI4-Lite master            rst_cfg_n
==========================  ===================================

Both resets are synchronous, so both clocks must run while they are low. The
testbench holds both low for four clk_cfg cycles at start, and the shortest
resets that it applies alone are two clk_core cycles on rst_core_n and three
clk_cfg cycles on rst_cfg_n. The parent must not hold them low for less.

4.2 ENABLE sequence
-------------------

Commands are accepted only while CTRL.ENABLE is set, and rst_cfg_n clears it.
After a reset of both domains, or of rst_cfg_n alone, software brings the
block up as follows:

#. Release rst_core_n and rst_cfg_n.
#. Write REF_TILE, REF_HDR, REF_SIZE, REF_RATIO and REF_WIN of every
   reference that the commands will name, and CUR_WIN.
#. Write CTRL with ENABLE (bit 0) set, and wait for its write response.
#. Offer commands. cmd_ready rises once the write is applied and a command
   context is free, and the command source must wait for it.

A command sees every register write whose response was taken before it was
accepted, and copies its reference's registers at acceptance (interface
description, section 4.2). The registers can therefore be rewritten while
commands are in flight, with ENABLE left set. After rst_cfg_n alone, the
commands already accepted finish with the configuration that they copied,
while the registers read their reset values until the sequence above is
repeated. After rst_core_n alone, the registers and ENABLE keep their values,
so commands can be offered in the first cycle after the reset ends.

4.3 Identification and status
-----------------------------

ID reads 0x5246_0101. STATUS holds seven sticky flags in bits 0 to 6.
HDR_EMPTY (bit 6) is set by an empty tile, whose header byte is 0 in a
header beat that returned OKAY. Such a tile is not read and its samples are
512, and it leaves HDR_BAD clear (interface description, sections 3.3 and
5). Each flag is cleared by writing 1 to it, so software that clears every
flag in one write uses the mask 0x7F.

5. Ports and flow control
=========================

The read master may hold m_axi_rready low for any number of cycles when its
return buffer is full, so the fabric port must be able to stall read data. It
issues up to 32 bursts at once, all with one ID. cmd_ready is low while
rst_core_n is asserted and while CTRL.ENABLE is clear. It goes low at the first
clk_core edge that samples rst_cfg_n low, so a command is accepted at that edge
at the latest, with the registers as they stood before it.

The north edge carries the AXI4 read channels, the command link and the
samples, in the fabric port's and the inter predictor's pin order, bits
ascending, on M5. The west edge carries the AXI4-Lite port, clocks, resets and
scan on M4. The south and east edges have no pins.

6. Power
========

6.1 Supply pins
---------------

VDD and VSS are pins on M9, ten straps each, 1.6 um wide at a pitch of
21.6 um, running north to south over the core. The centre of each VSS strap
lies 2.64 um west of that of a VDD strap. The straps are given below by the
x of their centres, from the final DEF of layout H (the grid is that of
every release).

=====  =======================  ========  ======  =====================
Pin    Centre x, k = 0 to 9     Width um  Straps  y span um
=====  =======================  ========  ======  =====================
VSS    7.556 + 21.6 k um        1.6       10      2.151 to 137.169
VDD    10.196 + 21.6 k um       1.6       10      2.151 to 137.876
=====  =======================  ========  ======  =====================

6.2 Workload power
------------------

The workload power of the block was 62.10 mW in the sign-off of layout T2
(run 2026-12-22 release 2.3), measured at the typical corner with the
activity of the testbench's workload run at 833 ps. It divides as below.

=======================================================  ==========
Part                                                     Power
=======================================================  ==========
Ten macros, their Liberty power plus 2.27 mW each         39.92 mW
assumed
Standard cells                                            22.18 mW
Total                                                     62.10 mW
=======================================================  ==========

The standard cells' power divides by component as below, for release 2.2
(layout S4) and release 2.3 (layout T2), from ``make power-breakdown`` on
the sign-off's power run of each layout (runs 2026-12-21 release 2.2 and
2026-12-22 release 2.3). The clock tree holds its buffers, the macro clock
chains and the clk_cfg root delays, and the clock gates are the ICG cells.
Registers are the scan flip-flops, and other logic is every other cell.
The spares are in the register and logic rows and draw 0.10 mW, nearly all
in the spare flip-flops' clock pins.

=====================  ========  =========  ========  =========
Component              2.2       2.2        2.3       2.3
                       cells     power      cells     power
=====================  ========  =========  ========  =========
Clock tree             1,175     4.53 mW    1,412     5.48 mW
Clock gates            367       0.46 mW    367       0.43 mW
Registers              14,608    8.87 mW    14,608    8.86 mW
Hold cells             1,134     0.11 mW    1,170     0.10 mW
Other logic            51,761    7.23 mW    50,950    7.30 mW
Standard cells         69,045    21.19 mW   68,507    22.18 mW
=====================  ========  =========  ========  =========

Release 2.3 draws 0.99 mW more than release 2.2. Of that, 0.95 mW is in
the clock tree, whose 1,388 buffers are 238 more than release 2.2's 1,150.
Why the tree grew has not been traced.

The macros' share rests on their typical-only model and on the 2.27 mW that
the grade's sign-off assumes for each, the 2 mW of the specification scaled
with frequency, so these figures are estimates. The energy per block, the
workload power times the period times the cycles per block, is 1.66 nJ
unscaled and 2.53 nJ at 2:1, against 1.63 and 2.49 nJ for release 2.2.

6.3 IR drop
-----------

The static drop of each rail is limited to 3% of the supply for the block and
the parent's grid together, because their drops add. The block's drop was
measured by the sign-off command on the workload, with the supply fed at
modelled flip-chip bump sites. They are 16 um pads on every second M9 strap of
each rail, in four rows 34.2 um apart about the die's middle (y = 18.36,
52.56, 86.76 and 120.96 um), with alternate rows shifted by one strap. Each
pad feeds its strap at five points 3.5 um apart. The points stand in
signoff/tukuche_rfu.power.toml. The drops of release 2.2 and release 2.3,
each from the sign-off of its layout (runs 2026-12-21 release 2.2 and
2026-12-22 release 2.3), and the share that release 2.3 leaves to the
parent are given below.

=====  =================  =================  ========  ======================
Rail   Block, 2.2         Block, 2.3         Limit     Left to the parent,
       (layout S4)        (layout T2)                  2.3
=====  =================  =================  ========  ======================
VDD    2.14% (15.0 mV)    2.34% (16.4 mV)    3%        0.66%
VSS    1.77% (12.4 mV)    1.95% (13.7 mV)    3%        1.05%
=====  =================  =================  ========  ======================

Release 2.3 drops 0.20% more on VDD and 0.18% more on VSS than release 2.2,
so it leaves the parent that much less. The sign-off adds 2.27 mW to each
macro, the 2 mW of the specification scaled with frequency. The worst point
of both rails lies at the south edge by the macro band, on layout T2 at
(78.2, 14.9) um on VDD and (78.2, 14.6) um on VSS. The parent's grid must hold its own drop to the M9 straps
within the shares of release 2.3 at the same feed points.
Feeding the straps elsewhere changes the block's drop, which must then be
measured again. Both drops rest on the macros' typical-only model and 2.27
mW for each macro, so they are estimates.

7. Routing
==========

7.1 Layers
----------

The block routes its signals on M2 to M7, its clocks on M4 to M7, and uses
M1, M2, M5, M8 and M9 for its grid. As the specification sets, no signal
uses M8 or M9. Every layer that holds a shape of the block (M1 to M9 and the
six threshold-voltage layers) is obstructed in the abstract LEF over the
whole outline, from (0, 0) to (208.98, 139.32), except where a pin is cut out
of its own layer. The parent can therefore route no wire across the block on
any of these layers. V9 and the Pad layer are not obstructed.

7.2 Pin cut-outs
----------------

Each signal pin is a 0.084 x 0.024 um shape at the edge, on M4 at the west
edge and on M5 at the north edge. It is cut out of its layer's obstruction
with a clearance of 0.072 um on the three sides away from the edge, so the
cut-out is open to the edge. Each supply strap on M9 is cut out along its
whole length, from the south edge to the north edge, with a clearance of
1.0 um on both sides. The cut-outs are given below.

=====  ========================  ==================================  ===========
Layer  Pins                      Cut-out                             Clearance
=====  ========================  ==================================  ===========
M4     127 signal, west edge     0.156 x 0.168 um at each pin        0.072 um
M5     329 signal, north edge    0.168 x 0.156 um at each pin        0.072 um
M9     10 VDD and 10 VSS straps  6.24 um column over each VSS and    1.0 um
                                 VDD pair, 139.32 um long
=====  ========================  ==================================  ===========

The parent's router treats an obstruction as wide metal. The kit's spacing
table holds M4 and M5 wire 0.072 um from metal wider than 0.025 um at any
parallel run length. That figure is larger than the 0.024 um minimum space
and the 0.024 um end-of-line space, so it sets the room needed beside a pin
and beyond its inner end. On M9, metal wider than 1 um that runs beside
other metal for more than 1.8 um needs 1.0 um, and the 1.6 um straps run the
full height of the block. The VSS and VDD straps of a pair are 1.04 um apart,
so their cut-outs merge into one column from x = 5.756 + 21.6 k um to
11.996 + 21.6 k um (k = 0 to 9).

Both figures were checked in the parent run of section 7.4. With every pin
cut-out 0.012 um narrower (0.060 um), no signal pin had an access point and
the route left 912 spacing markers on M4 and M5. With the M9 columns 0.04 um
narrower on each side, the parent's straps left 20 spacing markers on M9.

7.3 Reaching the pins
---------------------

The parent reaches a west pin with an M4 wire along the pin's own track from
beyond the west edge, and a north pin with an M5 wire from beyond the north
edge. The layers above and below each pin stay obstructed, so a pin can only
be entered in its own plane. The pins stand on the kit's M4 and M5 tracks of
the block's own outline (pitch 0.048 um, offset 0.012 um). The parent keeps
them on its own tracks by placing the block's origin at a multiple of
0.048 um from its track origin.

The parent's M9 grid joins the block with straps 1.6 um wide laid over the
block's straps at the same x, run over the block inside the cut-out columns
from either edge. The block's straps end 2.151 um inside the south edge and
1.444 um (VDD) or 2.151 um (VSS) inside the north edge, so the parent's
strap covers that gap. A parent strap must not be wider than the block's,
because the clearance is counted from the edge of the block's strap. The
parent can also feed the straps from above through V9.

7.4 Parent pin access run
-------------------------

``make handoff``, which make signoff also runs, places the abstract in a
parent outline ten tracks (0.48 um) larger on the north and west in the
layout tool. It draws the parent's M9 straps over the block's from edge to
edge, runs the detailed router's pin access, and routes each signal pin to a
port on the parent's edge straight out from it. The run fails on any signal
pin without an access point and on any DRC marker of the route. Its results
on two abstracts of layout D are given below.

==============================  ===================  ===================
Figure                          Release 1.0 LEF      Cut-out LEF
==============================  ===================  ===================
Signal pins without access      0 of 456             0 of 456
DRC markers of the route        20 (M9 shorts)       0
Run time                        0.7 s                0.4 s
==============================  ===================  ===================

The release 1.0 abstract, with each layer obstructed over the whole outline,
failed because every parent strap on M9 shorted with the M9 obstruction. The
layout tool's router found access into the signal pins even where the
obstruction covered them. The cut-outs on M4 and M5 are kept so that the
pins do not rest on that, because a parent's router may take a pin inside
an obstruction on its own layer as blocked. The cut-out LEF is the one written
by make handoff from the final layout of layout D with the change of
section 7.2 (commit bb0673d and the change). Only this router was run on it.
Layout E has the same pins, so make handoff wrote the same LEF for release
1.2, and the run passed on it again (0 of 456 pins without access, 0
markers).

8. Scan
=======

The block has eight scan chains from scan_in[i] to scan_out[i], shifted with
scan_en at 1 and both clocks at 100 MHz in phase. scan_en must be held at 0
in functional operation, where scan_out carries the last flip-flop of each
chain. Chains 0 to 6 hold the clk_core registers, split by height, and chain 7
the clk_cfg registers, each with the spare flip-flops of its clock (61 on
clk_core, 7 on clk_cfg). Every stage inverts, because the kit's scan
flip-flop has an inverted output only, and repair put pairs of inverters on
some chain nets, so a chain delivers its input true where its inversions
are even. The chains are given below, from the scan chain list of layout T2
(handoff/tukuche_rfu_scan_chains.txt), which is traced through the final
netlist and checked against the chain record of the clock tree stage.

=====  ========  ===========  ============  ======  ===========  ==========
Chain  Clock     Scan in      Scan out      Length  Inversions   Output
=====  ========  ===========  ============  ======  ===========  ==========
0      clk_core  scan_in[0]   scan_out[0]   1,711   1,711        inverted
1      clk_core  scan_in[1]   scan_out[1]   1,711   1,711        inverted
2      clk_core  scan_in[2]   scan_out[2]   1,712   1,712        true
3      clk_core  scan_in[3]   scan_out[3]   1,711   1,711        inverted
4      clk_core  scan_in[4]   scan_out[4]   1,712   1,712        true
5      clk_core  scan_in[5]   scan_out[5]   1,711   1,711        inverted
6      clk_core  scan_in[6]   scan_out[6]   1,712   1,714        true
7      clk_cfg   scan_in[7]   scan_out[7]   2,628   2,628        true
=====  ========  ===========  ============  ======  ===========  ==========

The scan shift simulation of the project's checks on layout T2 shifted
every chain of the final netlist with these lengths and parities and no
mismatch.

scan_en reaches the flip-flops and the clock gates' test enables through a
buffer tree built with at most 64 loads a net. The shift mode's constraints
time scan_en like every other input, with a budget of 4 ns of the 10 ns
period, and set no case analysis on it. The functional mode's constraints
hold it at 0. The sign-off of layout T2 times scan_en's paths into 14,975
end points in the shift mode, and they keep +5,513.5 ps of setup at SS
and +14.6 ps of hold at FF (+34.1 ps at SS). The parent's timing of the
shift mode must time scan_en in the same way.

9. Limits of the sign-off
=========================

The sign-off of layout T2 (run 2026-12-22 release 2.3) passed, but some of
its checks rest on samples, simulation or assumed figures, as listed below.

* DRC: the deck checked 59 of the die's 294 windows. The others were not
  checked.
* Equivalence: the sign-off command proved the final netlist's 163
  outputs, the next states of its 14,617 registers (the spare flip-flops
  among them) and its 1,440 macro inputs equal to the synthesized netlist,
  with scan_en held at 0 and the scan outputs left out. The project's own
  equivalence run proves the stitched netlist equal to the RTL in full, in
  CI.
* Mutants: 29 of 30 were caught. The survivor removes the reset term of a
  macro's read clock gate, which changes no port. The testbench's RTL build
  fails on it, but the sign-off command's mutation run sees the ports alone
  (README, section 1, and the testbench description, section 5).
* Power and IR drop rest on the macros' typical-only views and 2.27 mW for
  each macro, so both are estimates, as are the Liberty arcs through the
  macros.
* Hold: the margins of section 3.4 are derived from the sign-off command's
  notes on flat timing of ASAP7 blocks and from the kit's gate delays, not
  from a flat timing run of this block in a parent, which this project has
  not made. The thinnest hold check of layout T2 is a macro read address
  pin (raddr_in[4] of g_slice[0].u_sram_odd), +2.3 ps over its 11 ps
  margin at FF. The thinnest at a flip-flop is a scan input
  (u_axi_rd.g_ret[0].entry[0], SI), +2.5 ps over its 6 ps margin at FF in
  the clock pin timing of section 3.3.
* Abstract: the Liberty views follow the sign-off timer, which times every
  input of a gate alone. Where one net drives several inputs of a gate, the
  layout tool's timer reads the early delay shorter. On layout E, under
  release 1.3's port budgets, it read hold at s_axil_araddr[4] as +55.7 ps
  at FF against the sign-off timer's +65.9 ps. That reduction is in neither
  the sign-off nor the models, and it was not measured again on any later
  layout.
* Pin access: the parent run of section 7.4 uses the layout tool's router
  alone, which also reached the pins of the release 1.0 abstract inside
  their obstructions, so the pin clearance rests on the kit's spacing rule
  and on the narrower trials of that run.

10. What the decoder changes for the grade
==========================================

Release 2.0 takes the place of release 1.3 in the decoder, and only the
clocks, the port budgets and the views change. clk_core runs at 833 ps and
clk_cfg at 1,666 ps. clk_cfg is still clk_core divided by two at its source
and phase aligned with it, and the parent must still deliver the two pins
within 20 ps of each other (section 3.1). Scan shift stays at 10 ns, and the
uncertainties of section 3.1 and the hold margins of section 3.4 are
unchanged.

The port budgets of the functional mode are given below for both grades.
Each is the maximum input or output delay that the parent takes outside the
block, with a minimum of 0, as the specification derives in section 5.1.3.
The shift mode keeps 4 ns at every port.

====================================  ==========  ==========
Ports                                 1.06 GHz    1.2 GHz
====================================  ==========  ==========
m_axi\_                               470 ps      426 ps
cmd\_                                 380 ps      336 ps
pred\_                                380 ps      336 ps
rst_core_n, rst_cfg_n                 380 ps      336 ps
scan_en, scan_in, scan_out            380 ps      336 ps
s_axil\_                              850 ps      751 ps
====================================  ==========  ==========

The views that change are both Liberty views (SS and FF), the netlist, the
SPEF, the SDC of both modes, the scan chain list and the GDS, whose cells are
placed anew inside the outline. The abstract LEF, the pin list, the outline,
the pins and their order, and the M9 straps with their cut-outs are those of
release 1.3 and do not change. The parent's floorplan, pin access and grid
therefore stay as they are.

The memory keeps its latency in nanoseconds, so at 833 ps its first read beat
comes 55 cycles after the request, against 48 cycles of 943 ps. With the
first beat at 55 cycles the workload run gives 33 cycles per block unscaled
and 50 at 2:1 (``make bench-latency``, run 2026-12-21 release 2.0), against
32 and 49 at 48 cycles. Both stay within the targets of 36 and 64 cycles,
which hold for the workload cases' mix of footprints and tiles, so the
decoder needs no change to its memory path for streams of that mix.
Streams in which every block has the largest footprint (3 x 5 tiles
unscaled, 4 x 7 at 2:1) can exceed the 2:1 target at either latency,
because with two-unit tiles a block needs up to about 65 read beats. The
measured streams of such blocks took up to 36.5 and 64.6 cycles per block
at 55 cycles, and up to 37.2 and 65.0 with two-unit tiles only, against up
to 35.7 and 64.0 at 48 cycles (specification, section 6, run 2026-12-22
streams). Their positions were 4-aligned, so these figures are those of
the measured streams and not bounds.

11. What the decoder changes for release 2.1
============================================

Release 2.1 takes the place of release 2.0 in the decoder. The clocks, the
port budgets, the uncertainties, the hold margins and the clock pin
transition range of sections 3 and 10 are unchanged, and so are the
outline, the pins and their order, the M9 straps with their cut-outs, the
abstract LEF and the pin list, which equal release 2.0's byte for byte. The
decoder swaps the netlist, the SPEF and the timing views (Liberty at SS and
FF). The SDC of both modes changes only in the reference register of the
port delays, and the scan chain list and the GDS follow the new placement.

The function, the registers, the cycles per block and the reference model
are release 2.0's. Registers that hold their value now do so behind more
clock gates, which changes nothing at the ports. The figures that change
for the parent are the workload power (61.61 against 75.65 mW, section
6.2), the IR drop and the share left to the parent's grid (section 6.3),
and the clock insertion delay (about 266 ps against 244 ps at SS, section
3.2), which the Liberty views carry inside their arcs.

12. What the decoder changes for release 2.2
============================================

Release 2.2 takes the place of release 2.1 in the decoder. The clocks, the
port budgets, the uncertainties, the hold margins and the clock pin
transition range of sections 3 and 10 are unchanged, and so are the
function, the registers, the cycles per block, the outline, the pins and
their order, the M9 straps with their cut-outs, the abstract LEF and the pin
list, which equal release 2.1's byte for byte. The decoder swaps the
netlist, the SPEF, the timing views (Liberty at SS and FF), the SDC of both
modes, whose port delays count from another reference register, and the
scan chain list, and it gains the spare list. The GDS follows the new
placement.

The spare flip-flops lengthen every chain, and chains 0 and 6 change their
output polarity (design review DR-36). A shift test built from release
2.1's list unloads at the wrong length and, on those two chains, the wrong
polarity. The chains of release 2.2 are given below with release 2.1's.

=====  ========  ===============  ===============  ====================
Chain  Clock     Length, 2.1      Length, 2.2      Output, 2.1 and 2.2
=====  ========  ===============  ===============  ====================
0      clk_core  1,702            1,711            true, inverted
1      clk_core  1,703            1,711            inverted, inverted
2      clk_core  1,703            1,711            inverted, inverted
3      clk_core  1,702            1,712            true, true
4      clk_core  1,703            1,711            inverted, inverted
5      clk_core  1,703            1,711            inverted, inverted
6      clk_core  1,703            1,712            inverted, true
7      clk_cfg   2,621            2,629            inverted, inverted
=====  ========  ===============  ===============  ====================

The figures that change for the parent are the workload power, 61.11
against 61.61 mW (section 6.2), and the clocks. Release 2.2's mean
insertion delay of clk_core is 244.2 ps at SS against 266.4 ps, and that of
clk_cfg 281.1 against 285.6 ps, which the Liberty views carry inside their
arcs. Release 2.2's IR drop equals release 2.1's to two decimals, so it
leaves the parent the same share.

13. Spare cells and the decoder's metal-only ECO
================================================

The block holds 68 groups of spare cells on a grid of about 20 um, so
that every standard cell lies within 15 um of a group (specification,
section 8.6). On layout T2 every standard cell lies within 12.16 um of a
group. Each group has a scan flip-flop, two inverters, two NAND2,
two NOR2, an AOI22, an OAI22, an XOR2, an AO22 as a two-input select, a
BUFx4, two hold delay cells (HB2xp67 and HB4xp67) and its own tie-high and
tie-low cells, all LVT. The spare list (handoff/tukuche_rfu_spares.txt)
gives each spare's instance, cell, origin and orientation, its group, the
clock of the group's flip-flop and the group's two tie nets.

A metal-only fix of the decoder's own uses the list as follows. The fix is
built from the spares nearest the logic that it changes. Each spare input
that the fix uses leaves its tie net and joins a net of the fix, the spare
outputs that it uses join the fix's loads, and every other input stays
tied. The gates are dont_touch in the database, which must be cleared on
the cells and tie nets that the fix changes. A spare flip-flop is already
clocked by its region's clock from a leaf of the tree and stands on a scan
chain. Its D leaves the tie-low net, and its output may drive new loads
besides its chain. No cell, filler or tap moves, so only the wiring of the
changed nets is routed again.

The ECO reserve of the specification, section 8.7, keeps at least 20 ps
of setup at SS on paths that end at the control registers (the
configuration and status registers, the read scheduling state and every
register with a reset value), which holds a spare gate's own delay and its
detour of up to 30 um. The datapath keeps 5 ps, so a fix that lands there
needs its own timing study. On layout T2 the paths to the control
registers keep +23.0 ps and those of the datapath +5.4 ps. The hold delay
cells of the groups are the reserve for a hold fix.

A metal-only trial ran on a copy of the final database of layout S4,
release 2.2's base (run 2026-12-21 metal trial). It built an inverter pair
from spares in each of three units far apart, a NAND2 as an inverter, a
delay cell in front of a hold-critical end point and a spare flip-flop's
data input from an existing net, routed on metal alone. On layout S4 it
changed the wiring of 18 nets and no other, moved no cell, filler or tap,
and moved no clock arrival by more than 0.08 ps, and one round took under
two minutes. The trial was not repeated on layout T2.

14. What the decoder changes for release 2.3
============================================

Release 2.3 takes the place of release 2.2 in the decoder. The clocks, the
port budgets, the uncertainties, the hold margins and the clock pin
transition range of sections 3 and 10 are unchanged, and so are the
registers, the ports, the cycles per block, the outline, the pins and their
order, the M9 straps with their cut-outs, the abstract LEF and the pin
list, which equal release 2.2's byte for byte.

The function changes in one rule of the filter coefficients (interface
description, section 6.3). With hpel_if set, phase 8 takes the alternative
half-sample row (0, 3, 9, 20, 20, 9, 3, 0) only in a direction whose ratio
is exactly 16,384, and the regular row (-1, 4, -11, 40, 40, -11, 4, -1) at
every other ratio up to 20,480. The samples of release 2.3 therefore differ
from release 2.2's only for blocks with hpel_if set at phase 8 in a
direction whose ratio is not 16,384 and at most 20,480, which holds every
upscaling ratio and the downscaling ratios up to 1.25. There release
2.3 follows ITU-T H.266 clause 8.5.6.3.2, and releases 2.2 and earlier do
not. Test vectors built from release 2.2's reference model differ from
release 2.3 for such blocks.

The decoder swaps the netlist, the SPEF, the timing views (Liberty at SS
and FF), the SDC of both modes, the scan chain list, the spare list and the
GDS. The SDC of the shift mode no longer holds scan_en by case analysis and
times it with the 4 ns port budget (section 8). The spare list keeps its 68
groups, and 7 of them have their flip-flop on clk_cfg against 8 in release
2.2.

Chains 2, 3, 4 and 7 change their length and their output polarity. A
shift test built from release 2.2's list unloads those four chains at the
wrong length and with the wrong polarity. The chains of release 2.3 are
given below with release 2.2's.

=====  ========  ===============  ===============  ====================
Chain  Clock     Length, 2.2      Length, 2.3      Output, 2.2 and 2.3
=====  ========  ===============  ===============  ====================
0      clk_core  1,711            1,711            inverted, inverted
1      clk_core  1,711            1,711            inverted, inverted
2      clk_core  1,711            1,712            inverted, true
3      clk_core  1,712            1,711            true, inverted
4      clk_core  1,711            1,712            inverted, true
5      clk_core  1,711            1,711            inverted, inverted
6      clk_core  1,712            1,712            true, true
7      clk_cfg   2,629            2,628            inverted, true
=====  ========  ===============  ===============  ====================

The figures that change for the parent are the workload power, 62.10
against 61.11 mW (section 6.2), the clocks and the IR drop. clk_core's mean
insertion delay is 244.3 ps at SS against 244.2 ps, and clk_cfg's 263.1
against 281.1 ps (section 3.2), which the Liberty views carry inside their
arcs. The block drops 2.34% on VDD and 1.95% on VSS against 2.14% and
1.77%, so the share left to the parent's grid is smaller (section 6.3).
