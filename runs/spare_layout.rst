.. ============================================================================
.. spare_layout.rst : layouts O to S4 of the ECO-ready base
.. ============================================================================

====================================================
Run 2026-12-21 layouts O to S4: the ECO-ready base
====================================================

1. Changes
==========

Each layout below was built from synthesis to the final stage on this
machine with the flow's pinned thread counts, on release 2.1's RTL (frozen
at 6dec690). Layout O carried every change of the plan at once: the spare
stage (specification, section 8.6), the crossing exception in every repair
that may pad hold (DR-30), the flop tree built without the macro clock
gates, macro clock chains grown only while the macro input pins miss their
setup aim, the ECO reserve at the control registers (section 8.7), and the
refill after the threshold swap (DR-33). The later layouts each fixed what
the one before showed.

=======  ===============================================================
Layout   Change against the layout before
=======  ===============================================================
O        The plan's changes as above.
Q        Tie nets named apart from their tie cells. The spare flip-flops'
         scan enable joined to the scan_en port. The recovery's sizing
         margin put 1 ps under its opening slack.
R        Scan enable of each spare flip-flop back on its nearest
         register's enable net. The ECO reserve cut to the slack over the
         sizing's stop while the sizing runs. scan_en's setup paths false
         during the recovery. Register clock gates moved up the tree in
         the eco round where their flops arrive late. Clock gates keep
         their threshold in the recovery's swap.
S1       scan_en's buffer tree held while the recovery runs.
S4       The tree builder's skew bound at 10 ps in place of 20. scan_en
         false and its tree held only while the sizing runs, the tree's
         walk taking CKINV cells too. Layout S3, at 15 ps, was the same
         layout cell for cell.
=======  ===============================================================

2. Figures by stage
===================

The figures below are the flow's own (its summary reports, the open timer
on the stage's wires with the flow's constraints). Area holds taps and
spares. Hold cells are counted by name in each stage's DEF. Layouts R and
S1 share O's stages up to eco.

.. code-block:: text

   layout stage    cells  area_um2  slvt_%  setup_ps  hold_ps  hold_cells
   O      cts     68,150  11,461.9   10.29      +8.2    -17.3       623
   O      groute  68,393  11,482.6   11.51     +13.8    -18.7       864
   O      eco     68,592  11,497.9   11.48     +14.0     +0.6     1,063
   O      final   68,592  11,497.9    2.27      +4.6     +0.4     1,063
   Q      cts     69,227  11,598.8   10.84     +14.0    -18.8       689
   Q      eco     69,695  11,608.7   10.72      +7.0     +1.6     1,158
   Q      final   69,695  11,608.7    2.27      -2.7     +0.1     1,158
   R      final   68,616  11,412.8    3.54    -295.4     +0.9     1,087
   S1     final   68,592  11,439.9    4.64     -69.8     +1.0     1,063
   S4     cts     68,648  11,545.3   10.00     +13.6    -17.6       737
   S4     groute  68,893  11,565.7    9.96      +9.7    -18.0       982
   S4     eco     69,045  11,577.0    9.94     +14.3     +1.6     1,134
   S4     final   69,045  11,508.5    3.24      +5.0     +0.9     1,134

Hold before the eco stage is negative because the crossings between
clk_core and clk_cfg are left to that stage. Layout M, release 2.1, had
1,083 hold cells at the tree stage and 1,665 at the end, against 737 and
1,134 on S4. The setup repair of M's tree stage inserted 868 hold cells in
its log. That of S4, with the crossing exception, inserted 355, and the hold
repair after it 357.

3. What each layout showed
==========================

Layout O: the sign-off's netlist reader stopped on the spare groups,
because each tie net had its tie cell's name (``Cannot add cell
spares.g00.tie_high because a signal with the same name was already
created``), so the structure and equivalence checks could not run. Its
slack, clock and electrical checks passed (``signoff run --only
slack,clocks,electrical``): setup +5.6 ps, hold +2.0 ps, port register
skew 10.4 ps at SS against release 2.1's 17.7. The recovery kept none of
2,825 resized cells: scan_en's path into a macro read gate's test enable
stood at +14.7 ps, under the sizing's 15 ps margin, and the layout tool
took the sizing back. On the extracted wires the window buffer's read
register, 320 flops behind one gate in the macro band's channels, arrived
12.7 ps after the mean, and the flop spread was 31.4 ps.

