.. ============================================================================
.. clock_pins.rst : layout D timed over the clock pin transition range
.. ============================================================================

==========================================
Clock pin transitions at layout D
==========================================

1. Run
======

Layout D was signed off with a BUFx2 driving cell on every input, the two
clock pins included. A parent drives the pins from its own trees instead,
with edges of its own and not equal ones. The specification derives in
section 5.1.1 the range of transition at each pin, 7.4 to 92 ps at SS and
4.4 to 46 ps at FF. The final layout of run 2026-12-20 layout D was timed at
the ends of that range with the command below, in the sign-off timer, with
the parasitics that the sign-off command extracted from the same DEF in its
slack run on layout D.

::

    make clock-pin-timing CLOCK_PIN_SPEF=build/signoff/exp4/parasitics/SS.spef

make signoff on a clean clone of commit a37043f, which runs the same target
on the parasitics of its own sign-off run, gave every figure below again
(3,763 s for the whole of make signoff).

Each session loads one corner and reads the mode's constraints unchanged, so
the 5% early and late derates, the 10% on the macros, the uncertainties with
the 20 ps pin-to-pin allowance, and the port budgets from the mean clock
arrival are those of sign-off. Only the clock ports lose the driving cell and
get a transition of their own. The data inputs keep the BUFx2. The five
cases are given below. The case "driver" is the constraints as signed off.

==========  ====================  ====================
Case        clk_core, SS / FF     clk_cfg, SS / FF
==========  ====================  ====================
driver      BUFx2, 23 / 12.5 ps   BUFx2, 10 / 5.2 ps
low-low     7.4 / 4.4 ps          7.4 / 4.4 ps
high-high   92 / 46 ps            92 / 46 ps
low-high    7.4 / 4.4 ps          92 / 46 ps
high-low    92 / 46 ps            7.4 / 4.4 ps
==========  ====================  ====================

Each case was timed in both modes, setup and hold at SS and hold at FF,
20 sessions of one thread, eight at a time. The run took 12 min 21 s.

2. Results
==========

Every slack is positive in every case, mode and corner, and no endpoint
fails, so no padding is needed. The worst slacks of the functional mode are
given below by path class, in ps. Crossings are the paths between clk_core
and clk_cfg in either direction (1,133 endpoints). Macro paths end on the
pins of the ten register files (1,420). Flop paths are the other paths
within one clock, clock gate enables included (27,292), and port paths
start at a data input or end at an output (5,237).

===================  ========  ========  =========  ========  ========
Class, check         driver    low-low   high-high  low-high  high-low
===================  ========  ========  =========  ========  ========
Crossing, setup SS   +486.1    +479.3    +474.1     +457.9    +495.5
Macro, setup SS      +183.3    +183.3    +183.3     +183.3    +183.3
Flop, setup SS       +21.1     +21.1     +21.1      +21.1     +21.1
Port, setup SS       +30.5     +34.2     +32.6      +34.2     +32.6
Crossing, hold SS    +49.2     +60.6     +62.2      +80.0     +42.8
Macro, hold SS       +52.7     +52.7     +52.7      +52.7     +52.7
Flop, hold SS        +27.7     +27.7     +27.7      +27.7     +27.7
Port, hold SS        +45.4     +49.2     +47.5      +47.7     +47.5
Crossing, hold FF    +10.7     +16.3     +17.4      +24.0     +9.7
Macro, hold FF       +3.8      +3.8      +3.8       +3.8      +3.8
Flop, hold FF        +8.5      +8.5      +8.5       +8.5      +8.5
Port, hold FF        +13.0     +13.3     +12.5      +12.5     +13.3
===================  ========  ========  =========  ========  ========

The shift mode gives the same hold slacks in every case, because hold does
not depend on the period and both modes have the same uncertainties.
Its setup slacks are above 5,200 ps. The driver case reproduces the
sign-off of layout D, +21.1 ps of setup at SS and +3.8 ps of hold at FF on
the read address of a macro. The lines of the high-low and driver cases at
FF read as follows.

