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
