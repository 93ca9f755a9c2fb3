Run 25: release 2.1, the ring bridge's reset repair laid out and signed off
============================================================================

Run 25 is ``make flow-final FLOW_THREADS=14`` and then ``make signoff
FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in run 24's
checkout (a clean clone of commit 863b288, run24_release21.rst), brought
forward to commit e5ead52, with run 24's build folder. Between 863b288 and
e5ead52 the flow's inputs changed only in flow/eco_vt.tcl and flow/eco.tcl,
which only the ECO variant reads. So make kept run 24's base stages, from
synthesis to 5_route.odb, and ran the ECO round, the threshold-voltage
stage, the final report and the GDS again. Nothing else ran beside it.

The ECO round's route
---------------------

Run 24's round stopped because its route could not clear 1,257 violations.
Its record showed that a detailed route of the unchanged base database in a
new session also stopped at 687. Every one of those 687 violations involves
one of the 226 clock nets that carry the tree's double-spacing rule
(``CTS_ARGS -apply_ndr root_only``): 104 root nets of the trees, 16 delay
nets at their roots, and the nets between the clock gates and those roots. The same session, run once more with the rule taken
off those nets first (``$net setNonDefaultRule NULL``), routed the base
database to 0 violations in its first iteration (4 min 28 s at 14
threads). Of run 24's 1,257 violations, 1,156 involved such a net. The
other 101, 64 distinct markers, all touched nets that the round had changed.

The base route had spaced those nets at the rule in its own session. A
router session that reads the routed database back applies the double
spacing to the nets' pin connections against the M1 and M2 rails (the first
violation is at the input pin of a BUFx16f, 18 nm from the VDD rail) and
cannot clear them. Why that session's rules differ was not traced inside
the router.

Commit e5ead52 takes the rule off every net that carries one, after the
round's incremental global route and before its detailed route. A kept wire
keeps the spacing that it was routed with. A root net that the round
reroutes is routed at the default spacing. Run 25's 494 changed nets are
the same as run 24's. Three of them carried the rule, all changed by the
round's clock step: ``clknet_0_slice[2].u_slice.clk_lane_sum``,
``clknet_0_slice[2].u_slice.clk_weight`` and
``clknet_0_u_trigger.clk_output``. Those three are now routed at the
default spacing. The sign-off's timing holds no crosstalk analysis that
would show what the rule was for.

.. code-block:: text

   before the ECO: setup -0.5 ps, hold 3.4 ps, worst slew slack -8.4 ps
   after setup repair, 75 nets estimated: setup 17.3 ps, hold -5.6 ps, worst slew slack 26.5 ps
   Inserted 129 hold buffers.
   after repair, 494 nets estimated: setup 1.5 ps, hold 10.0 ps, worst slew slack 26.5 ps
   494 nets changed; wires of 271 routed signal nets destroyed (incremental route)
   non-default rule taken off 226 nets ahead of the detailed route
   Number of violations = 673 / 51 / 48 / 9 / 2 / 2 / 0
   incremental route ended with no violation, 494 changed nets
   after the ECO, extracted: setup 11.6 ps, hold 10.0 ps, worst slew slack 23.2 ps

The repair was the same as in run 24, step for step, up to the route. The
incremental route converged in its first attempt, with no pin without an
access point (DRT-1231), in 9 min 12 s.

Threshold-voltage stage
-----------------------

Commit f2e827e's margins ran here for the first time: SLVT on paths short of
15 ps of setup, provided that hold through the cell stays at 7.5 ps or more.

.. code-block:: text

   before the swaps: setup 11.6 ps, hold 10.0 ps, worst slew slack 23.2 ps, 0 slew misses
   11 cells on paths short of 15.0 ps of setup swapped to SLVT, each only while the hold slack through it stayed at 7.5 ps or more
   after the swaps: setup 15.2 ps, hold 10.0 ps, worst slew slack 23.2 ps, 0 slew misses

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - base stages, synthesis to detailed routing
     - run 24's (1 h 12 min)
   * - ECO round (detailed route 9 min 12 s)
     - 19 min 48 s
   * - threshold-voltage stage and its swaps
     - 2 min 5 s
   * - final report and GDS
     - 4 min 2 s
   * - whole ``signoff run`` with the own checks beside it
     - 16 min 25 s

