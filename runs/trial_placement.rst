.. ============================================================================
.. trial_placement.rst : first synthesis to detailed placement
.. ============================================================================

============================================
Run 2026-12-19: first synthesis to placement
============================================

1. Run
======

The full RTL at FILTER_LANES = 4 was synthesized at SS and taken through the
floorplan, scan flop swap, power grid, global placement, chain stitching and
detailed placement with repair (``make clean-flow; make detail;
make check-floorplan; make timing-modes``). Clocks are ideal.

2. Results
==========

The figures below are from the stage reports of that run.

============================  ===================  =====================
Figure                        Synthesis            Detailed placement
============================  ===================  =====================
Cells                         58,422               61,747 and 3,980 taps
Registers                     14,511               14,511
Setup WNS, func, SS           -205 ps (no repair)  +26.0 ps, TNS 0
Hold WNS, func, FF            not timed            -7.3 ps, TNS -174.8 ps
Setup WNS, shift, SS          not timed            +5,414.8 ps
Hold WNS, shift, FF           not timed            +13.6 ps
Starting utilization          45.81%               47.33%
SLVT share                    8.3%                 6.5%
============================  ===================  =====================

The worst setup paths after placement are an input budget into the read
master and the two filter multipliers:

.. code-block:: text

   26.0 ps  m_axi_rlast -> u_axi_rd.tag_count[5]
   26.9 ps  u_vfilt.product[22][3] -> u_vfilt.res_data[47]
   28.5 ps  u_hfilt.coef[233] -> u_hfilt.product[539]

3. Diagnosis
============

Placed timing is within the 5% goal (47 ps) with no RTL change, so the long
paths that the unit-level syntheses had found were already cut by the unit
pipelines. The hold misses at FF are expected before the clock tree, since
hold repair runs after it. The stitched netlist was proved equivalent to the
RTL with scan_en held at 0.

4. Not checked
==============

No clock tree, routing, IR drop, antenna, DRC or LVS. The layout tool's timer reads
the functional constraints about 34 ps more pessimistically than OpenROAD
once scan_en is held by case analysis, so the flow times with scan_en free
and the sign-off modes are timed in OpenROAD (tools/README.rst).