::

    case       mode   corner  core ps  cfg ps check  class      worst ps endpoints failing  endpoint
    high-low   func   fast       46.0     4.4 hold   crossing        9.7      1133       0  u_cmd_if.g_entry[1].entry_q[185]$_DFF_P_/D
    high-low   func   fast       46.0     4.4 hold   macro           3.8      1420       0  u_win_buf.g_slice[0].u_sram_odd.u_macro/raddr_in[4]
    high-low   func   fast    mean clock arrival: clk_core 163.9 ps, clk_cfg 156.4 ps
    driver     func   fast       12.5     5.2 hold   crossing       10.7      1133       0  u_cmd_if.g_entry[1].entry_q[185]$_DFF_P_/D
    driver     func   fast    mean clock arrival: clk_core 163.3 ps, clk_cfg 157.6 ps

3. Which classes move
=====================

Only the crossings move by more than 4 ps. The edge at a pin changes the
delay of the root buffer of that clock's tree, and every register of the
clock sees the same change. A path within one clock has that buffer on both
its launch and its capture side, so the macro and flop slacks do not move at
all. The port budgets count from a register near the mean arrival, so a port
path moves only by the spread between that register and its own, within
4 ps here. On a crossing the two trees move apart. The mean arrivals of the
registers are given below.

==========  ======  ========  =========  ========
Clock       Corner  Low end   High end   Change
==========  ======  ========  =========  ========
clk_core    SS      257.9 ps  274.9 ps   +17.0 ps
clk_cfg     SS      259.1 ps  279.5 ps   +20.4 ps
clk_core    FF      157.6 ps  163.9 ps   +6.3 ps
clk_cfg     FF      156.4 ps  164.5 ps   +8.1 ps
==========  ======  ========  =========  ========

The hold of the 1,129 crossings from clk_cfg to clk_core is thinnest when
clk_core arrives late and clk_cfg early, that is in the high-low case. Their
worst hold at FF is then +9.7 ps, 1.0 ps below the case as signed off and
6.6 ps below the low-low case. The BUFx2 of the constraints already delays
clk_core by more than clk_cfg, because the clk_core pin carries the larger
load, so the signed-off case lies close to the high-low end. The low-high
case gives the crossings the most hold and the least setup, and setup keeps
over 450 ps.

4. Not checked
==============

The typical corner was not timed. The clock pin slew of the block's own
registers, which sign-off judges at typical, was not measured with the slow
edge at the pins. The Liberty views were not written again for these
transitions. The timer is run on the netlist, where the mean arrival of the
constraints also counts the ten macros' read clocks, whereas sign-off leaves
them out. The driver case gives the sign-off's worst setup and hold
exactly, so the difference does not reach the worst figures.

The same cases on the flow's own parasitics of the final layout, in place of
the sign-off's extraction, gave 8.3 ps less flop setup slack (+12.8 ps) and
2.4 ps more macro hold slack (+6.2 ps) in every case, and a crossing hold at
FF from +12.8 ps (high-low) to +27.1 ps (low-high). Their driver case gives
the +13.7 ps of ``make crossing-report``, which reads the same parasitics.
The sign-off's extraction is the one that the figures above rest on.

5. Faulty input
===============

The run fails when a session crashes or times out, when a class lacks a
figure, when a pin's transition is not the one asked for, or when any slack
is negative. The high-low case at FF with clk_core at 400 ps, beyond the
kit's tables, on the flow's parasitics, is the faulty input that the
project's faulty-input checks give it. It moved the mean arrival of clk_core
to 175.0 ps and failed with one endpoint, as below.

::

    high-low   func   fast      400.0     4.4 hold   crossing       -0.9      1133       1  u_cmd_if.g_entry[1].entry_q[185]$_DFF_P_/D
    high-low   func   fast    mean clock arrival: clk_core 175.0 ps, clk_cfg 156.5 ps
    CHECK clock_pin_failing_endpoints 1 0 FAIL

A run with a SPEF file that does not exist failed with
``CHECK clock_pin_failing_endpoints none 0 FAIL``, each session ending
before its figures. The whole faulty-input target was not run.
