.. ============================================================================
.. design_review.rst : review findings against the plan
.. ============================================================================

=============================
Tukuche-RFU design review
=============================

1. Findings
===========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below was accepted, and the design carries its fix. The last column
names the testbench run (``+test=NAME``), the model case or the flow run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A synchronous reset never reaches registers behind a closed clock gate, so four core resets lose all four slots.
     - Every gate's enable is ORed with its domain's reset.
     - resets (each reset alone in mid-traffic, then full traffic and register read-back)
   * - DR-2
     - serious
     - With cmd_ready high during rst_cfg_n, a command copies base 0, width 0 and ratio 0.
     - cmd_ready goes low at the first clk_core edge that samples rst_cfg_n low, so a command accepted at that edge takes the registers as they stood before the reset. It stays low while rst_core_n is asserted and while CTRL.ENABLE is clear.
     - resets (cmd_valid held across rst_cfg_n, a command in the first cycle after it)
   * - DR-3
     - serious
     - Headers of 0 or 4 to 255 read past the slot, read errors are ignored, and overflowing widths decode the next tile's bits.
     - Tile reads only for headers 1 to 3 that returned OKAY, else 512 and a status flag. Bits past the units read as zero, with a flag.
     - malformed (headers 0, 4, 255, SLVERR and DECERR on header and tile beats, width overflow)
   * - DR-4
     - serious
     - Without the half-sample filter flag, a lone bright sample gives 10,230 where the standard gives 5,115.
     - One command bit carries the flag, and rfu_coef holds the alternative half-sample row, which replaces phase 8 only in a direction whose ratio is 16,384.
     - ratios (lone bright sample, flag set and clear, unscaled and scaled). Commands 62 to 72 of case ratios put the lone sample at phase 8 with the flag at ratios 20,480, 8,192 and 2,048 and with 16,384 in one direction only, among them a 64x64 block at (20,480, 16,384) whose beat 0 is 0x07F6.
   * - DR-5
     - serious
     - A header beat waiting for store space blocks tile beats behind it on the in-order channel.
     - A header read is issued only once store space for all its bytes is reserved.
     - backpressure (long pred_ready-low stretches, watchdog), workload
   * - DR-6
     - serious
     - Headers fetched after the previous tiles give 64 and 78 cycles per block.
     - Header reads run one command ahead, the header store holds two commands, six contexts are kept.
     - workload (cycles_per_block_1to1 at most 36, cycles_per_block_2to1 at most 64)
   * - DR-7
     - moderate
     - A ratio of 65,535 or a size of 0 grows the footprint past a slot.
     - Ratios are clamped to 2,048 to 32,768 and sizes raised to 8, with status flags.
     - malformed (clamp case: ratios 0, 2,047, 32,769, 65,535, sizes 0 and 1)
   * - DR-8
     - moderate
     - A reset of one side cuts a transfer that the other side has counted, and the tag reached no output.
     - Integration notes tie each neighbour to its reset. The tag returns on pred_tag with every beat.
     - basic and random (tag on every beat), interface description section 9
   * - DR-9
     - moderate
     - With scan_en held at 1 in the flow, shift hold between gated branches is never repaired.
     - The flow's constraints leave scan_en free. The functional mode holds it at 0, and the shift mode times it as an input.
     - sign-off timing in mode shift at SS and FF, scan_en's paths among them
   * - DR-10
     - moderate
     - Scaling window offsets fixed at zero put a stream with a left offset of 8 off by 8 samples.
     - Window offsets for the current picture and each reference, as the standard's clause applies them.
     - ratios and random (non-zero offsets on both pictures)
   * - DR-11
     - moderate
     - At ratio 1.25 the four lanes need four phases, so one lookup a cycle gives three lanes wrong taps.
     - One coefficient lookup for each horizontal lane.
     - ratios and random (scaled blocks checked sample by sample)
   * - DR-12
     - moderate
     - The intermediate value reaches 33,247 and wraps in 16-bit two's complement (1023s where the tap signs of row and column agree, at MV (8, 8)).
     - pred_data carries the value minus 8,192.
     - checker
   * - DR-13
     - moderate
     - A registered ready input takes a beat twice or loses one when ready toggles.
     - A ready input drives its output register's hold directly, with a two-entry skid buffer behind it.
     - backpressure (random ready patterns on every valid/ready port)
   * - DR-14
     - moderate
     - One row read a cycle with four lanes filters only columns 0 to 3.
     - Each row is held for ceil(8 / FILTER_LANES) cycles with the column group in the sideband.
     - every run at four lanes; the basic case at two and six lanes (make lanes)
   * - DR-15
     - moderate
     - Ungated macros draw about 5.7 mW each on their clock pins.
     - rclk and wclk are gated by the enables; straps are sized from measured macro power plus 2 mW.
     - sign-off power and IR drop
   * - DR-16
     - moderate
     - A core event between clk_cfg edges is never sampled, and a clk_cfg strobe acts twice.
     - Events are held until a clk_cfg edge takes them. No clk_cfg strobe crosses to clk_core.
     - cfgphase (both alignments of an error event and of a control write)
   * - DR-17
     - moderate
     - The unit table left no room for implementation cells, and the channels neared 58% density.
     - Implementation cells are estimated beside the unit table, the write data is registered one stage back from the macro pins, and the placed total is reconciled through FILTER_LANES.
     - first synthesis and placement (section 7 of the specification)

