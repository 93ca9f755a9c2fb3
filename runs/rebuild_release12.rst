Release 1.2's rebuild: run 18
=============================

Release 1.2 (commit bf04323) had been built in run 14's checkout brought
forward, with an earlier patched synthesis and cone listing dated forward by
hand. Run 18 is its first build from a clean clone: ``make signoff
FLOW_THREADS=14`` in a fresh clone of commit bf04323 in a folder of its own,
with its own build folder, started at 10:18 on 2026-12-26. It shared the machine with the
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
   * - ECO round, extracted
     - setup 12.8 ps, hold 4.9 ps, worst slew slack -11.1 ps
     - the same
   * - threshold-voltage swaps (vt.swaps)
     - run 14's list
     - the same file
   * - release 1.1 layout: 6_final.gds
     - run 14's
     - the same, shape for shape (scripts/gds_compare.py: SAME)
   * - 6_final.v, 6_final.def, 6_final.spef
     - run 14's
     - the same netlist; the DEF the same but for the checkout's path; the
       SPEF the same but for its date line
   * - ECO 1's patched synthesis (eco1_synth/1_2_yosys.v)
     - the file that run 17 reused, dated forward by hand
     - the same netlist; only the source paths differ
   * - ECO 1's cone listing and patch (eco1_start_cells.txt,
       eco1_patch_cells.tcl)
     - the files that run 17 reused
     - the same files

Run 18 rebuilt release 1.1's layout exactly: its GDS is run 14's shape for
shape, and its netlist is run 14's. The patched synthesis and the cone
listing that run 17 had taken from an earlier build are what a
clean clone makes, file for file. Run 18 was stopped in the ECO 1 stage
(1 h 42 min in run 17), before the sign-off of both levels, the own checks,
the hand-off read-back and the compare of ECO 1's GDS with run 17's. Release
1.2 is therefore not yet shown to rebuild. ``make signoff`` resumes from the
last finished stage in the same build folder.

The clone's sign-off of ``nutmeg_fre_eco1`` is expected to fail its lock
check: the lock now holds ``nutmeg_fre``'s limits only, and
``signoff lock`` compares the project with it.

Second session
--------------

``make signoff FLOW_THREADS=14`` was resumed in the same clone at the
lowest scheduling priority (nice 19), beside run 21's detailed routing at
14 threads, so that it would take only the cores the router left idle. It
redid the ECO 1 patch stage from its start (the stage had been stopped
part-way) and reached the stage's incremental detailed route (the initial
pass at 0 violations in the logged counts, the first optimization pass
begun) in 1 h 17 min. It was then stopped, with the patch stage
unfinished, because its router and run 21's held 43 of 47 GB and left
3 GB free. Release 1.2 is still not shown to rebuild: the ECO 1 stage, the
sign-off of both levels, the own checks, the hand-off read-back and the
GDS compare with run 17's have not run.
