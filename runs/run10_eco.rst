Run 10: ECO round with a full reroute
=====================================

Run 10 is the ECO round of commit c8e3cbe on run 9's routed database
(``make flow-eco`` at 14 threads, eco variant). Run 9's own attempts had
rerouted only the changed nets and kept every other wire; their detailed
route read 724,758 violations at 30% of its first pass. This round
destroys the wires of every signal net after the repair and routes the
whole block again from the guides (the base run's, and new ones where the
round changed a net). Cells that the round neither added, resized nor
moved are locked while the new ones are legalised, so that the extracted
parasitics around them still hold.

Round
-----

.. code-block:: text

   [INFO FLW-0980] before the ECO: setup -10.1 ps, hold -1.8 ps, worst slew slack -47.0 ps
   [INFO FLW-0988] clkbuf_4_14__f_u_tick.clk4 on clknet_4_14__leaf_u_tick.clk4: BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
   [INFO FLW-0988] clkbuf_4_9__f_u_tick.clk5 on clknet_4_9__leaf_u_tick.clk5: BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
   [INFO RSZ-0038] Inserted 10 buffers in 11 nets.
   [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0032] Inserted 185 hold buffers.
   [INFO FLW-0984] 58188 unchanged cells held in place while the rest were legalised
   [INFO FLW-0980] after repair, estimated where changed: setup 10.6 ps, hold 12.0 ps, worst slew slack 16.3 ps
   [INFO FLW-0981] 426 nets changed; wires of all 58375 routed signal nets destroyed for rerouting
   [INFO FLW-0980] after the ECO, extracted: setup 0.8 ps, hold 9.0 ps, worst slew slack -2.5 ps

Detailed routing converged to 0 violations in 1 hour 29 minutes (17,420,
1,844, 1,091 and 17 violations after the first four passes), as long as
the base run's own route. The reroute took 9.8 ps of the 10.6 ps setup
margin, so the setup margin is now 15 ps.

Sign-off of the timing groups
-----------------------------

``signoff run --only slack,clocks,electrical`` on the round's final
database (build/sig10_eco):

.. list-table::
   :header-rows: 1

   * - item
     - run 9
     - run 10
   * - setup, func, SS
     - -10.1 ps (8 endpoints)
     - +0.81 ps
   * - hold, FF
     - -1.85 ps (1 endpoint)
     - +8.97 ps
   * - data slew at SS (320 ps allowed)
     - 50 pins, worst 367 ps
     - 1 pin, 322.5 ps (_058431_/A1)
   * - clock-pin slew at TT (60 ps allowed)
     - 65.7 ps at 6 pins
     - 64.8 ps at 6 pins

The SLVT flavour of the two leaf drivers took only 0.9 ps off the clock
slew. Both drivers stand at x = 65.8 um and their sinks at x = 98 to
103 um, so the slew comes from the leaf's own wire. The next round moves
each such driver to the middle of its sinks (commit b9e7599); a trial of
that step on run 9 without routing (``ECO_TRIAL=clock``) read the worst
register clock-pin slew at SS down from 66.6 to 52.6 ps.

Threshold-voltage stage
-----------------------

A last stage, flow/eco_vt.tcl, only swaps threshold-voltage flavours on
the routed block, so no cell moves and no wire changes. ``repair_timing
-sequence vt_swap`` was tried for it first. Its swaps go through the global
router's callback: with no global route loaded it stopped in
``GlobalRouter::addDirtyNet`` (signal 11), on placement parasitics as
well, and with an incremental global route opened for it, the wires of
the swapped cells' nets were taken away. The whole sign-off of that
version (build/sig10_vt) found them:

.. code-block:: text

   fail opens: 9 of 58588 nets open: net10022 (slice[2].u_slice.product[8]$_DFFE_PP_/SI on V1 at 49.599 46.557 um does not reach hold10023/Y), ...

The stage now makes its own swaps (the drivers of slew misses, then the
driving cells of every path short of 3 ps of setup) and stops if any net
lost its wires. On run 10:

.. code-block:: text

   [INFO FLW-0970] before the swaps: setup 0.8 ps, hold 9.0 ps, worst slew slack -2.5 ps, 1 slew misses
   [INFO FLW-0971] 1 drivers of slew misses swapped to SLVT
   [INFO FLW-0973] 4 cells on paths short of 3.0 ps of setup swapped to SLVT
   [INFO FLW-0970] after the swaps: setup 6.8 ps, hold 9.0 ps, worst slew slack 17.9 ps, 0 slew misses

GDS stream
----------

``signoff run --only lvs`` on the round's layout (build/sig10_lvs) failed:

.. code-block:: text

   fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 152.754 37.917 um, ...

Each place is a wire that the router ended with a stub of 3 nm past a
plain point, in the same direction and with an end extension of 0 (for
instance ``VIA23 ( 152760 * ) ( 152757 * 0 )``). OpenDB extends the wire by
half its width at the plain point, but the DEF reader that streams the GDS
joins the two pieces and keeps the end extension of 0, so 6 nm of metal
were missing. flow/def_wire_ends.py drops such stubs from the DEF before
the stream (7 on run 10, none on run 9), and the same check then passed
(build/sig10_lvs2, 7 of 7 items).
