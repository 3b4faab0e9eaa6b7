.. ============================================================================
.. recovery_baseline.rst : where release 2.0's power goes, and its margins
.. ============================================================================

======================================================
Run 2026-12-21 recovery baseline: release 2.0 measured
======================================================

1. Run
======

Release 2.0's layout H was built again by ``make signoff`` on a clean clone
of commit b469aa8 (tag v2.0 and its records). The sign-off gave SIGNOFF PASS
with the figures of release 2.0, and the layout's power, clock tree, hold
cells and setup margins were then read from that run with the project's own
scripts, before anything was changed:

* ``make power-breakdown`` (scripts/power_breakdown.py) sums the sign-off's
  per-instance power of the workload by unit and kind, by gating group with
  the share of the workload that each gate's enable is low (one less the
  duty of its ENA pin in the sign-off's activity), leakage by threshold
  voltage, and each macro's reads and writes per block against what the
  data flow needs (the reference model on the two workload cases).
* ``make added-cells`` counts the hold cells by class and by the stage, and
  so the estimate, that inserted each.
* scripts/clock_branches.tcl gives the flop tree's sinks, levels and
  arrivals by branch and gate on the final extraction at SS.
* ``make check-setup-margin`` and ``make check-hold-margin`` read the margins
  of the specification, sections 5.1.2 and 5.1.6, from the sign-off's slacks.

The power figures are at the typical corner, as the sign-off takes them,
and rest on the macros' typical-only model, so they are estimates.

2. Power by kind
================

The kinds add up to the sign-off's own internal, switching, leakage, clock,
sequential and combinational figures within 0.01 uW, which the script
checks, and reproduce release 2.0's record.

=============================  ======  ==========  =====
Kind                           Cells   Power uW    Share
=============================  ======  ==========  =====
Clock tree                     982     4,808.1     21.6%
  clk_core above the gates     301     3,317.4
  clk_cfg above the gates      69      506.3
  below register gates         612     984.4
Clock gates                    353     536.7       2.4%
  register gates               333     291.5
  macro gates                  20      245.2
Registers                      14,540  9,360.2     42.1%
  gated                        11,455  3,485.4
  ungated, clk_core            3,070   5,863.4
Hold cells                     1,512   304.7       1.4%
Other logic                    49,624  7,220.3     32.5%
  LVT                          11,387  1,954.1
  RVT                          30,784  4,274.9
  SLVT                         7,453   991.4
Standard cells                 67,011  22,229.9
Macros, Liberty                10      30,718.8
=============================  ======  ==========  =====

Leakage is small at the typical corner: 160.2 uW for the standard cells, of
which the SLVT cells (11.63% of them) draw 102.4 uW and the register gates,
almost all SLVT, 17.0 uW.

3. Gating groups
================

The registers behind gates draw 0.30 uW a flop in the address generator
against 1.53 uW ungated, and most gated groups are closed for over 97% of
the workload. The ungated flops by unit are given below.

============  =====  ===================  ========  ========
Unit          Flops  With an enable mux   Idle      Power uW
============  =====  ===================  ========  ========
u_addr_gen    541    532                  316       826.4
u_tile_dec    866    29                   18        1,773.8
u_hfilt       837    0                    258       1,475.3
u_align       320    0                    0         772.8
u_rd_sched    315    16                   77        677.8
u_axi_rd      118    103                  43        204.3
other units   88     35                   64        144.5
============  =====  ===================  ========  ========