Sign-off
--------

The whole ``signoff run`` passes: SIGNOFF PASS, 28 checks passed and none
failed; frozen, antenna, rebuilt, levels, faults and record are not
applicable (run25_signoff.txt). ``--record`` wrote runs/signoff.csv. From
build/signoff/nutmeg_fre/report.json:

.. list-table::
   :header-rows: 1

   * - figure
     - run 25
     - release 2.0 (run 23)
   * - setup, SS, func
     - +15.2 ps (``slice[2].u_slice.product[21]`` to
       ``factor[0].accumulator[35]``)
     - +15.1 ps
   * - hold, FF
     - +10.0 ps (``u_trigger.trig_zscore_q[4]`` to ``u_trigger.enable2``,
       the scan input)
     - +11.2 ps
   * - hold, SS
     - +28.5 ps
     - +28.6 ps
   * - worst slew, SS
     - 296.8 ps (``_080695_/B``)
     - 297.5 ps
   * - clock-pin slew, TT
     - 38.2 ps
     - 46.8 ps
   * - port registers on clk, SS / TT / FF
     - 26.3 / 19.2 / 15.4 ps
     - 23.7 / 21.8 / 20.8 ps
   * - placed cells
     - 59,528, of which 988 spares (58,540 without)
     - 59,124, of which 950 spares
   * - cell area
     - 7,901.5 um2
     - 7,874.9 um2
   * - utilization
     - 55.7%
     - 55.6%
   * - power at TT, full load
     - 57.15 mW (20.27 mW the macros' placeholder)
     - 56.94 mW
   * - IR drop, VDD / VSS
     - 0.551% / 0.549%
     - 0.542% / 0.496%
   * - wire length
     - 402,571 um
     - 400,026 um
   * - routing, DRC
     - 6 of 6; 0 judged markers
     - the same

Own checks
----------

They ran beside the sign-off in the same make, on its netlist:

.. code-block:: text

   four_state: PASS 0 unknown samples in 2285 clk and 217 ring_clk edges after reset
   crossing_hold: PASS 0 violations in 638 cases (446 reads served, 192 refused)
   gated_share: PASS 94.02% of flops gated (5318 of 5656), limit 92%
   slvt_share: PASS SLVT 9.6% of 59528 cells, limit 35%
   scan_shift: PASS chains 766/767/767/767/767/767/767/288 flops, 5656 of 5656 scan flops
   power_ratios: PASS idle 8.0% of full load, limit 15%
   power_ratios: PASS quarter 53.5% of full load, limit 60%
   operand_toggles: PASS 0 operand bit changes at idle edges, 313730 at work edges, over 14 multipliers in the quarter window

Paths from the captured frame
-----------------------------

``make flow-captured FLOW_VARIANT=eco FLOW_STAGE=6_final
FLOW_SPEF=.../6_final.spef FLOW_THREADS=2``:

.. code-block:: text

   worst endpoint 15.2 ps, endpoint 100 of the block 30.0 ps
   349 endpoints from u_bridge.captured
       310.8  ok         u_control.staging_q[33]$_SDFFE_PP0P_/D   (the worst of them)
   226 write-data registers, 17 frame bits above the data field (bit 15): 0 endpoints reached from them, scan inputs included
   report_captured: PASS 349 endpoints from u_bridge.captured, all decode flops or write data, none among the 100 worst; write data from the data field alone

Spare cells and picture
-----------------------

``make spare-list FLOW_VARIANT=eco FLOW_STAGE=6_final`` wrote
flow/spare_list.txt:

.. code-block:: text

   spare_list: 52 clusters, 988 cells, 123.6 um2 (1.54% of 8024.5 um2), 765 bank registers, 0 beyond 15 um, farthest 11.5 um

Release 2.0 had 50 clusters. The clusters beside the ring-written banks and
the trigger unit follow the placement, which the repaired RTL changed.

The picture images/release21_run25_final.png comes from ``make flow-image
FLOW_VARIANT=eco FLOW_STAGE=6_final`` and shows the spare clusters in
magenta.

The worst paths are in worst_paths_release21.rst, generated from this
sign-off.
