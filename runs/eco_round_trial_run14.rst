ECO round with the changed nets estimated, trial on run 14
==========================================================

Release 1.1's ECO round estimated the nets that its clock step had changed
and then read the released extraction with read_spef, which drops every
parasitic that its file does not hold. The repair therefore saw no wire on
the nets that it changed, and nets that the round created carried no
parasitics at all. The round now writes the placement estimate to a file
a corner at a time, merges the changed and new nets' sections into the
extraction (flow/spef_nets.py, the method of ECO 1's stage) and reads the
merged file. The merge runs again after each repair step, once the new
cells are legalised. The sessions also apply the flow's dont-use list,
which release 1.1's round never read.

The trials ran the round (commit 2cf1212's scripts with the sessions'
dont-use list of de1bd62) on a copy of run 14's routed database, without
routing (``ECO_TRIAL=1``), at 2 threads, once with HB4xp67 taken off the
list and once with the flow's list as it stands. Each took 15 minutes. The
lines below are the first trial's. The second read the same slacks at
every step.

.. code-block:: text

   [INFO FLW-0980] before the ECO: setup -11.5 ps, hold 3.2 ps, worst slew slack -28.6 ps
   [INFO FLW-0976] after the clock step, slow: spef_nets: 25 of 64 listed nets dropped, 64 added from the estimate, 0 not in the estimate
   [INFO FLW-0980] after the clock step, 64 nets estimated: setup -11.5 ps, hold -23.4 ps, worst slew slack -28.6 ps
   [INFO FLW-0980] after setup repair, 143 nets estimated: setup 15.9 ps, hold -23.4 ps, worst slew slack 16.4 ps
   [INFO RSZ-0032] Inserted 135 hold buffers.
   [INFO FLW-0976] after repair, slow: spef_nets: 365 of 703 listed nets dropped, 703 added from the estimate, 0 not in the estimate
   [INFO FLW-0980] after repair, 703 nets estimated: setup 15.9 ps, hold 9.9 ps, worst slew slack 16.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 14's round
     - trial
     - run 14 routed and extracted
   * - changed or new nets after the clock step
     - 64, without parasitics
     - 64, estimated
     -
   * - hold after the clock step
     - -17.7 ps
     - -23.4 ps
     -
   * - latest port register after the clock step (``u_trigger.trig_valid_q``)
     - +0.9 ps
     - +16.9 ps
     - +11.6 ps
   * - setup after repair
     - +15.9 ps
     - +15.9 ps
     - +12.8 ps
   * - hold after repair
     - +12.0 ps
     - +9.9 ps
     - +4.9 ps
   * - hold buffers put in by the round
     - 281 HB4xp67 (released)
     - 282 HB4xp67, or 363 BUFx2 with the delay cells barred
     -

With the new nets estimated, the clock step's delay buffers move the
trigger registers' clock later, as the routed extraction later showed, and
the repair works from a worse hold. Hold repair stopped at its 12 ps margin
on its own incremental estimates, and read 9.9 ps once the merge was read
again.

Hold buffers
------------

With HB4xp67 taken off the dont-use list, the round's hold repair took it
as release 1.1's had, and no other cell of the kit came in. But the list
serves every stage: a ``make flow-place`` in variant sepl with that list
put 153 HB4xp67 into the placed block, all of them from timing-driven
global placement's repair of long nets, where a delay cell only costs
setup. HB4xp67 therefore stays barred, and the round's hold repair uses
BUFx2: 363 of them in place of 282 HB4xp67, 81 cells more, for the same
+9.9 ps of hold and +15.9 ps of setup.

The trial did not route, so the extracted slack of this round is not known.
Neither mode of the route (``ECO_ROUTE``) was run on it. Their paths through
the script (a stop on DRT-1231 and a second attempt, a route with
violations left and the fallback to the whole block, five stops, and the
whole-block mode) were run with a stand-in for the router on the repaired
database.
