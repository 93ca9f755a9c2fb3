Run 14: ``make signoff`` from a clean checkout of commit 707982e
================================================================

Run 14 is the first end-to-end run of the landed flow with the port list of
commit 97d47b2 at the tree: ``git clone`` of commit 707982e into an empty
folder, build/ a link to an empty folder, then ``make signoff`` at the
pinned 14 threads. Synthesis, floorplan, placement, the tree, global and
detailed routing, the ECO round, the threshold-voltage stage, the GDS, the
whole ``signoff run`` and the project's own checks all ran from that
checkout, and the sign-off passed.

The first ``make signoff`` was stopped once the GDS was written and its
sign-off had started at 8 cores, and started again as ``make signoff
SIGNOFF_JOBS=14 SIGNOFF_CONFIG="signoff/nutmeg_fre.toml --record"``: make
found every flow stage up to date and rebuilt nothing, and the sign-off
ran at 14 cores with ``--record``, which wrote runs/signoff.csv from this
run.

Base flow
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min 55 s
     - 55,849 cells, 5,452 flops
   * - floorplan (with scan swap, macros, taps, grid)
     - 5 min 11 s
     -
   * - global placement, resize, detailed placement
     - 14 min 3 s, 2 min 47 s, 4 min 6 s
     -
   * - tree
     - 10 min 32 s
     - 140 port registers -53.2 to +42.8 ps off the mean, after two delay
       buffers taken out -52.3 to +31.5 ps (estimated); 1,285 hold buffers
   * - global route with repair
     - 20 min 6 s
     - overflow 0; worst slack +10.2 ps estimated after repair (13
       buffers, 185 cells resized, 296 hold buffers)
   * - detailed route
     - 1 h 48 min
     - 18,417 violations after the first pass, 0 at the end

The tree stage gave the figures that its trial on run 12's placement gave
(run13_eco.rst): run 12's placement was the same flow at the same thread
count.

ECO round and threshold-voltage stage
-------------------------------------

.. code-block:: text

   FLW-0980 before the ECO: setup -11.5 ps, hold 3.2 ps, worst slew slack -28.6 ps
   FLW-0979 before the ECO: port registers -55.7 ps (u_trigger.trig_symbol_q[5]) to 0.7 ps
            (slice[2].u_slice.projection_carry[27]) off the mean at the slow corner
   FLW-0982 10 leaf buffers cloned for their port registers, 0 fed from higher up, 29 delay
            buffers put in; port registers now -24.4 to 9.9 ps (predicted)
   FLW-0990 5 leaf drivers swapped, 5 moved (clock leaves over 55 ps of slew at SS)
   RSZ: 17 slew buffers, 12 cells resized for setup, 134 hold buffers
   FLW-0980 after repair, estimated where changed: setup 15.9 ps, hold 12.0 ps
   FLW-0981 710 nets changed; wires of 57831 routed signal nets destroyed for rerouting
   DRT: 18,723 violations after the first pass, 0 after the sixth iteration
   FLW-0980 after the ECO, extracted: setup 12.8 ps, hold 4.9 ps, worst slew slack -11.1 ps
   FLW-0979 after the ECO, extracted: port registers -25.2 ps
            (slice[4].u_slice.loading_carry[23]) to 11.6 ps (u_trigger.trig_valid_q) off the mean
   FLW-0971 1 drivers of slew misses swapped to SLVT
   FLW-0970 after the swaps: setup 12.8 ps, hold 4.9 ps, worst slew slack 2.0 ps, 0 slew misses

The round took 1 h 54 min (detailed route 1 h 38 min), the
threshold-voltage stage 4 min, the final report 6 min 34 s. From the clone
to the GDS the flow took 4 h 55 min. With the scan ports' registers
balanced at the tree, the round started from -55.7 to +0.7 ps (run 13:
-58.4 to +75.9 ps) and changed 710 nets (run 13: 1,210).

Sign-off
--------

