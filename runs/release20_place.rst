Release 2.0 at placement: runs 19 and 20
========================================

Release 2.0 registers the ring access decode (the specification's register
ring and control section). Runs 19 and 20 placed it with ``make flow-place
FLOW_THREADS=14``, beside release 1.2's rebuild (run 18, also at 14 threads),
to judge the RTL change before the whole flow. Run 19 is commit a42d152 (the
registered decode, no spare cells, the scan-enable tree of the resizer).
Run 20 is commit dcb0800, with the spare clusters created at the start of the
scan stitch. Neither has the planned scan-enable tree, which landed after
them (runs/scan_enable_tree_run14.rst).

Paths from the captured frame
-----------------------------

``make flow-captured`` reports every endpoint of a path from
``u_bridge.captured`` at SS with placement parasitics. On run 14's placement
(release 1.1) it fails as it must: of 902 endpoints, 610 are neither decode
registers nor write data nor scan inputs (the tick unit's state-port enables,
the table requests, the read data and the accumulators), and the worst,
13.6 ps on ``u_tick.state_write_clock_enable_even_q``, ranks among the block's
100 worst endpoints (endpoint 100 at 59.5 ps).

.. code-block:: text

   report_captured: FAIL 610 endpoints from u_bridge.captured are not decode flops or write data, or rank among the 100 worst
        13.6  not decode u_tick.state_write_clock_enable_even_q$_DFF_P_/D
        83.4  not decode u_tick.state_read_clock_enable_even_q$_DFF_P_/D
       109.3  ok         u_control.staging_q[39]$_SDFFE_PP0P_/D

The check judges an endpoint by its register's name, so a path that reaches
a write-data register through a select would pass it as write data. Such a
path is held only by the bound on the 100 worst endpoints.

On run 20 it passes: 349 endpoints, 316 of them decode registers or write
data and 33 scan inputs (the next link of a chain, timed at placement
because the flow leaves ``scan_en`` free). The worst is 437.6 ps, where
endpoint 100 of the block reads 26.6 ps.

.. code-block:: text

   report_captured: PASS 349 endpoints from u_bridge.captured, all decode flops or write data, none among the 100 worst
   worst endpoint -61.3 ps, endpoint 100 of the block 26.6 ps
       437.6  ok         u_control.select_tick_count$_DFF_P_/D
       442.2  ok         u_control.select_sweep_count$_DFF_P_/D
       442.7  ok         u_control.stopped_only$_DFF_P_/D

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - at placement, SS, placement parasitics
     - run 14 (release 1.1)
     - run 19
     - run 20
   * - worst setup
     - +11.4 ps (endpoint 100: 59.5 ps)
     - -61.5 ps
     - -61.3 ps
   * - setup TNS
     - not read
     - -751.2 ps
     - -716.0 ps
   * - worst hold at FF (before hold repair)
     - not read
     - -9.3 ps
     - -8.7 ps
   * - design area, utilization
     - not read
     - 12,398 um2, 52%
     - 12,519 um2, 53%

Both runs miss in one class, the return broadcast of the projection unit:

.. code-block:: text

   -61.3  15  u_projection.return_centre[] -> slice[].u_slice.projection_sum[]
   -38.5  11  u_projection.return_centre[] -> slice[].u_slice.projection_carry[]
   -26.7   1  slice[].u_slice.product[] -> slice[].u_slice.factor[].accumulator[]

In run 19 the path runs through an inverter of fanout 7 (106.7 ps) and a
BUFx2 of the placer's repair with fanout 17 (165.2 ps) before thirteen gates
of the slice's adder. The change did not touch this logic. The class is set
by the buffering that the timing-driven placement left on a net that fans out
to all six slices, and the tree stage's repair sizes such buffers, so the
whole flow continues from this placement (run 21) rather than changing the
floorplan. Whether the repair recovers it is read at the tree stage.

Spare cells
-----------

