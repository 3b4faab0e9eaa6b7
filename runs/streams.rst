.. ============================================================================
.. streams.rst : block latency, blocks in flight and throughput over streams
.. ============================================================================

=======================================================
Run 2026-12-22 streams: latency and throughput streams
=======================================================

1. Run
======

The specification gave about 190 cycles from acceptance to the last beat and
about six commands in flight, and its throughput targets were measured on the
two workload cases alone. This run measures the latency of every block, the
blocks in flight and the cycles per block of other streams, on the RTL at
commit 5722c60, whose cycle counts equal those of the earlier RTL.

``make streams`` (scripts/streams.mk) writes the streams with
scripts/streams.py into build/streams/cases, copies the testbench into
build/streams/tb and adds three runs and the plusarg ``+latency`` to the
copy, builds it at four lanes and the lanes testbench at two, checks that
neither build read the locked testbench, and runs every stream at 48 and 55
cycles to the first read beat. Every run must end in BENCH PASS, so every
block is also checked against the reference model. The runs are:

* stream: one stream with cmd_valid and pred_ready held high, measured as the
  workload run measures, with the acceptance and completion cycle of every
  block;
* alone: every block of a stream sent alone after the one before has
  finished;
* hold: pred_ready low from the start of a 48-command stream, then one beat
  let out at a time, each followed by 300 cycles, with the blocks in flight
  printed after each.

The streams at other positions are the workload generator at seeds 1 to 6 on
the workload cases' pictures. The largest footprints (3 x 5 tiles unscaled,
4 x 7 at 2:1) are drawn at random 4-aligned positions and motion vectors
within 12 samples, on the workload cases' pictures or on pictures whose
tiles all need two units, at seeds 1 to 3. Every stream holds 48 blocks. The
cycles per block are the testbench's quotient before it rounds up: cycles
between the completions of blocks 8 and 43, divided by 35.

2. Report lines
===============

Lines from build/streams/summary.txt::

    hold_workload_1to1_48                    in flight with pred_ready held low 15, at most 16 while beats are let out one at a time
    hold_workload_2to1_48                    in flight with pred_ready held low 14, at most 15 while beats are let out one at a time
    alone_lanes4_largest_2to1_two_s1_48      lone blocks 48, latency 254 to 261, mean 254.9
    alone_lanes2_largest_2to1_two_s1_48      lone blocks 48, latency 300 to 307, mean 300.9
    stream_workload_1to1_48                   31.14 cycles/block  latency  405 to  436, mean 421.9  in flight at most 14
    stream_workload_2to1_48                   48.43 cycles/block  latency  585 to  688, mean 643.9  in flight at most 14
    stream_largest_2to1_two_s1_48             64.00 cycles/block  latency  746 to  819, mean 800.4  in flight at most 13
    stream_largest_1to1_two_s3_55             37.23 cycles/block  latency  479 to  509, mean 494.0  in flight at most 14

3. Blocks in flight
===================

The unit frees a command context once the address generator has taken the
command into its queue, so the bound on blocks in flight is set by the
queues behind the contexts. Counted from the input, these are six contexts
(rfu_cmd_if), five command queue entries and the job register (rfu_addr_gen),
the job setup of the read scheduler (rfu_rd_sched), two vertical jobs
(rfu_vbuf), the later of them the job whose rows the horizontal pass reads,
and the last beats of one more block in the vertical filter and the output
stage (rfu_vfilt, rfu_out). These hold at most 16 blocks. A third vertical
job can wait in the read scheduler only once the second has read all its
rows, which needs more row credits than the four that the vertical buffer
grants ahead of the first job's end, and the stages behind the vertical
buffer hold fewer than sixteen beats.

With pred_ready held low from the start, 15 blocks are taken unscaled and 14
at 2:1. From the queue sizes, unscaled the first block's 15 rows can all
reach the vertical buffer before its output stalls, so the next job starts
its horizontal pass, while at 2:1 its 23 rows cannot. This was inferred, not
traced. When the beats are let out one at a time, so that a block's last
beats sit in the output stage while the next two jobs are queued, 16 blocks
are in flight unscaled (97 of 526 samples) and 15 at 2:1. The sustained
streams reach 14.

4. Results
==========

The table gives the earlier statements against the measured figures, with
the first read beat at 48 cycles and four lanes unless stated.

=======================================  ================  =====================================
Quantity                                 Stated before     Measured
=======================================  ================  =====================================
Lone block, acceptance to last beat      about 190         183 to 254 (workload cases),
                                                           up to 261 (largest, two-unit, 2:1)
Lone block at two lanes                  not stated        215 to 300 (workload cases),
                                                           up to 307 (largest, two-unit, 2:1)
Sustained block, workload, 1:1 and 2:1   not stated        405 to 436 and 585 to 688
Blocks in flight, sustained workload     about six         up to 14
Blocks in flight, any traffic            not stated        16 by count of the queues, 16 reached
Workload, cycles per block, 48 cycles    32 and 49         31.14 and 48.43 (32 and 49 rounded up)
Workload, cycles per block, 55 cycles    33 and 50         32.40 and 49.74 (33 and 50 rounded up)
=======================================  ================  =====================================

The cycles per block of the other streams are given below, as a range over
their seeds.

==================================  ======  ==============  ==============  =================
Stream                              Ratio   48 cycles       55 cycles       Read beats a block
==================================  ======  ==============  ==============  =================
Workload cases                      1:1     31.14           32.40           23.2
Workload cases                      2:1     48.43           49.74           40.1
Other positions, seeds 1 to 6       1:1     30.63 to 31.20  31.80 to 32.74  20.3 to 24.0
Other positions, seeds 1 to 6       2:1     47.09 to 50.49  48.46 to 51.57  37.2 to 44.6
Largest, seeds 1 to 3               1:1     34.97 to 35.34  36.37 to 36.54  29.4 to 29.8
Largest, seeds 1 to 3               2:1     63.49 to 63.60  64.49 to 64.63  54.5 to 55.4
Largest, two-unit, seeds 1 to 3     1:1     35.34 to 35.71  37.09 to 37.23  35.3 to 35.6
Largest, two-unit, seeds 1 to 3     2:1     63.80 to 64.00  64.80 to 65.03  63.7 to 64.2
==================================  ======  ==============  ==============  =================

The workload cases average 11.2 tiles a block unscaled and 20.5 at 2:1, and
the other positions 10.6 to 11.6 and 19.4 to 22.3. The targets of 36 and 64
cycles per block hold for the workload's mix at both latencies. The
measured streams of the largest footprints stay within them at 48 cycles
and exceed them at 55. Their positions are 4-aligned, so their header rows
cross a 16-byte boundary less often than at other positions or header
bases, and the figures are not bounds.

5. Not checked
==============

The blocks in flight are counted by the testbench between acceptance and the
last beat, and their peak is taken at every acceptance, where the count
rises. The bound of 16 rests on the count of the queues and on these
stimulus patterns, not on a proof. No stream with raw tiles, empty
or malformed headers, or memory gaps was run, and the lone-block latency at
55 cycles was measured (14 cycles more than at 48) but is not used in the
documents.