2. Second review
================

A second reading of the plan against the requirements worked the three cases
below through it. The first was a fault of the plan and of the design built
from it, and changed the command word after RTL freeze. The other two were
faults of the plan that the design had avoided. Each now has a directed test,
which passes on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-18
     - serious
     - A 64x64 prediction block at ratio 21,845, sent as 8x8 commands at their own positions, is scaled from each block's position. Column 56 lands at 1,195 in 1/16 samples where ITU-T H.266 clause 8.5.6.3.1 gives 1,194, because the standard scales the prediction block's origin once and adds xL times the step.
     - The command carries the origin in units of 4 samples, the 8x8 block's offset in units of 8 and a 1-bit tag (pred_tag is one bit). The offset times the step joins the position after the origin's rounding.
     - ratios (case pblock, 136 blocks, of which 48 of the review block's 64 differ under the old reading)
   * - DR-19
     - serious
     - A footprint whose every header is 0 or answered with an error issues no tile read. If the slot were taken on the first read and the header rows freed by reads, the block would never complete and cmd_ready would stay low.
     - None needed in the design. The slot is taken by the first tile dispatched, as a read or as a fill of 512, and header rows are freed as their tiles are dispatched.
     - malformed (case badfoot, two clamped corner footprints with header 0 and twelve error or malformed footprints in a row, then valid blocks)
   * - DR-20
     - serious
     - A command held in a skid buffer with all contexts busy copies its configuration only when a context frees, so a register write or rst_cfg_n after its acceptance changes it.
     - None needed in the design. No buffer stands ahead of the six contexts, cmd_ready is high only with a context free, and the copy is made at the accepting edge.
     - acceptance (registers rewritten after each of 24 acceptances with every context busy, rst_cfg_n alone after four, on both clock alignments)

3. Review of the 1.2 GHz grade
==============================

The plan of the 1.2 GHz grade was read against the requirements and the
measured figures of release 1.3, and the six cases below were worked through
it. Each was a fault of the plan. The last column names the run record that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-21
     - serious
     - Scaling the fabric port's 470 ps with the period gives 415 ps, but its 90 ps over an abutting port is the route across the decoder, which does not get faster. At 833 ps the parent needs 336 + 90 = 426 ps, so flat timing would miss by about 11 ps on every m_axi\_ path.
     - The m_axi\_ budget is 426 ps in the grade's limits and constraints (specification, section 5.1).
     - Sign-off port budgets at 833 ps (run 2026-12-21 grade trial, release 2.0)
   * - DR-22
     - moderate
     - The grade keeps the M9 straps while its power rises with frequency and SLVT. A drop found only at sign-off could call for a strap change, which breaks the drop-in abstract.
     - Static IR drop judged on the first routed trial at the grade's workload with 2.27 mW added to each macro. It read 2.51% (VDD) and 2.13% (VSS), so the lower straps and via stacks were kept.
     - Sign-off ir of layout F (run 2026-12-21 grade trial) and of layout H (release 2.0)
   * - DR-23
     - moderate
     - The outline is frozen at 45.86% utilization, and registers added by stage splits and upsizing raise it. The plan kept both the outline and the 46% figure.
     - The fixed outline governs. The grade's first synthesis starts it at 46.55%, reported and watched for density and overflow, not held to 46%.
     - Floorplan check and global route overflow (0) of layouts F, G and H
   * - DR-24
     - moderate
     - The command contexts' port paths had +62.1 ps at a 380 ps budget of 943 ps, about -4 ps at 336 of 833, and AXI4-Lite paths lose about 120 ps. Ports were not among the expected places.
     - The trial counted failing end points by class, ports by prefix. After the flow's repair no port failed, and the command link's inputs were the widest group under 30 ps behind the tree. They closed inside the block with the configuration still copied at the accepting edge.
     - Port classes in the grade trial, sign-off port budgets of layout H (release 2.0)
   * - DR-25
     - serious
     - A register in the decoder's row-to-row chain (the first sample of a row from the row above, two rows a cycle) makes a tile take four cycles, about 49 cycles per block unscaled and 93 at 2:1.
     - Stages only in feed-forward logic. No stage was needed, so the RTL is release 1.3's and every recurrence keeps its cycle.
     - Workload run, 32 and 49 cycles per block (release 2.0)
   * - DR-26
     - moderate
     - The plan allowed RTL changes only where Vt cannot close a path, yet spent SLVT only after the RTL changes, so no split could ever be justified.
     - The trial used the flow's sizing and Vt swaps as they stood. Nothing failed after them, at 11.89% SLVT cells, so no RTL change was made.
     - Failing end points by class, unit and depth, and SLVT share (run 2026-12-21 grade trial)

4. Review of the power and area recovery at 1.2 GHz
====================================================

The plan of release 2.1 was read against the requirements, the plan's
section on the recovery and release 2.0's measured figures and RTL, and the
five cases below were worked through it. Each was a fault of the plan. The
last column names the run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-27
     - moderate
     - The plan took 2.23 mW from gating registers that already have their own gates (the command contexts, 231 gates in the configuration registers), so 20.0 mW of standard-cell power was out of reach, and its 73.4 mW total disagreed with its own parts.
     - The aim is 21.0 mW for the standard cells and 74.42 mW in all. The baseline measurement came first and found a source that the plan lacked: every write cycle enabled all ten macros, 317.71 macro writes per block against 127.08 needed, 13.55 mW of the macros' power. Each macro's write clock now runs only for its own rows.
     - Run 2026-12-21 recovery baseline; sign-off power of the final layout (release 2.1)
   * - DR-28
     - serious
     - The macros' typical-only view times a setup of 50 ps and a clock-to-output of 240 ps at SS, against about 75 and 296 ps there. A recovery down to +5 ps on the paths into the macros would leave about -20 ps of real slack that the sign-off cannot see, and the paths from their outputs are short by 57 ps the same way.
     - Setup margins of 25 ps into the macro pins and 57 ps from their outputs at SS, derived in the specification (section 5.1.6), read from the sign-off's slacks by ``make check-setup-margin`` on release 2.0 first (no shortfall) and on every later layout, and held as constraints by the recovery stage.
     - Run 2026-12-21 recovery baseline (release 2.0 passes); margin check of the final layout
   * - DR-29
     - moderate
     - A macro clock branch taken from the root shares only the root buffer with the registers that write the macros, and the 5% derates on about 430 ps of unshared path cost about 21 ps at SS and 13 ps at FF, near the one-buffer trial that left 812 hold cells.
     - Each macro clock gate leaves the tree for a buffer chain from the lowest tree net that the registers driving its port share, above every register gate. The chain's length is set by the macro pins' hold slack at FF with the derates counted, and checked against the setup margins at SS. The flop tree is balanced on its own sinks.
     - Hold cells by class and the clock report of the final layout (runs/recovery_layout.rst)
   * - DR-30
     - moderate
     - The 160 crossing hold cells judged unneeded at nominal clock pin transitions sit on ends at +1 to +2 ps, and the clock pin range costs 1.8 to 2.0 ps, so an end left without its cell passes sign-off but fails the clock pin timing check.
     - Crossings are repaired from the eco stage on, once clk_cfg's root delays are set on extracted wires, with 2.0 ps more hold uncertainty for the worse end of the clock pin range. The tree stage's hold repair leaves them out, but its setup repair also pads hold without that exception, and padded 376 crossings on layout M, 176 of them on pins that meet the constraints without them. Covering the setup repair too is not in release 2.1.
     - Clock pin timing (crossings +7.8 ps hold FF at the range's worse end) and hold cells by class of layout M (release 2.1)
   * - DR-31
     - minor
     - The plan required every gate's enable ORed with its domain's reset and every mutant of the changed lines caught, but the candidate registers have no reset value, so a mutant dropping the reset term changes no port.
     - Gates in front of registers without a reset value have no reset term; the one gate whose registers have a reset value ORs it in, and its mutant is caught. Mutants of the changed lines that no port can show are listed with their reason.
     - ``make gating-mutants`` (84 mutants, 66 caught, 18 listed survivors) and the four-state reset simulation (release 2.1)

5. Review of the ECO-ready base at 1.2 GHz
==========================================

The plan of release 2.2 was read against the requirements, the plan's
section on the ECO-ready base, release 2.1's records and flow, and the
sign-off command's notes on ECOs and spares, and the five cases below were
worked through it. Each was a fault of the plan. The last column names the
run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-32
     - serious
     - The recovery leaves paths at +5.4 ps of setup at SS (u_addr_gen.acc_y[35]) and the write data into the macros at +1.1 ps of hold at FF. A metal-only fix can neither resize, swap a threshold nor add a cell, and a spare gate 15 um away costs 15 to 25 ps at SS with its detour, so a fix on such a path fails timing. The groups had no delay cell for a hold fix.
     - The recovery keeps +20 ps of setup at SS on paths that end at the control registers, or their slack before the stage where less (specification, section 8.7), and each group holds two hold delay cells (section 8.6).
     - Setup slack by end class of the final layout; the metal-only trial's delay cell
   * - DR-33
     - serious
     - The ECO rounds remove and replace fill. The base's fill was placed before the recovery swapped about 4,900 cells from SLVT to LVT, so a refill beside them differs from the base, and the frozen base-layer comparison, which counts fill, fails on any metal-only round.
     - The recovery refills after the threshold swap, and a metal-only round leaves every filler and tap in place.
     - The metal-only trial's frozen base layers
   * - DR-34
     - moderate
     - The trial planned a spare buffer pair, though a group holds one buffer, and the frozen base-layer comparison counts cells, places and fill but not wiring, so the wiring of other nets was never measured, while the router is known to move neighbours and clock trunks. No spare flip-flop or multi-input gate was used.
     - The trial uses an inverter pair, a NAND2 as an inverter, a delay cell and a spare flip-flop's data input, holds M8 and M9 as frozen layers, and reports the nets changed beyond the patch and the clock arrivals against the base.
     - The metal-only trial's run record
   * - DR-35
     - moderate
     - With every spare flip-flop on clk_core, a fix in the configuration registers would put a clk_cfg register into a clk_core chain, which the floorplan check reports as a fault, or need crossing logic that no group holds.
     - Groups over the configuration registers take a clk_cfg flip-flop, clocked from clk_cfg leaves and stitched into the clk_cfg chain (8 of 68 groups).
     - Scan chain check and scan shift through every chain on the final layout
   * - DR-36
     - moderate
     - The spare flip-flops join the chains, and each scan hop inverts, so chain lengths and output polarities change, while the plan told the decoder that it swaps only the netlist, parasitics and timing views. A shift test built from release 2.1's list unloads at the wrong length and polarity.
     - The scan chain list and both SDCs are named among the changed views, and the integration notes give the new chain lengths and polarities.
     - Rebuilt views, scan shift and the integration notes

The hold cell aim of 1,000 had no basis in release 2.1's sources: 176
crossing cells were found unneeded, and the 661 port cells pad input buses
that need 20 to 30 ps at FF. The aim is at most 1,500 hold cells, with no
cell on an end that meets its margins without it.
