Run 26: release 2.1 from a clean clone
======================================

Run 26 is ``make signoff FLOW_THREADS=14 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` in a clean clone of commit 9777a62, in a folder of
its own, with its build folder linked to an empty folder outside the
checkout. It was started once and not stopped (16:15:57 to 18:11:22, 1 h 55
min 25 s). Between e5ead52 and 9777a62 only records, documents, the
generated spare list and runs/signoff.csv changed. No flow stage reads
those, and the sign-off reads runs/signoff.csv only in its record check,
which ``--record`` writes and ``--release`` compares. Beside the run, only
``make handoff-check-bad`` of run 25's views ran, during synthesis and
placement.

Same layout as runs 24 and 25
-----------------------------

At the same thread count the flow repeated runs 24 and 25 step for step:

- the synthesised netlist (1_2_yosys.v) equals run 24's but for the source
  paths in its attributes. The logs of global placement, the tree stage and
  global routing equal run 24's but for times, memory and the database's
  hash;
- detailed routing went from 18,148 to 2,521 and 1,719 violations in its
  first three passes, as in run 24, and ended at 0 after 38 min 38 s;
- the ECO round repaired the same 494 nets, took the double-spacing rule off
  the same 226 nets, routed incrementally to 0 violations, and read the
  same figures as run 25;
- ``scripts/gds_compare.py`` on run 25's and run 26's 6_final.gds: SAME,
  every layer's shape count equal (136,695 shapes on layer 100/0, for
  example);
- the whole ``signoff run`` passes (SIGNOFF PASS, 28 checks passed and
  none failed). Its ``--record`` left runs/signoff.csv unchanged from run
  25's, so every recorded figure is the same. The own checks beside it
  print the same lines as run 25's.

So run 25's records (run25_release21.rst, run25_signoff.txt,
worst_paths_release21.rst, the picture images/release21_run25_final.png and
the spare list) stand for run 26's layout too.

Stage times
-----------

From the logs' times, every stage at 14 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - about 3 min
   * - floorplan, macros, taps, grid
     - 2 min 15 s
   * - placement
     - 15 min 14 s
   * - clock tree with its repair
     - 5 min 11 s
   * - global routing with its repair
     - 7 min 22 s
   * - detailed routing (0 violations)
     - 38 min 38 s (41 min 57 s with its stage's setup)
   * - ECO round, threshold-voltage stage, final report and GDS
     - 23 min 35 s
   * - whole sign-off with the own checks beside it
     - 17 min

Release and hand-off
--------------------

In the same checkout, right after the ``make signoff``:

- ``signoff run signoff/nutmeg_fre.toml --release -j 10 --out
  build/signoff/nutmeg_fre_release``: SIGNOFF PASS, 29 checks passed, the
  record check's 30 items among them, in 13 min 40 s (last line:
  ``SIGNOFF PASS nutmeg_fre: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``);
- beside it, ``make handoff FLOW_THREADS=4`` rebuilt no flow stage and
  built every view in 5 min 20 s. ``make handoff-check FLOW_THREADS=4``
  passed every item, 42 of 42 judged, in 6 min 43 s. Its output equals
  run 25's line for line (handoff_release21.rst).
