Run 1: four lanes through placement
===================================

The first synthesis was made at six and at four lanes with the flow's
settings (WC corner, LVT, RVT and SLVT, no adder map, ``-noabc``), and the
four-lane netlist was taken through floorplan and placement.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - synthesized area (um2, macros in)
     - placed cells
   * - 6
     - 55,270
     - 11,806
     - run 2
   * - 4
     - 46,853
     - 10,795
     - 45,094

From the synthesized counts alone four lanes looked nearest the planned
50,000 placed cells, on the assumption that repair adds about 10%. The
placed count came out 4% below the synthesized one instead, because
placement repair removed more buffers than it added. Scaled the same way,
six lanes place at about 53,200, which is nearer 50,000 than 45,094. Run 2
placed six lanes to confirm it, and ``LANES`` went back to 6.

The four-lane placement met 941 ps at the slow corner with a worst slack of
+40 ps. It was not taken further.
