Runs
====

Each run of the flow that decided something is listed here, with a short
record beside this table. Figures come from the run's own reports, read at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 28 ps setup uncertainty,
scan flops and clock gates in, and ideal clocks before the tree.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - placed cells
     - cell area (um2)
     - record
   * - 1
     - 4
     - global and detailed placement
     - 0 (worst slack +40)
     - 0
     - not read
     - not routed
     - not routed
     - 45,094
     - 6,098
     - run1_lanes.rst
   * - 2
     - 6
     - global and detailed placement
     - 0 (worst slack +31)
     - 0
     - -0.3 at SS, -6.3 at FF (before hold repair)
     - not routed
     - not routed
     - 53,704
     - 7,129
     - run2_place.rst

Cell counts exclude tap cells and macros. The hold figures are before any
hold repair, which the flow runs after the clock tree.
