Release 2.0: run 21
===================

Run 21 is release 2.0's build: ``make signoff FLOW_THREADS=14
SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a clean clone of commit 56aeb21,
in a folder of its own with its build folder linked to an empty folder
outside the checkout. It was started without ``SIGNOFF_FLAGS`` and ran to
global routing, was stopped 26 min into detailed routing to leave memory to
release 1.2's rebuild, and was resumed in the same folder, where make
redid detailed routing from the global-route database. That resumed make
was stopped again after 2 min 38 s, still in the router's pin access, and
started once more with ``SIGNOFF_FLAGS=--record``, so that the sign-off of
the same make wrote runs/signoff.csv. Placement, the tree and global
routing are recorded in release20_place.rst.

The commits after 56aeb21 that release 2.0's commit adds change records,
the report script of ``make flow-captured`` and its make variables, the
spare list that ``make spare-list`` generates and a probe script. No flow
stage and nothing that the sign-off's configuration names reads them, and
in the checkout brought forward to release 2.0's commit ``make -n
flow-final`` rebuilds nothing.

Stage times
-----------

From the flow's logs (elapsed time; the ECO round and the threshold-voltage
stage from the times of their variant's folder and logs). Detailed routing and the ECO round ran at 14 threads. During
the ECO round a run of the whole-block reroute (below) ran at the lowest
scheduling priority on the cores the round left idle.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 3 min 31 s
   * - floorplan, macros, taps, grid
     - 3 min 28 s
   * - placement (global placement 17 min 49 s)
     - 24 min 58 s
   * - clock tree with its repair
     - 12 min 16 s
   * - global routing with its repair
     - 17 min 24 s
   * - detailed routing (0 violations, peak 24.4 GB)
     - 1 h 26 min 34 s
   * - ECO round (repair and incremental route)
     - 1 h 11 min 6 s
   * - threshold-voltage stage and its swaps
     - 4 min 25 s
   * - final report and GDS
     - 7 min 26 s
   * - sum to GDS
     - 3 h 51 min 30 s
   * - whole ``signoff run`` with the own checks beside it
     - about 32 min

ECO round
---------

The round's own log (flow/eco.tcl, 5_4_eco), at the slow corner for setup
and the fast one for hold, with the changed nets' estimates merged into the
extraction after each step:

.. code-block:: text

   before the ECO: setup 10.6 ps, hold 3.9 ps, worst slew slack -11.2 ps
   before the ECO: port registers -48.6 ps (u_trigger.score_carry[10]$_DFFE_PP_) to 9.6 ps (slice[2].u_slice.product[25]$_DFFE_PP_) off the mean at the slow corner
   3 leaf buffers cloned for their port registers, 0 fed from higher up, 5 delay buffers put in; port registers now -24.7 to 9.6 ps (predicted)
   after slew repair, 25 nets estimated: setup 10.9 ps, hold -13.2 ps, worst slew slack 20.6 ps
   after setup repair, 32 nets estimated: setup 15.1 ps, hold -13.2 ps, worst slew slack 20.6 ps
   Inserted 215 hold buffers.
   after repair, 455 nets estimated: setup 15.1 ps, hold 12.0 ps, worst slew slack 20.6 ps
   455 nets changed; wires of 227 routed signal nets destroyed (incremental route)
   cpu time = 11:26:33, elapsed time = 00:54:11, memory = 21957.62 (MB), peak = 25922.75 (MB)
   incremental route ended with no violation, 455 changed nets
   after the ECO, extracted: setup 15.1 ps, hold 11.4 ps, worst slew slack 22.5 ps
   after the ECO, extracted: port registers -23.7 ps (u_trigger.trig_zscore_q[8]$_SDFF_PP0_) to 9.6 ps (slice[2].u_slice.product[25]$_DFFE_PP_) off the mean at the slow corner

The hold buffers are BUFx2 (HB4xp67 stays on the dont-use list). The
threshold-voltage stage then found nothing to do: no slew miss, no path
short of its 3 ps setup margin, no path short of its 3 ps hold floor, and
0 swaps (vt.swaps is empty).

Incremental against whole-block reroute
---------------------------------------

