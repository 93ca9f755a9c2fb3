Run 11: released layout
=======================

Run 11 is the release path of commit f37d0b5 on run 9's routed database:
the ECO round (flow/eco.tcl with the leaf-driver move of b9e7599 and the
15 ps setup margin of 6a0263b), the threshold-voltage stage
(flow/eco_vt.tcl), the final report, the DEF stub fix and the GDS, at 14
threads for the round and 8 for the stages after it.

ECO round
---------

.. code-block:: text

   [INFO FLW-0980] before the ECO: setup -10.1 ps, hold -1.8 ps, worst slew slack -47.0 ps
   [INFO FLW-0991] clkbuf_4_14__f_u_tick.clk4 moved from 65.8 115.0 um to the middle of its 9 sinks (100.3 115.4 um)
   [INFO FLW-0991] clkbuf_4_9__f_u_tick.clk5 moved from 65.8 110.2 um to the middle of its 6 sinks (101.0 109.1 um)
   [INFO FLW-0986] after the clock step: worst register clock pin slew 52.6 ps at the slow corner
   [INFO RSZ-0038] Inserted 10 buffers in 11 nets.
   [INFO RSZ-0051] Resized 17 instances: 1 up, 0 up match, 0 down, 16 VT
   [INFO RSZ-0032] Inserted 195 hold buffers.
   [INFO FLW-0980] after repair, estimated where changed: setup 16.2 ps, hold 12.0 ps, worst slew slack 16.3 ps
   [INFO FLW-0981] 512 nets changed; wires of all 58375 routed signal nets destroyed for rerouting
   [INFO FLW-0980] after the ECO, extracted: setup 5.3 ps, hold 9.0 ps, worst slew slack 14.7 ps

Moving the two u_tick leaf drivers to their sinks made the leaves earlier,
which took hold to -12.0 ps on estimates before the repair. Detailed
routing of the whole block converged to 0 violations in 1 hour 32 minutes
(17,893, 1,941, 1,135 and 26 violations after the first four passes). The
reroute took 10.9 ps of the setup margin, as in run 10.

Threshold-voltage stage
-----------------------

.. code-block:: text

   [INFO FLW-0970] before the swaps: setup 5.3 ps, hold 9.0 ps, worst slew slack 14.7 ps, 0 slew misses
   [INFO FLW-0971] 0 drivers of slew misses swapped to SLVT
   [INFO FLW-0973] 0 cells on paths short of 3.0 ps of setup swapped to SLVT

The stage changed nothing, but it extracted parasitics and then wrote its
database, as the round had done.

Sign-off
--------

The whole ``signoff run ... --record`` (build/sig11, runs/run11_signoff.txt)
ends SIGNOFF FAIL with 26 checks passed and wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - item
     - run 9
     - run 11
   * - setup, func, SS
     - -10.1 ps (8 endpoints)
     - +5.3 ps
   * - hold, FF
     - -1.85 ps (1 endpoint)
     - +9.0 ps
   * - data slew at SS (320 ps allowed)
     - 50 pins over, worst 367 ps
     - none over
   * - clock-pin slew at TT (60 ps allowed)
     - 65.7 ps at 6 pins
     - 50.2 ps
   * - port registers off the mean (47 ps allowed)
     - 42.0 ps at SS
     - 42.3 ps at SS
   * - placed cells, cell area
     - 58,199, 7,699.6 um2
     - 58,418, 7,722.4 um2
   * - routing check
     - pass
     - 23,092 markers (15,847 M2 and 1,081 M3 minimum area)
   * - sign-off DRC (sampled windows)
     - pass
     - 16,767 (15,370 V1.M2.EN.2, 1,231 M3.S.6)

Every failing routing and DRC item comes with this note from the routing
check:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The router's last pass read 0 violations, so the misses are the patch wires
that extraction took away before the round wrote its database. The round
(flow/eco.tcl) now writes the routed database before it extracts, and the
threshold-voltage stage extracts in a session of its own that only lists
its swaps (flow/eco_vt.tcl), which flow/eco_vt_apply.tcl then makes on the
database as routed. That path has not been rerun yet.

An incremental detailed route of run 11's database, meant to put the
patches back without a full reroute, read 747,982 violations at 30% of its
first pass (against 0 at 20%) and was stopped. It was not kept in the flow.
The own checks on run 11's netlist (``make -k own-checks``) all pass:

.. code-block:: text

   scan_shift: PASS chains 737/738/738/737/738/738/738/288 flops, 5452 of 5452 scan flops
   four_state: PASS 0 unknown samples in 2285 clk and 217 ring_clk edges after reset
   power_ratios: PASS idle 6.2% (limit 15%), quarter 52.1% (limit 60%) of 36.474 mW at full load
   gated_share: PASS 95.76% of flops gated (5221 of 5452), limit 92%
   slvt_share: PASS SLVT 12.8% of 58418 cells, limit 35%
