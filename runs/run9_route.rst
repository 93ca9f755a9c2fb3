Run 9: power straps on M7, scan_out buffers, first ECO round
=============================================================

Run 9 took run 8's synthesized netlist (RTL of commit faf27b6) and
floorplan through the new power grid and scan stitch of commit 6908f25 at
14 threads (``make flow-route``, then ``make flow-final``). The ECO stage
(``make flow-eco``, commits 8a78a2f and e280377) was tried on it and did not
finish; the signed-off layout is the base variant.

Power grid
----------

Run 8's grid joined the M5 stripes to the M8 straps by stacked vias through
M6 and M7. Each stack left an M6 pad as tall as the M8 strap (1.6 um), over
the deck's 640 nm limit on an M6 shape's height (M6.W.2, 105 shapes), and
V7 cuts without 11 nm of M7 enclosure (V7.M7.EN.1, 7). The grid now has M7
straps of 0.544 um at a 21.6 um pitch, joined to M6 below and M8 above, and
no stack crosses more than one layer. M7 signal usage after global routing
is 1.2%, so the straps cost no routing.

Placement and clock tree
------------------------

Every scan_out port now has a buffer of its own (FLW-0945: 8 added). The
port-register trim took one delay buffer out above the tick capture
registers:

.. code-block:: text

   [INFO FLW-0972] 132 port registers from -13.8 to 41.0 ps off the mean clk arrival
   [INFO FLW-0974] delaybuf_49_clk taken out above 74 port registers at 7.0 to 41.0 ps
   [INFO FLW-0975] 1 delay buffers taken out; port registers from -13.0 to 23.3 ps off the mean

Setup after the tree was +0.8 ps (69 hold buffers, hold left at -20 ps on
a scan path at that stage). Global routing had no overflow (23.2% of the
resources, M7 1.2%), and after its repair (709 hold buffers) the flow read
-3.6 ps (TNS -5.4 ps). Detailed routing converged to 0 violations in 1 hour
35 minutes.

Port registers, extracted
-------------------------

Extracted with the final report's rules, before the ECO, run 9's port
registers stood from -22.2 ps (u_trigger.trig_zscore_q[7]) to +19.9 ps
(u_tick.capture_valid) off the mean at the slow corner, against -67.9 to
+85.2 ps in run 8. The ECO's port step therefore left them alone.

On run 8 the same step was tried without routing (``ECO_TRIAL``). Taking
the delay buffers out above the tick registers' whole branch cost 112 ps of
setup on internal paths into that branch, so the step was rewritten to
change only leaves, with clones for the port registers where a leaf also
clocks other registers. Its nets are timed on placement estimates until
they are routed, and on run 9 a first version of the step moved
u_tick.capture_valid from +19.9 ps (extracted) to -44.0 ps (estimated);
leaves within 25 ps of the mean now stay.

ECO round
---------

The first ECO attempt on run 9 split two clock leaves with over 55 ps of
slew at the slow corner (clknet_4_14__leaf_u_tick.clk4 and
clknet_4_9__leaf_u_tick.clk5) by clones of their drivers, and took 1,837
hold buffers at an 18 ps hold margin. Its detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-0222] Pin clkbuf_4_14__f_u_tick.clk4/Y is not visited by any guide
   [ERROR DRT-0222] Pin clkbuf_4_9__f_u_tick.clk5/Y is not visited by any guide

The split is now only reported, and the hold margin is 12 ps. The second
attempt (12 threads) repaired on estimates to setup +10.6 ps, hold +12.0 ps
and no slew miss with 185 hold buffers, and destroyed the wires of the 1,036
changed nets. Its detailed route read 724,758 violations at 30% of the first
pass, as a third attempt with the base run's guides read back did (the
first of the two read 724,730), against 3,199 at the same point of the base
run's route. Both were stopped; the cause was not found. The ECO stays as
``make flow-eco`` and the release path does not use it.

Sign-off
--------

The whole ``signoff run`` on the base variant (run9_signoff.txt) ended
SIGNOFF FAIL with 24 checks passed; drc, clocks and electrical failed and
slack and record are open. Against run 8:

.. list-table::
   :header-rows: 1

   * - item
     - run 8
     - run 9
   * - setup at SS
     - -16.4 ps, 17 endpoints
     - -10.1 ps, 8 endpoints
   * - hold at FF
     - -8.7 ps, 1 endpoint
     - -1.9 ps, 1 endpoint (a scan link)
   * - port registers (47 ps allowed)
     - 85 ps
     - 42.0 ps at SS, 28.5 at TT, 21.1 at FF (pass)
   * - clock-pin slew at TT (60 ps)
     - 109 ps, 43 pins
     - 65.7 ps, 6 pins
   * - data slew at SS (320 ps)
     - 54 pins, 379 ps
     - 50 pins, 367 ps
   * - DRC beyond a stock block
     - M6.W.2 105, V7.M7.EN.1 7
     - none (pass)
   * - port buffers
     - scan_out[1..7] without
     - pass
   * - IR drop VDD / VSS
     - 0.54% / 1.04%
     - 1.03% / 0.83%
   * - placed cells, cell area
     - 58,238
     - 58,199, 7,699.6 um2

The DRC deck ran on 52 of the die's 260 windows (the check's own sampling),
so the M6/V7 result stands for those windows. The mutants check passed with
one control survivor listed (106, rtl/nutmeg_ring_bridge.v line 79, the
bridge's reset condition held at 0), which has no test of its own yet. Own
checks on the final netlist all pass: scan shift through 5,452 flops, four
states, power ratios idle 6.2% and quarter load 52.1% of 36.46 mW, gated
share 95.76%, SLVT 12.8%, and each fails on its bad inputs.

.. image:: images/run9_final.png