Run 22 repeated run 21's ECO round on the same routed database with
``ECO_ROUTE=whole``, in a clone of the same commit with its own build
folder, at 14 threads and the lowest scheduling priority, beside run 21's
ECO round, sign-off, ``--release`` run and hand-off (from 17:13 to 20:05).
Its repair was run 21's, step for step (455 changed nets, the same slacks
before the route); then every routed signal net's wires were destroyed and
the block routed again. Elapsed times are not comparable (run 22 took only
the cores that the other runs left), so the router's own CPU time stands
beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - incremental (run 21)
     - whole block (run 22)
   * - nets rerouted
     - 455 changed nets; wires of 227 routed nets destroyed
     - every signal net (58,300 routed nets' wires destroyed)
   * - router CPU time, 14 threads
     - 11 h 26 min 33 s
     - 17 h 41 min 24 s
   * - router elapsed time
     - 54 min 11 s
     - 2 h 11 min 39 s (shared)
   * - router violations at the end
     - 0
     - 0
   * - vias
     - 626,072
     - 625,422
   * - setup at SS, flow's extraction after the route
     - +15.1 ps
     - +13.3 ps
   * - hold at FF, same
     - +11.4 ps
     - +11.3 ps
   * - worst slew slack, same
     - +22.5 ps
     - +7.9 ps

The whole-block route took about 55% more router CPU time, the same as the
base route of the block (17 h 23 min in 1 h 26 min 34 s), and ended 1.8 ps
of setup and 14.6 ps of slew slack worse, since it reroutes nets that
repair judged on their released extraction. The incremental route stays the
default (``ECO_ROUTE=incremental``), with the whole block as its fallback.
Run 22's result was used for this comparison only.

Sign-off
--------

The whole ``signoff run`` of the same make: SIGNOFF PASS, 28 checks passed
and none failed; not applicable: frozen, antenna, rebuilt, levels, faults,
record (``--record`` wrote 28 figures to runs/signoff.csv). Console output
in run21_signoff.txt; worst paths in worst_paths_release20.rst. From its
report:

.. code-block:: text

   setup SS func +15.1 ps (slice[3].u_slice.weight_operand[5] to slice[3].u_slice.projection_sum[21])
   hold FF func +11.2 ps (scan_in[7] to u_ring.input_data[9]); hold SS +28.6 ps
   slew/func/SS: 0 pins over; worst _081363_/B 0.2975 ns (at most 0.32)
   port_skew/func/SS/clk: 0.023715 ns (at most 0.04705), 0 of 139 port registers over
   clock-pin slew at TT: 46.843 ps (at most 60)
   placed cells 59,124 (950 spares), cell area 7,874.9 um2, utilisation 55.6%
   router violations 0, DRC 0 judged, routing 6 of 6
   power 56.94 mW at TT (macros 20.25 mW), IR drop 0.542% VDD, 0.496% VSS
   mutants 29 of 30 (control 18 of 20), coverage 100% lines and branches, bench 16 of 16

The own checks of the same make, on its netlist:

.. code-block:: text

   gated_share: PASS 94.09% of flops gated (5318 of 5652), limit 92%
   slvt_share: PASS SLVT 10.0% of 59124 cells, limit 35%
   scan_shift: PASS chains 766/766/766/767/766/766/767/288 flops, 5652 of 5652 scan flops
   power_ratios: PASS idle 7.7% of full load, limit 15%
   power_ratios: PASS quarter 53.3% of full load, limit 60%
   operand_toggles: PASS 0 operand bit changes at idle edges, 313730 at work edges, over 14 multipliers in the quarter window

The class that sets setup once the ring access decode is registered is the
factor slices' projection multiply-accumulate: the three worst paths run
from ``slice[3].u_slice.weight_operand[5]`` into ``projection_sum[21]``
and from ``slice[5].u_slice.product[8]`` into
``factor[0].accumulator[12]`` and ``[6]`` (+15.1, +15.8 and +16.4 ps).

``signoff run signoff/nutmeg_fre.toml --release -j 10 --out
build/signoff/nutmeg_fre_release`` on the same results, in the checkout
brought forward to commit 9c61660 (records only; runs/signoff.csv as
``--record`` wrote it): SIGNOFF PASS, 29 checks passed, the record check's
30 items among them (run21_release.txt), in about 25 min beside the hand-off.

Paths from the captured frame
-----------------------------

``make flow-captured`` on the routed block with its SPEF (6_final.spef), at
2 threads on a copy of run 21's final database:

.. code-block:: text

   worst endpoint 15.1 ps, endpoint 100 of the block 28.5 ps
   349 endpoints from u_bridge.captured
       327.9  ok         u_control.staging_q[34]$_SDFFE_PP0P_/D   (the worst of them)
   226 write-data registers, 17 frame bits above the data field (bit 15): 0 endpoints reached from them, scan inputs included
   report_captured: PASS 349 endpoints from u_bridge.captured, all decode flops or write data, none among the 100 worst; write data from the data field alone

Spare cells
-----------

``make spare-list FLOW_VARIANT=eco FLOW_STAGE=6_final`` on the same copy
wrote flow/spare_list.txt:

.. code-block:: text

   spare_list: 50 clusters, 950 cells, 118.8 um2 (1.49% of 7997.9 um2), 765 bank registers, 0 beyond 15 um, farthest 12.8 um

The picture (images/release20_run21_final.png, ``make flow-image
FLOW_VARIANT=eco FLOW_STAGE=6_final``) shows the clusters in magenta: the
28 grid clusters and the 22 beside the ring-written banks and the trigger
unit.

Hand-off
--------

``make handoff FLOW_THREADS=4`` and ``make handoff-check FLOW_THREADS=4`` in
the same checkout: every view built, and 40 of the read-back's 42 judged
items pass; the two shift reference items fail as on release 1.1's views
(handoff_release20.rst).
