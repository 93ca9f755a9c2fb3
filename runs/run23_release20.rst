Release 2.0: run 23
===================

Run 23 is release 2.0's build from its final flow inputs: ``make signoff
FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a clean clone
of commit aea71b7, in a folder of its own with its build folder linked to
an empty folder outside the checkout, started once and not stopped
(21:20:28 to 01:20:45). Commit aea71b7 changes the block's constraints in
shift mode only (handoff_shift_sdc.rst); flow mode, which every flow stage
reads, runs the same commands as in run 21 (a clean clone of 56aeb21,
run21_release20.rst). The commits after aea71b7 change records, documents
and signoff/pending, which no flow stage reads.

Same layout as run 21
---------------------

At the same thread count the flow repeated run 21 step for step:

- the synthesised netlist (1_2_yosys.v) equals run 21's but for the source
  paths in its attributes, and the tree stage's log equals run 21's but
  for times;
- detailed routing went from 18,616 to 2,303 violations in its first two
  passes and ended at 0, as in run 21;
- the ECO round read +10.6 ps setup and +3.9 ps hold before it, repaired
  455 nets with 215 hold buffers, routed them incrementally to 0
  violations, and read +15.1 / +11.4 ps and +22.5 ps of slew slack after
  it; the threshold-voltage stage's swap list (vt.swaps) equals run 21's
  (empty);
- ``scripts/gds_compare.py`` on the two 6_final.gds: SAME, every layer's
  shape count equal (136,450 shapes on layer 100/0, for example).

So the layout picture of run 21 (images/release20_run21_final.png) is run
23's layout too.

Stage times
-----------

From the flow's logs (elapsed time; the ECO round and the threshold-voltage
stage from the times of their variant's logs). Every stage ran at 14
threads. Beside placement ran the shift-constraints trials of
handoff_shift_sdc.rst (hand-off views at 4 threads and sign-off timing
runs, all at lower priority); detailed routing, the ECO round and the
sign-off had the machine to themselves.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 4 min 12 s
   * - floorplan, macros, taps, grid
     - 4 min 10 s
   * - placement (global placement 15 min 3 s)
     - 22 min 51 s
   * - clock tree with its repair
     - 9 min 13 s
   * - global routing with its repair
     - 11 min 38 s
   * - detailed routing (0 violations)
     - 1 h 23 min 39 s
   * - ECO round (repair and incremental route; router 52 min 15 s, 11 h 11 min of CPU time)
     - 1 h 10 min 6 s
   * - threshold-voltage stage and its swaps
     - 3 min 18 s
   * - final report and GDS
     - 5 min 45 s
   * - sum to GDS
     - 3 h 35 min 18 s (wall clock 3 h 35 min 50 s)
   * - whole ``signoff run`` with the own checks beside it
     - 24 min 27 s

Sign-off
--------

The whole ``signoff run`` of the same make: SIGNOFF PASS, 28 checks passed
and none failed; not applicable: frozen, antenna, rebuilt, levels, faults,
record (``--record`` wrote 28 figures to runs/signoff.csv). Console output
in run23_signoff.txt; worst paths in worst_paths_release20.rst, generated
from this sign-off (the same paths and slacks as run 21's). Against run
21's figures, only those of the shift constraints differ: exceptions 7
(6), excepted endpoints 214 (208), timed endpoints 24,157 (24,048, the 109
clock gates' test enables) and max_delays_ns 10.941 (0.941). From its
report:

.. code-block:: text

   setup SS func +15.1 ps (slice[3].u_slice.weight_operand[5] to slice[3].u_slice.projection_sum[21])
   hold FF func +11.2 ps (scan_in[7] to u_ring.input_data[9])
   figures: ... power_mw=56.936 period_ns=0.941 setup_slack_ns=0.015074 hold_slack_ns=0.011223 timed_endpoints=24157 exceptions=7 excepted_endpoints=214 max_delays_ns=10.941 ...
   SIGNOFF PASS nutmeg_fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the same make, on its netlist:

.. code-block:: text

   four_state: PASS 0 unknown samples in 2285 clk and 217 ring_clk edges after reset
   gated_share: PASS 94.09% of flops gated (5318 of 5652), limit 92%
   slvt_share: PASS SLVT 10.0% of 59124 cells, limit 35%
   scan_shift: PASS chains 766/766/766/767/766/766/767/288 flops, 5652 of 5652 scan flops
   power_ratios: PASS idle 7.7% of full load, limit 15%
   power_ratios: PASS quarter 53.3% of full load, limit 60%
   operand_toggles: PASS 0 operand bit changes at idle edges, 313730 at work edges, over 14 multipliers in the quarter window (projection lanes idle at 75.0% and loading lanes at 25.0% of 5280 clk edges)

Release sign-off and hand-off
-----------------------------

``signoff run signoff/nutmeg_fre.toml --release -j 8 --out
build/signoff/nutmeg_fre_release`` on the same results, in the checkout
brought forward to commit 593b62d (records, documents and signoff/pending
after aea71b7; runs/signoff.csv as ``--record`` wrote it; signoff/pending
empty): SIGNOFF PASS, 29 checks passed, the record check's 30 items among
them (run23_release.txt), in 26 min beside the hand-off.

``make handoff FLOW_THREADS=14`` (7 min 21 s, no flow stage rebuilt) and
``make handoff-check FLOW_THREADS=14`` (10 min 51 s) in the same checkout:
every item passes, 42 of 42 judged (handoff_release20.rst).
