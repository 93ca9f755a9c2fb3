Run 24: the ring bridge's reset repair, stopped in the ECO round
==================================================================

Run 24 is ``make flow-final FLOW_THREADS=14`` in a clean clone of commit
863b288, the first with the ring bridge's repair (a core reset keeps an
acknowledge that the ring's request still holds up, with its answer; the
specification's clock crossing). The checkout was brought forward to commit
f2e827e during the ECO round's route. Between the two commits only
flow/eco_vt.tcl changed among the flow's inputs, and the run never reached
the stage that reads it. The run did not reach GDS. Its ECO round stopped on
FLW-0975, because the route left 1,257 violations. No sign-off, own checks
or hand-off ran on it.

Stages
------

The run had the machine to itself, apart from CI's flow-through-placement
suite at two threads beside detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2 min 3 s
     - 55,099 cells
   * - floorplan, macros, taps, grid
     - 1 min 58 s
     -
   * - placement
     - 12 min 55 s
     -
   * - clock tree with its repair
     - 5 min 49 s
     - setup -103.0 ps before repair, -24.7 ps after; hold +10.0 ps with
       3,366 hold buffers (run 21: +10.0 ps setup, 2,797 buffers)
   * - global routing with its repair
     - 7 min 38 s
     - overflow 0, 22.9% usage; setup -140.8 to +10.0 ps, hold +10.0 ps
   * - detailed routing
     - 40 min 39 s
     - 0 violations
   * - ECO round
     - stopped after 2 h 52 min
     - see below

ECO round
---------

The repair went as in run 21. The route did not.

.. code-block:: text

   before the ECO: setup -0.5 ps, hold 3.4 ps, worst slew slack -8.4 ps
   after setup repair, 75 nets estimated: setup 17.3 ps, hold -5.6 ps, worst slew slack 26.5 ps
   after repair, 494 nets estimated: setup 1.5 ps, hold 10.0 ps, worst slew slack 26.5 ps
   494 nets changed; wires of 271 routed signal nets destroyed (incremental route)
   detailed route stopped on u_control.accumulator_read[8]/SE (DRT-1231)
   detailed route stopped on u_residual.pipe[10].item[47]/SI (DRT-1231)
   incremental route did not converge in 3 attempts; routing the whole block again
   [ERROR FLW-0975] the whole route of the ECO round left violations or stopped

The hold repair put in 129 buffers and cost 15.8 ps of setup in the flow's
estimate. The threshold-voltage stage that follows swapped cells only on
paths short of 3 ps, so the release's setup target of 12 ps would not have
been reached. Commit f2e827e raises that stage's margins to the release
targets plus 3 ps: 15 ps of setup and a hold floor of 7.5 ps. No run has
read that stage yet.

The third incremental attempt and the whole-block route both ended at
exactly 1,257 violations, after their last iterations had stopped falling:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4
   CutSpcTbl            0      0      0      7      0
   EOL                  0      4      2      0      0
   Metal Spacing      378    778     11      0      0
   Short                0     35      7      0      2
   eolKeepOut           0     18      9      0      6

Of these, 714 involve one of 103 root nets of the gated clock trees
(``clknet_0_*``, which carry the tree's double-spacing rule, CTS_NDR_*),
and 622 of those are against the VDD or VSS rail. The first is at the
input pin of ``clkupper_0_clknet_1_0__leaf_u_tick_clk3``, a BUFx16f placed
on its row at (7.776, 88.290) um. The incremental route destroyed the
wires of 271 signal nets, but only 19 clock nets were among the round's
changed nets, and its last attempt already reported the same 103 root
nets. So the router in the ECO session flags root-net wires and pins that
detailed routing of the same database reported clean (base
5_route_drc.rpt is empty). Run 21's round, with the same scripts, routed
to 0 violations.

The repair is not the cause. A detailed route of the routed base database
with no change (eco_start.odb, the round's copy of 5_route.odb) in a fresh
OpenROAD session at 14 threads gives the same kind of violations:

.. code-block:: tcl

   read_db results/asap7/nutmeg_fre/eco/eco_start.odb
   set ::env(MIN_ROUTING_LAYER) M2
   set ::env(MAX_ROUTING_LAYER) M7
   set ::env(MIN_CLK_ROUTING_LAYER) M4
   source /opt/orfs/flow/platforms/asap7/fastroute.tcl
   read_guides results/asap7/nutmeg_fre/eco/eco_start.guide
   detailed_route -output_drc base2_drc.rpt -droute_end_iter 1 -verbose 1

Pin access found the same 16,735 access points as the base route, and the
first iteration ended at 687 violations (Metal Spacing: 291 on M1, 394 on
M2, 2 on M3). The same session without the routing-layer lines gave 687
again, unchanged in its second iteration. Of those, 425 are on 100 root
nets and 317 of these are against the rails. Run 24's base route had
reached 0 from the placed database in its own session. So the rules that
the router applies to these root nets differ between that session and any
later one on the written database.

The results were kept in /var/cache/nutmeg/r24 (not committed): every
stage to 5_3_fillcell, the round's repaired database (eco_repaired.odb),
its changed net list and the router's reports. Run 25 reused the folder,
and its ECO round wrote over the round's files.

Run 25 (run25_release21.rst) found that every one of those 687 violations
is on a net with the tree's double-spacing rule, and that the same session
with the rule taken off routes the database to 0. Its ECO round, with that
change, routed this run's repair to 0 violations.