Run 20 created 50 clusters (28 on the grid, 22 beside 765 bank registers,
the decode registers among them), 950 cells and 118.8 um2, with flops of
SDFHx1_ASAP7_75t_L. The stitch chained 5,652 flops, the spare flops among
them, in seven ``clk`` chains of 766 or 767 and one ``ring_clk`` chain of
288. The picture shows the clusters in magenta, on the grid and densest
around the control unit.

.. image:: images/release20_run20_place.png

Run 21 at the tree
------------------

Run 21 is ``make signoff FLOW_THREADS=14`` from a clean clone of commit
56aeb21, the first with the planned scan-enable tree. Its placement reads as
run 20's: -62.1 ps in the same class, and ``make flow-captured`` passes (349
endpoints, none among the 100 worst). The tree builds the planned
``scan_en`` tree from the stitch hook (5,761 pins, 166 resizer buffers taken
out, 158 leaf buffers of at most 46 pins, 18 and 8 trunk buffers).

The tree stage's repair, with a 10 ps setup and hold margin, took setup
from -83.5 ps to the margin (run 14: from -62.1 ps) and left 2,797 hold
buffers in the database, all BUFx2 (run 14: 2,528). On its database, with
propagated clocks and placement parasitics:

.. code-block:: text

   slow: setup wns 10.0 ps, tns 0.0 ps; hold wns 20.7 ps, tns 0.0 ps
   fast: setup wns 265.3 ps, tns 0.0 ps; hold wns 9.2 ps, tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - after the tree
     - run 14
     - run 21
   * - cells (tap cells and macros excluded)
     - 57,337
     - 58,576, of which 950 spares
   * - cell area
     - 7,633.7 um2
     - 7,830.8 um2, of which 118.8 um2 spares

Global routing of run 21 ended with no overflow, at 22.7% of the routing
resources (run 14: 23.9%, M7 0.6% against 1.7%). Its repair, with the same
margins, took setup from -62.1 ps to +10.2 ps on the global-route
parasitics (run 14: from -85.7 ps) and hold to +10.0 ps. Run 21 was stopped 26 minutes into detailed routing, since its router and
run 18's ECO round router held 42 of the machine's 47 GB and run 18 was
nearer its end. Its results up to global routing are kept.

``make check-gated`` on run 21's global-route database counts the decode
and spare flops: 5,318 of 5,652 flops behind 100 clock gates, 94.09%
(release 1.1: 95.76%, 5,221 of 5,452). The ungated ones are 306 flops on
``clk``, the 100 spare flops among them, and 28 on ``ring_clk``.

Not judged at placement: the congestion map (global routing did not run),
the scan-enable tree of the flow (not in these commits) and hold after the
tree.

Write data from the data field
------------------------------

``make flow-captured`` judged an endpoint by its register's name, so a
select or compare of the frame's address or command bits into a write-data
register would have passed as write data. It now also times every path
from the frame bits above the data field (``u_bridge.captured[32:16]``,
17 bits) into the write-data registers (``CAPTURED_DATA_ENDS``: staging,
upper, lower and sweep credit, 226 registers), scan inputs aside, and fails
on any. On the same placements as above, with 2 threads:

.. code-block:: text

   run 14 (release 1.1 RTL): 226 write-data registers, 17 frame bits above the data field (bit 15): 228 endpoints reached from them, scan inputs included
       210.3  select     u_control.lower_q[4]$_SDFFE_PP0P_/D from u_bridge.captured[27]$_DFFE_PP_/QN
   report_captured: FAIL 836 endpoints from u_bridge.captured are not decode flops or write data, rank among the 100 worst, or take write data from outside the data field

   run 20 (registered decode): 226 write-data registers, 17 frame bits above the data field (bit 15): 0 endpoints reached from them, scan inputs included
   report_captured: PASS 349 endpoints from u_bridge.captured, all decode flops or write data, none among the 100 worst; write data from the data field alone

Run 14's 836 failures are its 610 of before and 226 write-data registers
reached from the address bits through the released decode.
