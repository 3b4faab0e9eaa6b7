.. ============================================================================
.. README.rst : ECO revision of Tukuche-RFU (release 1.3)
.. ============================================================================

============
ECO revision
============

Release 1.3 is release 1.2 with one change of function, made as a functional
ECO on release 1.2's routed database. A header byte of 0 in an OKAY header
beat now marks an empty tile, which sets STATUS.HDR_EMPTY (bit 6) in place of
HDR_BAD, and ID reads 0x5246_0101. Samples, their order and tags, the read
requests and the cycles per block are those of release 1.2. The interface
description gives both revisions (sections 3 and 5).

rtl/, tb/, model/, tests/, constraints/ and the stage scripts of release 1.2
are not changed. The changes of the revision stand as patches, which make
applies in this order to a copy in build/eco/src (``make eco-src``).

=================  ===========================================================
Patch              Change
=================  ===========================================================
rtl.patch          Header store codes, item_empty, evt_hdr_empty, the wider
                   event stretch and STATUS, and the ID
model.patch        Reference model and case generator, with the regenerated
                   cases and four new ones
tb.patch           Testbench: the new rules and the directed cases below
=================  ===========================================================

1. Header store
===============

The header store keeps three bits for each tile, as in release 1.2. The code
of an error beat, which release 1.2 left to the header byte, is fixed at
3'b011, and 3'b000 now means an empty tile, so the store needs no new bit.
A header of 0 in an OKAY beat already gave units 0, so its code is built by
clearing the OKAY bit, and an error beat's code by setting both unit bits.
The dispatch stage decodes item_resp_err and item_empty from the code, and
the read requests, which depend on the fill bit and the units of tiles that
are read, are those of release 1.2.

2. Testbench
============

The testbench of the ECO revision is release 1.2's testbench with
eco/tb.patch applied, and its test data are the cases that the patched
reference model writes (eco/model.patch). It keeps the twelve runs and their
names, expects ID 0x5246_0101 wherever release 1.2 reads the ID, and adds its
checks of the new rules to the runs malformed, resets and cfgphase. Every
case now also holds flags.hex, the STATUS flags that each command raises when
it is sent alone, and cases malformed and badfoot expect STATUS 0x7C and
0x4C. The samples of every block, the order of the read bursts and the
workload's cycles per block are checked as in release 1.2.

The sweeps use command 0 of case empty, whose footprint is one corner tile of
header 0, and count their offsets from the cycle in which its header beat is
due. The new checks are listed below.

==============================================  ===============================================  ==========
Check                                           Expected                                         Run
==============================================  ===============================================  ==========
Case empty, each command alone: a header 0      HDR_EMPTY only, all samples 8,192 for the        malformed
tile alone in its footprint, commands without   corner tile, no read of an empty tile, the
an empty tile, and one empty tile among tiles   model's samples elsewhere
that are read
Case emptymix, each command alone: header 0     0x44 with both bytes, 0x04 with the value        malformed
beside 4, 8, 16, 32, 64, 128, 255 or 0 in one   alone, 0x40 with the 0 alone (0x40 throughout
header beat and one footprint                   for the pair of zeros)
Case emptyerr, each command alone: header 0     HDR_RESP_ERR only, and HDR_EMPTY as well where   malformed
and 200 in beats with SLVERR and DECERR         the footprint holds a 0 in an OKAY beat
Case emptyfoot: twelve footprints of header 0   Every block returned (8,192 in the empty         malformed
tiles only in a row, then valid commands        footprints), no stall, STATUS 0x40
An empty header beat on each clk_core edge of   HDR_EMPTY, kept by a write of 1 to every other   cfgphase
a clk_cfg cycle                                 flag, cleared by a write of 1 to it
A write of 1 to HDR_EMPTY at twelve clk_cfg     A read at the applying edge and a later read     cfgphase
edges around the edge that sets it              show the flag in exactly one, and at the
                                                setting edge (8 cycles after the beat) the
                                                flag stays set
rst_cfg_n alone at twelve offsets with          STATUS 0 or 0x40, read from the first cycle      resets
commands 0 to 4 in flight and the event on      after the reset, and kept only by resets that
its way, registers written and STATUS read      end before the event (up to 8 cycles), never
from the first cycle after it                   again once lost (from 10 cycles); every block
                                                as configured at its acceptance
