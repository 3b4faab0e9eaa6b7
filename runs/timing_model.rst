.. ============================================================================
.. timing_model.rst : Liberty views that follow the sign-off timer
.. ============================================================================

=====================================================
Run 2026-12-20 views 1.1: inputs timed one by one
=====================================================

1. Miss
=======

The abstract check of release 1.0 (layout D) failed on 25 input figures of
the Liberty views, all on clk_cfg inputs and all pessimistic. The worst are
given below, from ``make handoff`` on layout D rebuilt from v1.0.

.. code-block:: text

   SS     input   hold           -18.327 ps  s_axil_araddr[4]
   FF     input   hold            -8.490 ps  s_axil_araddr[4]
   mismatch: SS hold of rst_cfg_n: model -191.250 ps, flat -175.321 ps, difference -15.929 ps
   mismatch: FF setup of s_axil_araddr[10]: model 779.170 ps, flat 782.214 ps, difference -3.044 ps
   CHECK abstract_mismatches 25 0 FAIL

Two models had been tried before. The first, written by the layout tool,
is the one above. The second, written by the open timer, sets the
constraints' derates aside and writes one clock-to-output arc from the late
path, so it was 20 ps off on every port.

2. Cause
========

The early path from s_axil_araddr[4] to u_cfg_regs.s_axil_rdata[0] was
reported by both timers on the flat block with the same SPEF, constraints
and 20 ps input transition, at SS. The two reports agree on every arc but
one, C1 to Y of the read multiplexer _104724_ (AO332x1_ASAP7_75t_R).


==============================  ==================  ==================
Arc C1 rise to Y rise           Sign-off timer      Layout tool
==============================  ==================  ==================
Slew at C1                      25.13 ps            25.14 ps
Load                            0.40 fF             0.40 fF
Delay                           29.20 ps            12.88 ps
Slew at Y                       13.33 ps            8.29 ps
==============================  ==================  ==================

One net from s_axil_araddr[4] (net5265) drives A1, B1 and C1 of this gate. The layout tool's
delay calculation treats inputs of one gate that carry one signal as
switching together, and takes 8.9 ps off the arc's early delay and 2.5 ps
off its slew before derates (tools/README.rst, section 4). The sign-off
timer times every input alone. The model inherits the layout tool's reading,
so every input whose early path passes such a gate was pessimistic in hold,
and a few also in setup at FF. The release 1.0 notes put the difference down
to the cell's conditional arcs. The two delay calculation reports of the arc
take the same table value (late delay 37.96 ps in the sign-off timer, 37.99
ps in the layout tool), so the difference lies in the reduction alone.

3. Fix
======

The sessions that write the Liberty views now set the layout tool's timer
to time the inputs of a gate one by one, as the sign-off timer does
(tools/timing_model.tcl, sourced by flow/handoff.tcl before the model is
written). Nothing else in the views changes. This third model differs in
kind from both earlier ones, since it removes the one difference of delay
calculation that the arcs showed, rather than changing the writer.

========================================  ===============  ===============
Figure                                    Release 1.0      Views 1.1
========================================  ===============  ===============
Figures beyond the 2 ps tolerance         25               0
Worst input hold, SS                      -18.327 ps       +0.152 ps
Worst input hold, FF                      -8.490 ps        +0.114 ps
Worst input setup, SS                     -1.421 ps        -1.021 ps
Worst input setup, FF                     -3.044 ps        -0.734 ps
Worst output figure, SS and FF            -0.739 ps        -0.739 ps
abstract_mismatches                       FAIL             PASS
========================================  ===============  ===============

The views 1.1 column is from the two model sessions run by hand with the
timer setting on layout D, and ``make check-abstract`` on them (16 s, the
flat sessions taken from the run before). The committed views were then
written by ``make handoff``, which gave the same figures.

4. What stays open
==================

The models now carry no reduction for inputs that switch together, and
neither does the sign-off. The layout tool's own reading of the block's
hold under the real port budgets shows what that leaves out on the
inputs concerned.

=====================  ======  ==============  ==============
Input                  Corner  Sign-off timer  Layout tool
=====================  ======  ==============  ==============
s_axil_araddr[4]       SS      +137.98 ps      +119.48 ps
s_axil_araddr[4]       FF      +65.92 ps       +55.73 ps
s_axil_araddr[10]      SS      +165.06 ps      +152.78 ps
s_axil_araddr[10]      FF      +83.90 ps       +77.12 ps
=====================  ======  ==============  ==============

The hold margins of these inputs cover the difference many times over. The
same reduction inside the block was not measured against the sign-off, so
the block's internal hold slacks rest on the sign-off timer's reading alone.
