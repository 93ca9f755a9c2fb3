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

   * - 3
     - 6
     - clock tree (first settings)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 53,389 before the tree
     - not read
     - run3_clock.rst
   * - 4
     - 6
     - clock tree (macro gates, 12-sink leaves)
     - 0 (worst slack +2.4)
     - 0
     - repaired, 2,294 buffers
     - not routed
     - not routed
     - as run 3
     - not read
     - run3_clock.rst
   * - 5
     - 6
     - detailed routing, stopped (DRT-0255)
     - -8.3 at global route
     - -56.4
     - repaired, 480 buffers at global route
     - 0
     - stopped
     - not read
     - 12,897 (design area at global route)
     - run5_route.rst
   * - 6
     - 6
     - detailed routing, stopped at 683 violations (pins off the M4 tracks)
     - -34.7 placed, -17.8 at global route
     - -306.7 placed, -218.8 at global route
     - repaired, 2,827 + 508 buffers
     - 0
     - 683 (routing, not signed off)
     - 53,389 before the tree
     - not read
     - run6_route.rst
   * - 7
     - 6
     - global routing (clock finishing trials)
     - -335.7 placed, -76.5 after global-route repair
     - -11,234 placed, -2,339 after global-route repair
     - repaired, 2,833 buffers after the tree
     - 0
     - not routed
     - not read
     - not read
     - run7_clock.rst
   * - 8
     - 6
     - GDS and whole sign-off (SIGNOFF FAIL)
     - -20.0 placed, -3.3 at global route
     - -134.7 placed, -5.8 at global route
     - repaired, 1,273 + 703 buffers
     - 0
     - 0 in routing; 112 at sign-off DRC
     - not read
     - 7,702.8
     - run8_route.rst
   * - 9
     - 6
     - GDS and whole sign-off (SIGNOFF FAIL, 24 passed); ECO round not routed
     - 0.0 placed, -3.6 at global route, -10.1 at sign-off
     - -5.4 at global route
     - 69 + 709 buffers; -1.9 at FF at sign-off
     - 0
     - 0 in routing; 0 at sign-off DRC
     - 58,199
     - 7,699.6
     - run9_route.rst
   * - 10
     - 6
     - ECO round on run 9, whole block rerouted; sign-off of timing groups only
     - +0.8 at sign-off
     - 0
     - 185 buffers; +9.0 at FF at sign-off
     - 0
     - 0 in routing; sign-off DRC not run
     - not read
     - not read
     - run10_eco.rst
   * - 11
     - 6
     - ECO round on run 9, GDS and whole sign-off (SIGNOFF FAIL, 26 passed)
     - +16.2 estimated after repair, +5.3 at sign-off
     - 0
     - 195 buffers; +9.0 at FF at sign-off
     - 0
     - 0 in routing; 23,092 in the written database and 16,767 at sign-off DRC (patch wires dropped)
     - 58,418
     - 7,722.4
     - run11_eco.rst
   * - 12
     - 6
     - clean rebuild (grid at full load, 10 ps flow margin), ECO round, threshold-voltage stage, GDS and whole sign-off (SIGNOFF FAIL: port skew 54.6 ps at two scan-chain ends; routing, DRC and slack pass)
     - +10.1 estimated after global-route repair; -5.4 extracted before the round; -15.6 after it; +10.5 at sign-off after 32 SLVT swaps
     - 0
     - 1,287 buffers at the tree, 383 at global route, 431 in the round; -2.5 after the round; +4.1 at FF at sign-off after 4 swaps to a slower flavour
     - 0
     - 0 in routing and at sign-off DRC (41,543 stock markers not judged)
     - 58,942
     - 7,774.0
     - run12_rebuild.rst
   * - 13
     - 6
     - ECO round again on run 12's base route, with the scan ports' registers in the port list; threshold-voltage stage, GDS and whole sign-off (SIGNOFF PASS)
     - -16.8 extracted after the round; +11.1 at sign-off after 32 SLVT swaps
     - 0
     - 433 buffers in the round; -2.3 after it; +4.8 at FF at sign-off after 2 swaps to a slower flavour
     - 0
     - 0 in routing and at sign-off DRC (41,567 stock markers not judged)
     - 58,954
     - 7,776.5
     - run13_eco.rst
   * - 14
     - 6
     - ``make signoff`` from a clean checkout of commit 707982e: synthesis to GDS, whole sign-off with ``--record`` (SIGNOFF PASS), own checks, ``--release`` (release 1.0)
     - +10.2 estimated after global-route repair; -11.5 extracted before the round; +12.8 after it and at sign-off
     - 0
     - 1,285 buffers at the tree, 296 at global route, 134 in the round; +4.9 at FF after the round and at sign-off
     - 0
     - 0 in routing and at sign-off DRC (41,464 stock markers not judged)
     - 57,994
     - 7,699.1
     - run14_rebuild.rst
   * - 15
     - 6
     - ECO 1 on run 14's routed database (``make eco1`` at 8 threads): patch, repair and incremental route of 431 nets ended clean; stopped at the filler check before writing its database
     - +14.2 estimated after repair (changed nets estimated, the rest as extracted in run 14)
     - 0
     - -19.8 at the patch's placement; +5.1 after 43 hold buffers (estimated)
     - not read
     - 0 in routing (pass 6), not signed off
     - 199 added, 69 removed (pre-route check)
     - not read
     - eco1_run.rst
   * - 16
     - 6
     - ECO 1 as run 15 at 14 threads, with the filler fix: database and GDS written, sign-off not finished
     - -260.9 extracted after the route (28 threshold flops); +3.8 after 143 SLVT swaps (flow's extraction)
     - -4,198 before the swaps (sign-off check of the routed database)
     - +5.6 at FF
     - not read
     - 0 in routing (pass 6)
     - 199 added, 69 removed, 0 moved; 870 nets rerouted
     - not read
     - eco1_run.rst
   * - 17
     - 6
     - ECO 1 with the changed nets' estimates read and the patch placed by its local nets (commit 34faea7, 14 threads): GDS, whole sign-off SIGNOFF PASS
     - +9.5 at sign-off (-28.5 in the flow's extraction before 17 SLVT swaps; +17.6 estimated at placement)
     - 0
     - +4.6 at FF
     - not read
     - 0 in routing, DRC 0 judged
     - 176 added, 69 removed, 0 moved; 838 nets rerouted
     - 7,710.2
     - eco1_run.rst, eco1_run17_signoff.txt
   * - 18
     - 6
     - release 1.2's rebuild, `make signoff` in a clean clone of commit bf04323 (14 threads): release 1.1's layout, identical to run 14 (GDS the same shape for shape); ECO 1's patched synthesis and cone listing the same as run 17's; stopped in the ECO 1 stage
     - +12.8 after release 1.1's ECO round (extracted), as run 14
     - not read
     - +4.9 after that round, as run 14
     - not read
     - not read
     - not read
     - not read
     - rebuild_release12.rst
   * - 19
     - 6
     - release 2.0, registered decode, no spare cells (commit a42d152, 14 threads): global and detailed placement
     - -61.5
     - -751.2
     - -9.3 at FF (before hold repair)
     - not routed
     - not routed
     - 53,263
     - 7,124.9
     - release20_place.rst
   * - 20
     - 6
     - release 2.0 with spare clusters (commit dcb0800, 14 threads): global and detailed placement
     - -61.3
     - -716.0
     - -8.7 at FF (before hold repair)
     - not routed
     - not routed
     - 54,219 (950 spares)
     - 7,245.6 (118.8 spares)
     - release20_place.rst
   * - 21
     - 6
     - release 2.0, ``make signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a clean clone of commit 56aeb21, the scan-enable tree in, stopped once in detailed routing and resumed: GDS after the ECO round (incremental route of 455 changed nets), whole sign-off SIGNOFF PASS (28 checks), own checks pass
     - +15.1 at sign-off (+10.6 extracted before the ECO round, +10.2 after global routing's repair, -62.1 at placement)
     - 0
     - +11.2 at FF at sign-off (+3.9 before the ECO round)
     - 0
     - 0 in routing and in the ECO's route, DRC 0 judged
     - 59,124 (950 spares)
     - 7,874.9 (118.8 spares)
     - release20_place.rst, run21_release20.rst, run21_signoff.txt, worst_paths_release20.rst
   * - 22
     - 6
     - run 21's ECO round again with ``ECO_ROUTE=whole`` (clone of commit 56aeb21, 14 threads, lowest priority beside other runs): the same repair, then every signal net rerouted
     - +13.3 in the flow's extraction after the route (run 21: +15.1)
     - not read
     - +11.3 at FF, same extraction (run 21: +11.4)
     - not read
     - 0 in routing
     - as run 21
     - as run 21
     - run21_release20.rst (Incremental against whole-block reroute)
   * - 23
     - 6
     - release 2.0's build, ``make signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a clean clone of commit aea71b7 (shift constraints changed, flow mode as in run 21), not stopped: the same GDS as run 21 shape for shape, whole sign-off SIGNOFF PASS (28 checks), own checks pass, ``--release`` SIGNOFF PASS, hand-off read-back 42 of 42
     - +15.1 at sign-off (+10.6 extracted before the ECO round)
     - 0
     - +11.2 at FF at sign-off (+3.9 before the ECO round)
     - 0
     - 0 in routing and in the ECO's route, DRC 0 judged
     - 59,124 (950 spares)
     - 7,874.9 (118.8 spares)
     - run23_release20.rst, run23_signoff.txt, run23_release.txt, handoff_release20.rst, handoff_shift_sdc.rst, worst_paths_release20.rst
   * - 24
     - 6
     - ``make flow-final FLOW_THREADS=14`` in a clean clone of commit 863b288 (ring bridge's reset repair): detailed routing to 0 violations, then the ECO round's route stopped at 1,257 violations, incremental and whole block (FLW-0975); no GDS
     - +10.0 at global route; -0.5 extracted before the ECO round, +1.5 estimated after its repair
     - 0
     - +10.0 at global route; +3.4 before the ECO round, +10.0 estimated after its repair
     - 0
     - 0 in detailed routing; 1,257 in the ECO round's route
     - not counted
     - not read
     - run24_release21.rst
   * - 25
     - 6
     - release 2.1: run 24's checkout and base stages brought forward to commit e5ead52 (the ECO round takes the tree's double-spacing rule off its clock nets before its route), ``make flow-final`` then ``make signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record``: GDS after the ECO round (incremental route of 494 changed nets to 0 violations in its first attempt), whole sign-off SIGNOFF PASS (28 checks), own checks pass
     - +15.2 at sign-off (-0.5 extracted before the ECO round, +11.6 after it, +15.2 after 11 SLVT swaps)
     - 0
     - +10.0 at FF at sign-off (+3.4 before the ECO round)
     - 0
     - 0 in routing and in the ECO's route, DRC 0 judged
     - 59,528 (988 spares)
     - 7,901.5 (123.6 spares)
     - run25_release21.rst, run25_signoff.txt, run25_release.txt, handoff_release21.rst, worst_paths_release21.rst
   * - 26
     - 6
     - release 2.1's build, ``make signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a clean clone of commit 9777a62 (flow inputs as at e5ead52), not stopped: the same GDS as run 25 shape for shape, whole sign-off SIGNOFF PASS (28 checks) with run 25's recorded figures, own checks pass, ``--release`` SIGNOFF PASS, hand-off read-back 42 of 42
     - +15.2 at sign-off (as run 25)
     - 0
     - +10.0 at FF at sign-off (as run 25)
     - 0
     - 0 in routing and in the ECO's route, DRC 0 judged
     - 59,528 (988 spares)
     - 7,901.5 (123.6 spares)
     - run26_release21.rst

Runs 3 and 4 share one placement; run 5 and run 6 differ in the floorplan's
row halo. Run 6 ran at 12 threads, run 7 at 6 and runs 8 and 9 at 14; placement
differs with the thread count. The ECO rounds of runs 10 and 11 ran at 14. WNS in runs 5 and 6 is the flow's own figure, which also times
``scan_en`` at 941 ps (see run6_route.rst).

Cell counts exclude tap cells and macros. The hold figures are before any
hold repair, which the flow runs after the clock tree.

Other records: run26_release21.rst (release 2.1's build, run 26), run25_release21.rst (release 2.1: the ECO round's route, run 25 to GDS and its sign-off), run23_release20.rst (release 2.0's build, run 23), handoff_shift_sdc.rst (the shift constraints with the clock gates' test enables free, on run 21's layout), run21_release20.rst (release 2.0: run 21 to GDS, its sign-off, ``--release`` in run21_release.txt, the hand-off in handoff_release20.rst and the whole-block reroute of run 22), correlation_run9.rst (flow against sign-off),
eco_incremental_run9.rst (incremental ECO route), power_grid_run11.rst
(drop at full load), handoff_run11.rst and handoff_run13.rst (hand-off
views read back), handoff_models.rst (timing models with the derates and
the top's driver delays, on run 13's and run 14's views), handoff_run14.rst
(release 1.0's views read back), handoff_release11.rst (``make handoff``
and its read-back for release 1.1, and ``make signoff`` again, on run 14's
layout), hold_clock_drive.rst (hold at FF under other clock drivers, on
release 1.1's views), eco1_run.rst (ECO 1 on
release 1.1's routed database), eco1_bench.rst (ECO 1's bench cases and
its broken copies), worst_paths_release11.rst and worst_paths_release12.rst
(the worst setup and hold paths of releases 1.1 and 1.2, generated from
their sign-off reports), handoff_release12.rst (release 1.2's hand-off
views read back), eco_round_trial_run14.rst (the ECO round's repair with
the changed nets estimated, on run 14's routed database),
scan_enable_tree_run14.rst (the planned ``scan_en`` tree on run 14's
placement), handoff_corners_release11.rst (hand-off views written and
read a corner a session, on release 1.1's layout), release20_place.rst
(release 2.0 at placement, runs 19 to 21) and rebuild_release12.rst
(release 1.2's rebuild, run 18).