rst_core_n alone at twenty offsets around the   STATUS 0 after the write and after command 1,    resets
event, HDR_EMPTY cleared while it is held,      a read in the reset that turns from clear to
command 1 offered in the first cycle after it   set once (at 8 cycles) and never back
ID                                              0x5246_0101                                      basic,
                                                                                                 malformed,
                                                                                                 backpressure,
                                                                                                 resets,
                                                                                                 cfgphase
==============================================  ===============================================  ==========

The targets below are in eco/bench.mk and build in build/eco_tb. The table
gives each target with its result on the patched copy.

==================  ===============================================  ===============================================
Target              Function                                         Result
==================  ===============================================  ===============================================
eco-bench           Every run in Verilator on the patched copy,      12 of 12 runs pass in 13.2 s together (11.4 s
                    and the workload's figures against release       for release 1.2's bench), 32 and 49 cycles per
                    1.2's bench on release 1.2's RTL                 block (1:1 and 2:1), as in release 1.2
eco-bench-frozen    The patched bench on release 1.2's RTL. It       basic, malformed, backpressure (both seeds),
                    passes only when the listed runs fail, with      resets and cfgphase fail with ID and header 0
                    errors of the ID and of header 0 alone, and      errors only, the other six runs pass
                    the others pass
eco-mutants         17 mutants of the changed lines of               17 of 17 caught
                    eco/rtl.patch (eco/mutants.txt), each on a
                    copy of the patched RTL
eco-cases           The copy's cases against what the patched        Equal, self-check passed, perturbed
                    generator writes, with its self-check            self-check failed as it must
==================  ===============================================  ===============================================

Each target was run once on a bad input and failed, as the table shows.

==================  ==============================================  ===============================================
Target              Bad input                                       Reported
==================  ==============================================  ===============================================
eco-mutants         A mutant that changes nothing                   noop survived, caught 0/1
eco-mutants         A mutant whose text is not in the file          0 matches of the text, no run
eco-bench-frozen    The patched RTL in place of release 1.2's       UNEXPECTED PASS for the six runs that must fail
eco-cases           A copy of the cases with STATUS 0x44 for        empty/status.hex differs
                    case empty
eco-figures         A workload figure of 50 for the 2:1 stream      cycles_per_block_2to1 CHANGED
==================  ==============================================  ===============================================

Release 1.2's testbench description notes that a flag set and cleared in the
same clk_cfg cycle is not checked. The patched testbench finds that cycle
from the ports and checks it for HDR_EMPTY only. The lane count top
(tukuche_rfu_lanes_tb) and the four-state simulation were not run on the
patched copy.

3. ECO stage
============

``make eco`` builds the revision's layout in build/eco from release 1.2's
final database in build/flow, which make rebuilds first. Each step saves its
database.

==========  ==================================================================
Step        Function
==========  ==================================================================
synth       The patched RTL synthesized by the frozen script and constraints
compare     The frozen and patched RTL compared in Yosys signal by signal, and
            the registers that an unproven signal reaches listed
            (flow/eco_compare.py). The equivalence checker stops at the first
            difference, so it can't give that list.
patch       Each listed register whose next state differs from the layout's,
            with its fan-in from the patched synthesis down to nets that the
            layout has (flow/eco_patch.py). Both netlists are simulated on the
            same random register states, and every net taken from the layout
            is proved equal by a SAT solver
function    The patch put into the routed database, the dead gates swept, the
            new cells placed near the cells that they join with every other
            cell locked, the new flops clocked from the nearest leaf of their
            clock and stitched ahead of the nearest flop of a chain of the same
            clock, and the changed nets routed again (flow/eco_function.tcl)
repair      Repair on the extracted wires with every unchanged cell locked,
            and the changed nets routed again (flow/eco_timing.tcl)
final       Database, netlist, SPEF and GDS
==========  ==================================================================

``make eco-changes`` lists the cells added, removed, resized and moved and the
nets routed again against release 1.2 (flow/eco_changes.py), fails where the
power grid differs, and checks that signoff/tukuche_rfu_eco.frozen.toml, the
sign-off's exceptions to the frozen layout, is what it writes. ``make
eco-handoff`` builds the revision's views, checks that the LEF and the pin list
equal release 1.2's and runs the abstract and parent pin access checks on
them. ``make eco-signoff`` runs the sign-off command on
signoff/tukuche_rfu_eco.toml and the project's own checks on the ECO's layout.
It is part of ``make signoff``.
