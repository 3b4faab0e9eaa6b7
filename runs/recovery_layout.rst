.. ============================================================================
.. recovery_layout.rst : layouts I to M of the recovery
.. ============================================================================

================================================
Run 2026-12-21 layouts I to M: the recovery
================================================

1. Changes
==========

Each layout below was built from synthesis to the stage named, from the
commit given, on this machine with the flow's pinned thread counts. The
changes follow the sources of run 2026-12-21 recovery baseline.

=======  =========  ==============================================================
Layout   Reached    Change against the layout before
=======  =========  ==============================================================
I        groute     Macro clock gates taken off the tree before it is built, then
                    hung from a chain of buffers on the lowest net that the
                    registers driving their port share (DR-29). Crossings left
                    out of hold repair before the eco stage, which repairs them
                    with 2.0 ps for the clock pin range (DR-30). Release 2.0's RTL.
J        recover    The address generator's twelve gates (477 flops). A first
                    recovery stage (SLVT to LVT, then sizing down).
K        final      The tree built with the macro gates as sinks, which then leave
                    it. Each macro's write clock gated by its own columns. Sign-off
                    stopped on a netlist name clash of the chain buffers.
L        final      The read scheduler's and read master's gates (51 flops). The
                    chains' nets named apart from their buffers.
M        final      The recovery stage sizes down first, extracts with the open
                    extractor, and swaps threshold last. Release 2.1.
N        final      The hold repair alone may take the kit's hold buffers HB2 to
                    HB4. Not kept (section 5).
=======  =========  ==============================================================

2. Figures by stage
===================

The figures below are the flow's own (its summary reports, the open timer
on the stage's wires, with the flow's constraints). Hold cells are counted by
name in each stage's DEF.

.. code-block:: text

   layout stage   cells  area_um2  slvt_%  setup_ps  hold_ps  hold_cells
   H      groute  66,885 11,339.9  11.65     +9.7     +6.0     1,386
   H      final   67,011     -     11.63      -        -       1,512
   I      cts     67,510 11,447.9   9.62    +15.2    -26.1     1,664
   I      groute  67,753 11,467.4   9.59     +7.5    -33.1     1,907
   J      cts     66,436 11,325.2  11.38    +15.5    -23.5       580
   J      groute  66,769 11,336.6  11.59    +10.1     +5.3       913
   J      eco     66,958 11,350.6  11.56    +13.0     +0.6     1,103
   K      cts     66,511 11,336.6  10.73     +3.7    -13.1       785
   K      groute  66,791 11,358.7  10.69     +9.7    -12.5     1,065
   K      eco     67,022 11,376.5  10.65    +12.1     +1.4     1,296
   K      final   67,080 11,334.6   2.14     +9.1     +1.0     1,354
   L      cts       -    11,440.0    -       +0.5     +0.1     1,083
   L      groute    -    11,432.4    -      +10.0     +0.1     1,419
   L      eco       -    11,450.8    -      +13.4     +0.8     1,665
   L      final   68,061 11,451.2   2.39     +2.6      0.0     1,665
   M      eco     68,061 11,450.8  10.32    +13.4     +0.8     1,665
   M      final   68,061 11,388.0   3.11     +5.1     +0.1     1,665
   N      eco     68,090 11,446.5  10.97    +12.2     +0.9     1,583
   N      final   68,090 11,446.5   2.19     +5.1      0.0     1,583

Area here counts the taps, which the sign-off's cell area leaves out.

3. Clock tree
=============

Built without the macro gates, the clk_core tree took 1,106 buffers in ten
levels on layout I and 850 in nine on layout J, against 766 in eight on
layout H with them, and 959 and 832 on K and L, which were built with them.
The builder's count moves by a hundred or more with small changes, and no
way of building was shown to be smaller.

The macro gates' splits and chains on layout M are given below
(reports/macro_clocks.rpt of the tree stage, estimated wires).