Idle counts the flops of registers whose every bit changes in fewer than 5
of 100 cycles. The address generator's 541 flops, of which 532 load under an
enable, are the plan's source. The largest idle register elsewhere is the
horizontal filter's coefficient register (256 flops, 371 uW, no enable),
then the read scheduler's phase, limit and set registers (77 flops, 112 uW).
The busy datapath registers without a gate (the filter products, the tile
decoder's stages, the tap windows) change on a fifth to a quarter of the
cycles, and a gate on them was not estimated.

4. Macro accesses
=================

Each write cycle enabled all ten macros, while a tile row covers two of a
bank's five, and each row read enabled the bank's five macros, of which the
horizontal taps need 3.1 at 1:1 and 4.2 at 2:1.

======================  ========  ======  =====
Access per block        Measured  Needed  Ratio
======================  ========  ======  =====
Row reads (one bank)    18.50     17.42   1.06
Macro reads             92.50     65.78   1.41
Write cycles            31.77     31.77   1.00
Macro writes            317.71    127.08  2.50
======================  ========  ======  =====

At the macros' energy of 1.348 pJ a clock transition, the writes beyond the
need draw 13,554 uW and the reads beyond it 1,900 uW, of the macros' 30,719
uW. The writes are the largest source that the measurement shows, and the
plan's list lacked it (DR-27). A write with no mask bit set changes no word,
so each macro's write clock can run only for the rows that it holds
without a register or macro word changing value. The reads can't be cut so:
the read register loads all 320 bits after a read, and a macro left unread
would give it its previous output, which changes the register's value.

5. Hold cells
=============

The hold cells of layout H by the path that they pad, and the stage whose
estimate inserted each, are given below (``make added-cells``). The tree
and global route stages repair on estimated wires, the eco stage on the
routed layout's extraction.

.. code-block:: text

   class                      cells  detail   cts  groute  eco
   scan hop                     183       0   115      22   46
   clk_core                      27       0    16       4    7
   clk_core/clk_cfg crossing    177       0   176       0    1
   macro pin                    467      36   310      62   59
   port                         658       0   409     236   13
   total                       1512      36  1026     324  126

Each cell's padded pin was timed again on the final wires without the cells
of its own and later stages. At the tree stage, 160 of the crossings' 176
cells sit on pins that meet the constraints without them, against 5 of 115
scan hops and 7 of 310 macro pins. That stage set clk_cfg's root delays on
estimated wires, and the eco stage found them up to 30 ps off on the
extracted ones (flow/eco.tcl), so the crossings were padded against a clock
balance that the final layout does not have. The port class took 409 cells
at the tree stage and 236 at global routing, for the inputs' minimum delay
of 0 and 14 ps of hold uncertainty.

6. Flop tree
============

The tree's sinks by depth at SS, on layout H's extraction, are given below
(scripts/clock_branches.tcl).

========  =====  ======  =====  ======
Clock     Depth  Flops   Gates  Macros
========  =====  ======  =====  ======
clk_core  4      0       6      0
clk_core  5      0       40     0
clk_core  6      0       24     20
clk_core  7      678     52     0
clk_core  8      11,241  0      0
clk_cfg   7-9    0       231    0
clk_cfg   10     2,621   0      0
========  =====  ======  =====  ======

The clk_core flops arrive between 237.0 and 272.7 ps. The whole 35.7 ps of
spread lies in the 3,070 flops on the free tree, and in the two branches
that hold the moved macro gates (clknet_3_0 and clknet_3_3, 29.8 and 34.9
ps), whose upper nets carry the gates' wires to the macro band. The flops
behind each register gate spread by 0.1 to 9.4 ps.

The registers that drive each macro port share the tree down to depth 2
(the read ports, eight registers of the read scheduler) and depth 3 (the
write ports, 72 or 73 registers of the window buffer).

7. Setup and hold margins
=========================

No shortfall was found. Release 2.0 therefore carries no latent miss of the
macro setup margins, and no earlier release does by the same reading.

.. code-block:: text

   setup slack beyond the constraints, by class
   mode   corner class          ends  worst_ps  needs_ps  short  worst end
   func   SS     macro input    1420     104.3        25      0  u_win_buf.g_slice[2].u_sram_odd.u_macro/wmask_in[0]
   func   SS     macro output    320     217.6        57      0  u_win_buf.rd_data[214]$_DFF_P_/D
   func   SS     rest          29233      17.1         0      0  u_hfilt.product[466]$_DFF_P_/D
   CHECK setup_margin_shortfalls 0 0 PASS

   hold slack beyond the constraints, by class
   func   TT     macro input    1420      24.3         2      0  u_win_buf.g_slice[3].u_sram_even.u_macro/wdata_in[53]
   func   SS     macro input    1420      60.4        25      0  u_win_buf.g_slice[3].u_sram_even.u_macro/wdata_in[53]
   func   SS     rest          29553      17.0         5      0  u_cmd_if.g_entry[3].entry_q[33]$_DFF_P_/SI
   CHECK hold_margin_shortfalls 0 0 PASS

8. What follows
===============

The sources taken in release 2.1, each in runs/recovery_layout.rst:

* the macros' write clocks, gated by the columns that each row covers
  (13.55 mW of macro power)
* the address generator's ungated registers (0.83 mW)
* the clock tree, with the macro gates off the upper nets (DR-29)
* the hold cells, judged where their need is (DR-30)
* the SLVT cells that paths with slack do not need, and cells that can be
  sized down (the recovery stage)

The reads of unneeded macros (section 4) and the busy datapath registers,
whose gate was not estimated, were not taken.