Layout Q: joined to the scan_en port itself, the 68 spare flip-flops' far
apart loads made the placement stage rebuild the enable tree, and the tree
stage added 3,061 cells against O's 1,865. The sizing kept nothing again:
with the reserve given in full, control registers at 28.7 ps stood at
13.7 ps under the sizing's margin.

Layout R: the sizing resized 2,972 cells, but with scan_en's paths false
it took the enable tree's inverters down, and the flow's own constraints
read -295.4 ps on scan_en's paths at the final stage (the sign-off holds
scan_en at 0 in the functional mode, so it would not have seen them). The
eco round found no register gate late by more than 8 ps on the route's
extraction: the read gate's lateness on O had come from the recovery's
threshold swap, which took that gate from SLVT to LVT. Flop spread 22.8 ps.

Layout S1: the enable tree was held, but its walk stopped at CKINV cells,
one of which the sizing took down to -69.8 ps. Flop spread 21.4 ps.

Layout S4: the skew bound of 10 ps gave a tree of 1,150 buffers against
954 and an insertion of 244 ps against 271, with the flop spread at 18.2
ps. The recovery ran as planned (section 4).

Flop arrivals at SS on each final stage's extraction by the open extractor
(scripts/clock_branches.tcl) are given below.

.. code-block:: text

   layout  flops   min_ps  mean_ps  max_ps  spread_ps  read gate mean_ps
   O       11,979   261.3    272.7   292.8       31.4              285.4
   R       11,979   262.5    271.3   285.3       22.8              277.3
   S1      11,979   262.0    270.8   283.4       21.4              276.9
   S4      11,979   235.1    244.2   253.3       18.2              249.3

4. Recovery of layout S4
========================

The recovery stage's report (reports/recover.rpt) gives setup, hold and the
cells and SS leakage by threshold voltage at each step, and
reports/recover_classes.rpt the setup slack at SS by end class before and
after the stage.

.. code-block:: text

   step        setup_ps   hold_ps     lvt    lvt_uw     rvt    rvt_uw    slvt   slvt_uw slvt_%
   before          19.1       1.4   27942    517.14   34054     42.15    6862    504.09   9.97
   sized           14.5       0.9   27942    514.34   34054     41.05    6862    467.59   9.97
   vt               5.0       0.9   32566    557.46   34054     41.05    2238    192.94   3.25

   step     class        ends  worst_ps  end
   before   control      3554      48.4  u_rd_sched.position_y[31]
   before   datapath    11054      19.1  u_hfilt.product[232]
   before   macro        1420     166.9  u_win_buf.g_slice[1].u_sram_even wmask_in[16]
   after    control      3554      23.5  u_rd_sched.setup_limit_x[3]
   after    datapath    11054       5.0  u_cmd_if.g_entry[2].entry_q[71]
   after    macro        1420      72.1  u_win_buf.g_slice[0].u_sram_even wmask_in[40]

The stage's setup column carries the macros' margins and the reserve as
uncertainty, so it reads under the class table.

5. Power and area of S1 and S4
==============================

``signoff run --only power`` on both finals, at the sign-off's workload:

.. code-block:: text

   layout  total_mw  macros_mw  cells_mw  clock_mw  registers_mw  logic_mw  leakage_mw
   S1        61.072     39.918    21.154     4.897         8.859     7.399       1.410
   S4        61.111     39.918    21.193     4.986         8.870     7.337       1.388

Cell area without taps, by the cells' kind (the kit's LEF sizes over the
final DEF), against layout M:

.. code-block:: text

   layout  logic     clock  hold   repair  spares  total     without spares
   M       10,632.0  197.3  132.9  309.7       -   11,271.9  11,271.9
   S1      10,620.9  177.8   84.3  339.6   101.1   11,323.8  11,222.7
   S4      10,636.3  207.0   92.1  355.9   101.1   11,392.5  11,291.4

S4 meets the spread aim and misses the area aim by 19.5 um2, which its
tree (9.7 um2 over M's) and the setup repair's buffers (46.2 um2 over M's)
take. S1 meets the area aim and misses the spread aim. S4 was kept: the
spread is the aim that the plan set for this release, and the area miss is
0.17%. A recovery that sizes down to 10 ps in place of 15 ps on S4's eco
stage took 1.1 um2 more and raised SLVT to 3.45%, and was not kept.