``make signoff SIGNOFF_JOBS=14 SIGNOFF_CONFIG="signoff/nutmeg_fre.toml
--record"`` in the clean checkout (out folder build/signoff/nutmeg_fre,
22 min; console output in run14_signoff.txt; picture in
images/run14_final.png):

.. code-block:: text

   SIGNOFF PASS nutmeg_fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 13
   * - setup, func, SS
     - +12.8 ps
     - +11.1 ps
   * - hold, FF / SS
     - +4.9 / +26.5 ps
     - +4.8 / +26.6 ps
   * - port registers from the mean, clk, SS / TT / FF
     - 25.2 / 18.7 / 15.0 ps (47.05 allowed)
     - 30.2 / 27.2 / 33.3 ps
   * - clock-pin slew at TT
     - 52.3 ps
     - 49.1 ps
   * - mean clock arrival at clk's registers, SS / TT / FF
     - 344.9 / 259.0 / 211.5 ps
     - 347.8 / 261.4 / 213.6 ps
   * - mean clock arrival at ring_clk's registers, SS / FF
     - 304.0 / 173.5 ps
     - 305.4 / 174.9 ps
   * - worst slew, SS (at most 320 ps)
     - 318 ps at ``u_control.staging_q[23]/SE``
     - not read
   * - static drop at full load, VDD / VSS
     - 0.520% / 0.564%
     - 0.529% / 0.568%
   * - power in the sustained window (TT)
     - 57.29 mW (20.35 mW placeholder macro power)
     - 57.60 mW
   * - placed cells, cell area
     - 57,994, 7,699.1 um2 (54.8% of the core with the macros)
     - 58,954, 7,776.5 um2
   * - wire length, vias
     - 420,261 um, 626,128
     - 421,537 um, 632,961
   * - DRC in the deck's sampled windows
     - 0 judged (41,464 markers in rules that stock blocks break too)
     - 0 judged

With the release bars, ``signoff run signoff/nutmeg_fre.toml --release -j
10`` in the same checkout, on the same results and with runs/signoff.csv
as this run recorded it (out folder /var/cache/nutmeg/sig14rel, 27 min
beside the own checks):

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS nutmeg_fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0
-----------

Release 1.0 is run 14's layout (the eco variant's 6_final.gds, .odb,
.spef and .v of that build) and commit 775f891, which records it. Its flow is commit 707982e's: the commits after it (hand-off timing
models, the CI suite's placement variant, documents and records) change
nothing that ``make signoff`` builds or checks. The hand-off views of the
release are recorded in handoff_run14.rst.

Own checks
----------

``make -k own-checks``, the second half of ``make signoff``, on run 14's
netlist: all pass (``make signoff`` ended with exit 0 after 42 min in its
second start).

- Scan shift through all 8 chains (737, 738, 738, 737, 738, 738, 738 flops
  on clk, 288 on ring_clk; 5,452 of 5,452 scan flops).
- Four-state run: 0 unknown samples in 2,285 clk and 217 ring_clk edges
  after reset.
- Power on testbench activity (TT): full load 36.80 mW of standard-cell
  power in the workload window, idle 2.31 mW (6.3%), quarter load
  19.23 mW (52.3%). Estimate: the SRAM views are typical only.
- Operand isolation: 0 operand bit changes at idle edges and 313,730 at
  work edges over the 14 multipliers in the quarter-load window
  (projection lanes idle at 75% and loading lanes at 25% of 5,280 edges).
- Gated flops: 95.76% (5,221 of 5,452).
- SLVT: 13.0% of 57,994 cells (7,538 SLVT, 9,905 LVT, 40,551 RVT).

Not done
--------

- Hold at FF has 4.9 ps of margin, and the chip's flat timing may read a
  block's hold 4 to 6 ps worse than the block alone.
- The worst slew at SS is 318 ps against the 320 ps limit, on a scan
  enable pin of ``u_control.staging_q[23]``.
