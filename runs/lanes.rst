.. ============================================================================
.. lanes.rst : size and throughput over FILTER_LANES
.. ============================================================================

=======================================
Run 2026-12-19: FILTER_LANES 2 to 6
=======================================

1. Run
======

The full RTL was synthesized at each lane count with the flow's synthesis
script (``FILTER_LANES=N``, results in build/size/lanesN), and the workload
run of the lanes testbench (tb/tukuche_rfu_lanes_tb.sv, ``+test=workload``)
measured the throughput at each count in Verilator.

2. Results
==========

The table gives the synthesized cells and the measured cycles per block.

==============  ===========  ===========  ==================  ==================
FILTER_LANES    Cells        Registers    1:1 (target 36)     2:1 (target 64)
==============  ===========  ===========  ==================  ==================
2               45,667       13,493       60                  88
3               52,284       14,053       45                  66
4               58,422       14,511       32                  49
5               64,578       15,071       32                  49
6               71,000       15,631       32                  49
==============  ===========  ===========  ==================  ==================

3. Decision
===========

Four lanes is the smallest count that meets both throughput targets, so the
design keeps FILTER_LANES = 4. Three lanes misses both (45 and 66 cycles)
because each row is then held for three cycles, and two lanes matches the
specification's remark that the horizontal pass then limits the unscaled case
to about 64 cycles. Five and six lanes gain nothing, because the horizontal
pass still needs two cycles a row, and the decoder and the read bandwidth bound
the rest. The placed count at four lanes (61,747 cells and 3,980 taps) stays
above the 50,000 of the requirements, which is listed as a miss in the
README.
