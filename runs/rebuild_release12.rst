Release 1.2's rebuild: run 18
=============================

Release 1.2 (commit bf04323) had been built in run 14's checkout brought
forward, with an earlier patched synthesis and cone listing dated forward by
hand. Run 18 is its first build from a clean clone: ``make signoff
FLOW_THREADS=14`` in a fresh clone of commit bf04323 in a folder of its own,
with its own build folder, started at 10:18. It shared the machine with the
placement runs of release 2.0 (runs 19 to 21) and shorter runs of two
threads, so its stage times are not comparable with run 14's.

Stages compared with run 14
---------------------------

Run 14's build folder remains, with run 17's ECO 1 results beside it, so each
stage of run 18 was compared with it as it finished.

.. list-table::
   :header-rows: 1

   * - stage
     - run 14 (release 1.1) or run 17 (ECO 1)
     - run 18
   * - synthesis (1_2_yosys.v)
     - run 14's netlist
     - the same netlist; only the source paths in the attributes differ
   * - global placement, last iteration
     - overflow 0.0998, HPWL 3.088367e+05 um
     - the same
   * - clock tree
     - 106 macro sinks, 203 register sinks on ``clk_regs``
     - the same
   * - detailed route
     - 420,861 um of wire, 625,791 vias
     - the same

Up to detailed routing run 18 repeats run 14 exactly. It had reached the
ECO round of the release 1.1 layout (the round's detailed route) when this
record was written, so the ECO 1 stage, the sign-off of both levels, the
own checks, the hand-off read-back and the GDS compare (scripts/gds_compare.py
against run 17's 6_final.gds) are still to come. Release 1.2 is not yet
shown to rebuild. ``make signoff`` resumes from the last finished stage in
the same build folder.

The clone's sign-off of ``nutmeg_fre_eco1`` is expected to fail its lock
check: the lock now holds ``nutmeg_fre``'s limits only, and
``signoff lock`` compares the project with it.
