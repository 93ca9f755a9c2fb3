Lane count from the first synthesis
===================================

The RTL was synthesized at six and four lanes with the flow's synthesis
settings (WC corner, LVT, RVT and SLVT, Booth multipliers written in the
RTL, macros as black boxes). The counts are of mapped standard cells before
scan swap, clock tree, repair and tap cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - cell area (um2, macros included)
     - flops
   * - 6
     - 55,270
     - 11,806
     - 5,432
   * - 4
     - 46,853
     - 10,795
     - to be read from the placed run

Repair, hold buffers and the clock tree add about 10% on this kit, so six
lanes would place at about 61,000 cells and four lanes at about 51,500.
Four lanes come nearest the planned 50,000, so ``LANES`` is 4. The cadence is
then 3 cycles, the sustained rate 354 M ticks/s (88.5 per lane), the latency
25 cycles against a bound of 26 and a full sweep 768 cycles. The placed
count is recorded with the first placement.
