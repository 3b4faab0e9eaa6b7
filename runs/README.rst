.. ============================================================================
.. README.rst : table of layout runs
.. ============================================================================

==================
Tukuche-RFU runs
==================

Every layout run that decided something is listed below, with a record of its
own where it changed the design or the flow. Slacks are at SS in mode func
unless a column says otherwise. Hold is at FF. Before the clock tree, clocks
are ideal and wires are estimated from placement.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 10 10 10 12

   * - Run
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold WNS ps
     - Overflow
     - DRC
     - Area um2
     - Record
   * - 2026-12-19 trial
     - detailed placement
     - +26.0
     - 0
     - -7.3
     - not run
     - not run
     - 10,735.7 cells
     - trial_placement.rst
   * - 2026-12-19 lanes
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 9,882.8 to 13,202.8 with macros
     - lanes.rst
   * - 2026-12-20 layout A
     - GDS, full sign-off
     - +26.1 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 1 (M6)
     - 257
     - 11,371.4 cells
     - first_full_pass.rst
   * - 2026-12-20 layout B
     - GDS, partial sign-off
     - +24.3 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - not finished
     - 11,486.4 cells
     - first_full_pass.rst
   * - 2026-12-20 drc_check
     - GDS, DRC only
     - not run
     - not run
     - not run
     - 0
     - 0
     - not recorded
     - via_stacks.rst
   * - 2026-12-20 layout C
     - GDS, full sign-off, PASS
     - +24.5 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 11,546.8 cells
     - second_review.rst
   * - 2026-12-20 clean rebuild
     - make signoff from a clean clone, PASS
     - +24.5 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 11,546.8 cells
     - second_review.rst
   * - 2026-12-20 base
     - layout C rebuilt; sign-off slack and power only
     - +24.5 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - not run
     - 11,546.8 cells
     - closure.rst
   * - 2026-12-20 trial 1
     - GDS, flow figures only
     - +15.7 (flow)
     - 0
     - +8.6 (flow)
     - 0
     - not run
     - 11,551.9 cells (flow)
     - closure.rst
   * - 2026-12-20 trial 2
     - GDS, sign-off slack only
     - +21.1 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - not run
     - 11,198.5 cells (flow)
     - closure.rst
   * - 2026-12-20 trial 3, not kept
     - GDS, flow figures only
     - +26.3 (flow)
     - 0
     - +0.5 (flow, 14 ps hold uncertainty)
     - 0
     - not run
     - 11,325.7 cells (flow)
     - closure.rst
   * - 2026-12-20 layout D
     - make signoff from a clean clone, PASS; release run
     - +21.1 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 11,059.3 cells
     - closure.rst
   * - 2026-12-20 views 1.1
     - hand-off views of layout D, Liberty models and abstract check
     - not run
     - not run
     - not run
     - not run
     - not run
     - 11,059.3 cells
     - timing_model.rst
   * - 2026-12-20 pin_access
     - hand-off views of layout D, parent pin access run
     - not run
     - not run
     - not run
     - not run
     - parent route: 20 (1.0 LEF), 0 (cut-out LEF)
     - 11,059.3 cells
     - pin_access.rst
   * - 2026-12-20 clock pins
     - layout D timed over the clock pin transition range, 5 cases x 2 modes
     - +21.1 (sign-off timer, every case)
     - 0
     - +3.8 (sign-off timer, every case)
     - not run
     - not run
     - 11,059.3 cells
     - clock_pins.rst
   * - 2026-12-20 release 1.1
     - make signoff from a clean clone, PASS; release run
     - +21.1 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 11,059.3 cells
     - release_1_1.rst
   * - 2026-12-20 hold trials (g1, g3, c12, x1, x2, s1, v2 to v5)
     - GDS from the stage named in hold_repair.rst; s1 through the sign-off's slack checks
     - +16.8 to +28.0 (layout tool)
     - 0
     - g3, s1, v5: 0 or more against the new margins; g1, c12: 38 and 138 ends short (sign-off timer)
     - 0, but v5: 1 (M2)
     - 0
     - 11,170.5 to 11,247.3 with taps (layout tool)
     - hold_repair.rst
   * - 2026-12-20 layout E
     - GDS, full sign-off with the hold margin
     - +23.8 (sign-off)
     - 0
     - +0.7 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,068.4 cells
     - hold_repair.rst
   * - 2026-12-20 release 1.2
     - make signoff from a clean clone, PASS; release run
     - +23.8 (sign-off)
     - 0
     - +0.7 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,068.4 cells
     - release_1_2.rst
   * - 2026-12-21 ECO trials (keys, signatures, flow round, ports)
     - ECO on layout E to GDS; sign-off runs as named in eco_1_3.rst
     - +0.9 (flow round, layout tool) to +23.6 (sign-off)
     - 0
     - +0.7 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,088.8 cells
     - eco_1_3.rst
   * - 2026-12-21 release 1.3
     - make signoff from a clean clone, PASS on both configurations; release runs
     - +23.6 (sign-off)
     - 0
     - +0.7 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,088.8 cells
     - release_1_3.rst
   * - 2026-12-21 grade trial, layout F
     - GDS at 833 ps, full sign-off (views and record not built)
     - +16.5 (sign-off)
     - 0
     - +1.5 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,401.8 cells
     - grade_trial.rst
   * - 2026-12-21 tree trials (gates one buffer up, gates placed beside the buffer)
     - GDS at 833 ps, hold cells counted, not signed off
     - +14.7 and +10.1 (layout tool)
     - 0
     - +1.5 and +1.1 (layout tool)
     - 0
     - 0
     - not recorded
     - grade_layout.rst
   * - 2026-12-21 layout G
     - make signoff, PASS; own check reset_x_netlist failed
     - +15.9 (sign-off)
     - 0
     - +2.3 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,240.2 cells
     - grade_layout.rst
   * - 2026-12-21 layout H
     - GDS; make signoff on a clean clone of 0932599, PASS with every own check
     - +17.1 (sign-off)
     - 0
     - +2.2 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,233.1 cells
     - grade_layout.rst, release_2_0.rst
   * - 2026-12-21 release 2.0
     - make signoff from a clean clone of tag v2.0, PASS with every own check; release run, PASS with the record check
     - +17.1 (sign-off)
     - 0
     - +2.2 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,233.1 cells
     - release_2_0.rst
   * - 2026-12-21 recovery baseline (release 2.0 rebuilt)
     - make signoff on a clean clone of b469aa8, PASS; power, tree, hold cells and margins measured
     - +17.1 (sign-off)
     - 0
     - +2.2 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,233.1 cells
     - recovery_baseline.rst
   * - 2026-12-21 layouts I and J
     - global route (I); eco and a first recovery (J); not signed off
     - +7.5 and +13.0 (layout tool)
     - 0
     - -33.1 and +0.6 (layout tool)
     - 0
     - 0 (J)
     - 11,467.4 and 11,350.6 with taps
     - recovery_layout.rst
   * - 2026-12-21 layout K
     - GDS; sign-off stopped on a netlist name clash
     - +9.1 (layout tool)
     - 0
     - +1.0 (layout tool)
     - 0
     - 0
     - 11,334.6 with taps
     - recovery_layout.rst
   * - 2026-12-21 layout L
     - GDS; sign-off run, failed only rebuilt and record (views and figures not yet committed)
     - +2.6 (sign-off)
     - 0
     - +1.0 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,335.1 cells
     - recovery_layout.rst
   * - 2026-12-21 layout M
     - GDS; sign-off run with the views committed, PASS (record run)
     - +5.4 (sign-off)
     - 0
     - +1.1 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,271.9 cells
     - recovery_layout.rst, release_2_1.rst
   * - 2026-12-21 layout N
     - GDS, not signed off; not kept
     - +5.1 (layout tool)
     - 0
     - 0.0 (layout tool)
     - 0
     - 0
     - 11,446.5 with taps
     - recovery_layout.rst
   * - 2026-12-21 release 2.1
     - make signoff from a clean clone of tag v2.1, PASS with every own check; release run, PASS with the record check
     - +5.4 (sign-off)
     - 0
     - +1.1 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,271.9 cells
     - release_2_1.rst
   * - 2026-12-21 layout O
     - GDS; sign-off's netlist reader stopped on the tie nets
     - +4.6 (layout tool)
     - 0
     - +0.4 (layout tool)
     - 0
     - 0
     - 11,497.9 with taps and spares
     - spare_layout.rst
   * - 2026-12-21 layout Q
     - GDS, not signed off
     - -2.7 (layout tool)
     - -2.7
     - +0.1 (layout tool)
     - 0
     - 0
     - 11,608.7 with taps and spares
     - spare_layout.rst
   * - 2026-12-21 layout R
     - GDS, not signed off
     - -295.4 on scan_en (layout tool)
     - -1,336,014.7
     - +0.9 (layout tool)
     - 0
     - 0
     - 11,412.8 with taps and spares
     - spare_layout.rst
   * - 2026-12-21 layout S1
     - GDS, power check only
     - -69.8 on scan_en (layout tool)
     - -
     - +1.0 (layout tool)
     - 0
     - 0
     - 11,439.9 with taps and spares
     - spare_layout.rst
   * - 2026-12-21 layout S4
     - GDS, signed off as release 2.2
     - +5.0 (layout tool)
     - 0
     - +0.9 (layout tool)
     - 0
     - 0
     - 11,508.5 with taps and spares
     - spare_layout.rst
   * - 2026-12-21 release 2.2
     - make signoff on layout S4, PASS with every own check
     - +5.1 (sign-off)
     - 0
     - +1.9 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,392.5 cells with spares
     - release_2_2.rst
   * - 2026-12-21 metal trial
     - metal-only ECO on a copy of layout S4; its sign-off passed 29 checks and failed the record check alone
     - +5.0 (sign-off)
     - 0
     - +1.9 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,392.5 cells with spares, none moved
     - metal_trial.rst
   * - 2026-12-22 streams
     - testbench streams on the RTL (latency, blocks in flight, cycles per block)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - streams.rst
   * - 2026-12-22 layout T
     - GDS; make signoff PASS, clock pin timing failed on 3 end points
     - +5.0 (layout tool)
     - 0
     - +1.2 (layout tool); -0.7 at the clock pin range's end (shift, FF)
     - 0
     - 0
     - 11,547.5 with taps and spares
     - release_2_3.rst
   * - 2026-12-22 layout T2
     - GDS, signed off as release 2.3
     - +5.1 (layout tool)
     - 0
     - +1.2 (layout tool)
     - 0
     - 0
     - 11,547.9 with taps and spares
     - release_2_3.rst
   * - 2026-12-22 release 2.3
     - layout T2, make signoff PASS with every own check
     - +5.4 (sign-off)
     - 0
     - +2.3 (sign-off, with the hold margin)
     - 0
     - 0
     - 11,431.9 cells with spares
     - release_2_3.rst