.. code-block:: text

   gate                                         split net                chain  hold_ps  setup_in setup_out
   g_slice[0].u_sram_even.u_read_gate           clknet_1_0__f_clk_core       5     10.3     296.5     371.0
   g_slice[0].u_sram_even.u_write_gate          clknet_1_0__f_clk_core       1      9.7     204.5         -
   g_slice[0].u_sram_odd.u_read_gate            clknet_1_0__f_clk_core       5     10.5     351.0     371.0
   g_slice[0].u_sram_odd.u_write_gate           clknet_2_1_0_clk_core        1      7.0     251.4         -
   g_slice[1].u_sram_even.u_read_gate           clknet_1_0__f_clk_core       5     12.8     279.5     273.2
   g_slice[1].u_sram_even.u_write_gate          clknet_2_1_0_clk_core        1     11.9     150.5         -
   g_slice[1].u_sram_odd.u_read_gate            clknet_1_0__f_clk_core       6     10.2     347.4     273.2
   g_slice[1].u_sram_odd.u_write_gate           clknet_2_1_0_clk_core        2      5.6     199.5         -
   g_slice[2].u_sram_even.u_read_gate           clknet_1_0__f_clk_core       4     11.3     238.5     329.9
   g_slice[2].u_sram_even.u_write_gate          clknet_2_1_0_clk_core        3     11.4     233.7         -
   g_slice[2].u_sram_odd.u_read_gate            clknet_1_0__f_clk_core      10      5.7     383.9     329.9
   g_slice[2].u_sram_odd.u_write_gate           clknet_2_1_0_clk_core        4      5.7     342.6         -
   g_slice[3].u_sram_even.u_read_gate           clknet_1_0__f_clk_core       8     10.6     263.5     273.8
   g_slice[3].u_sram_even.u_write_gate          clknet_2_1_0_clk_core        3      3.6     219.8         -
   g_slice[3].u_sram_odd.u_read_gate            clknet_1_0__f_clk_core      11      4.4     348.7     273.8
   g_slice[3].u_sram_odd.u_write_gate           clknet_2_1_0_clk_core        3      6.3     215.5         -
   g_slice[4].u_sram_even.u_read_gate           clknet_1_0__f_clk_core       8      5.6     281.3     232.6
   g_slice[4].u_sram_even.u_write_gate          clknet_2_1_0_clk_core        3     10.5      39.1         -
   g_slice[4].u_sram_odd.u_read_gate            clknet_1_0__f_clk_core      10     12.2     365.8     232.6
   g_slice[4].u_sram_odd.u_write_gate           clknet_2_1_0_clk_core        4      4.0     266.7         -

4. Recovery
===========

The recovery stage first ran SLVT to LVT swaps and then sizing on layout J.
It took 14,917 cells as SLVT where 7,739 exist, because the SLVT fillers and
decaps were among them, and its sizing step read -2.9 ps after routing.
Layout K, with only core cells swapped, went from 10.66% to 2.08% SLVT
cells, and its sizing then resized 2,281 cells and left -3.4 ps of setup and
-2.3 ps of hold on the layout tool's own extraction, which the repair round
left for hold and the stage stopped on. On layout L, with no cell resized,
the same extraction read -2.9 ps where the open extractor had read +5.3 ps
on the same routes, so the stage's figures after routing were not those of
the later stages and the sign-off. Layout M sizes first, extracts the
changed layout as extract.tcl does, and swaps threshold last.

Layout M's recovery stage gave the lines below (reports/recover.rpt). The
slacks are the layout tool's, with the macro setup margins held as
constraints (53 ps of setup uncertainty at the macro clock pins and a late
derate of 1.362 on their clock-to-output). Leakage is at the slow corner,
in uW, by threshold.

.. code-block:: text

   step        setup_ps   hold_ps     lvt    lvt_uw     rvt    rvt_uw    slvt   slvt_uw slvt_%
   before          17.7       1.3   26959    505.79   34027     41.20    7024    509.76  10.33
   sized           13.6       0.8   26959    504.49   34027     40.52    7024    456.36  10.33
   vt               5.1       0.1   31863    555.43   34027     40.52    2120    131.72   3.12

The sizing resized 2,908 cells (1,952 down, 956 up) and routed 6,484 nets
again, which took 62.8 um2 of cell area off (11,450.8 to 11,388.0 um2 with
the taps). The swaps took 4,904 of 7,024 SLVT cells to LVT, and the SLVT
leakage at SS from 509.8 to 131.7 uW. At the sign-off's typical corner the
standard cells' leakage is 87.7 uW against 160.2 uW in release 2.0 (runs/
release_2_1.rst).

5. Aims missed
==============

Five aims of the release were not reached. Each is listed with what was
tried, the best figure and its cause as measured. Every layout that was
signed off passed the sign-off at the grade's limits, so the release goes on
from layout M.

Standard-cell power, aim 21.0 mW, best 21.69 mW (layout M, 21.73 on L).
The address generator's gates took 0.46 mW off, the other gates 0.03 mW,
the recovery stage's sizing and swaps 0.04 mW more than layout L's swaps
alone, and the hold cells 0.11 mW. The macro clock chains added 0.33 mW,
because the chain grows while hold allows, and the clock gates' subtrees
grew. What remains is the busy datapath registers without a load
condition (5.03 mW ungated), which no register gate can take without
changing their value in idle cycles.

Cell area, aim 11,000 um2, best 11,271.9 um2 (layout M, 11,335.1 on L). The
recovery stage's sizing took 62.8 um2 off on M. Layout N, whose stage sized
nothing, kept 58.5 um2 more. The hold cells (1,665) and the 97 chain
buffers add to release 2.0's area.

clk_core flop spread, aim 20 ps, best 32.9 ps (layout L, 33.1 on M), and
port register skew, aim 12 ps, best 17.7 ps (M). Taking the macro gates off
the upper nets (layouts K to M) took 3 ps off the spread, against release
2.0's 35.7 ps. The spread lies in the branch above the macros: the free
registers on leaves that fed a macro gate lose its wire and arrive at 248.7
ps, and the window buffer's read register, behind its gate, at 281.8 ps,
against a mean of 266.4 ps. Building the tree without the macro gates
(layouts I and J) was not carried to a sign-off, since its buffer count
varied from 850 to 1,106.

Hold cells, aim 1,000, best 1,583 (layout N, 1,665 on M, the release). The
macro clock split took the macro pins from 467 to 277 cells. The crossings
were to be left to the eco stage (DR-30), which pads them with the clock pin
range's 2.0 ps, and layout M's eco stage added 66 of them. Yet the tree
stage added 376: the layout tool's setup repair there also pads hold (868
cells in layout M's log, ahead of the hold repair's own 189), and only the
hold repair ran with the crossing exception. 176 of those 376 sit on pins
that meet the constraints on the final wires without them (runs/
release_2_1.rst, section 2.2). The input buses took 611 cells in chains of two and three
BUFx2 for the 20 to 30 ps that their paths need at FF. Layout N let the
hold repair take the kit's hold buffers and saved 82 cells, and it was not
kept (section 1). Delay buffers behind the input ports for all the loads
of a bus were tried on layout M's tree stage and added none, because the
repair already pads each input port at its pin.

6. Not done
===========

The chain rule sets each macro clock as late as the hold of its input pins
allows. On the final wires at SS (scripts/clock_branches.tcl on layout M)
the read ports clock from 12 ps ahead of the registers that drive them to
120 ps after them, and the write ports from 57 ps ahead to 39 ps after. A rule that
keeps each chain as short as hold and the setup margins allow would
have saved most of the chains' 0.33 mW, and was not tried.
