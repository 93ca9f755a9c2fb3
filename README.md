# Nutmeg-FRE

Nutmeg-FRE is one factor-residual engine of a statistical-arbitrage trading
ASIC. It keeps the price state of 256 symbols, turns each market tick into a
return, projects the return onto twelve factors, re-scores symbols against
the factor model and sends a trigger to the risk gate when a residual
z-score crosses an entry threshold. Tables and thresholds are loaded over a
register ring. The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps)
with OpenROAD-flow-scripts and the project's own Tcl hooks, with six
multiply lanes and seven SRAM macros.

<img src="runs/images/release21_run25_final.png" width="520" alt="release 2.1, run 25, routed: spare clusters in magenta">

Release 2.1, run 25, routed (spare clusters in magenta; runs/run25_release21.rst).

## Releases

| release | commit | what it is | layout | how to rebuild |
|---|---|---|---|---|
| 1.0 | 775f891 | first hand-off | run 14 (flow of commit 707982e) | `make signoff` at 707982e; `make handoff` at 775f891 |
| 1.1 | 2078de6 | 1.0 with timing models that take the top's driver delays | run 14 | `make signoff` at 707982e; `make handoff` at 2078de6 |
| 1.2 | bf04323 | ECO 1 (thresholds loaded while running), an insertion ECO on release 1.1's routed database | run 17 | `make signoff FLOW_THREADS=14` at bf04323 (both levels); not shown to rebuild, see below |
| 2.0 | aea71b7 (built by run 23); records, documents and signoff/pending up to commit e00b0fe | re-spin: ECO 1 in the RTL, the ring access decode registered, spare cells, the ECO round's fixes, shift constraints that a stock OpenSTA session times in full | run 23 (the same GDS as run 21, built from 56aeb21) | see below |
| 2.1 | 9777a62 (built by run 26; flow inputs as at e5ead52); records and documents after it | release 2.0 with the ring bridge's reset repair (a core reset keeps an acknowledge that the ring's request still holds up, with its answer), the ECO round's route of a reloaded routed database, and the threshold-voltage stage's margins at the release targets plus 3 ps | run 26 (the same GDS as run 25, built on run 24's base stages) | see below |

Release 2.1 is the signed-off layout of the current RTL. From commit
863b288 the ring bridge keeps an acknowledge that the ring's request still
holds up through a core reset, with its answer, so the ring never samples
an answer that the reset rewrites (the specification's clock crossing).
Run 24, a clean clone of 863b288, built the base stages and stopped in the
ECO round's route (runs/run24_release21.rst). Run 25 resumed the same
checkout and build folder at commit e5ead52, whose ECO round takes the
tree's double-spacing rule off the clock nets before it routes, and went on
to GDS and sign-off (runs/run25_release21.rst). Run 26, one `make signoff`
in a clean clone of commit 9777a62 (flow inputs as at
e5ead52), made the same GDS as run 25 shape for shape, and its sign-off
recorded the same figures (runs/run26_release21.rst).

Release 2.1 rebuilds from a clean clone of its commit, with the build folder
linked to an empty folder outside the checkout:

```
git clone <repository> nutmeg && cd nutmeg && git checkout 9777a62
mkdir -p /var/cache/nutmeg/r21 && ln -s /var/cache/nutmeg/r21 build
make signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record
signoff run signoff/nutmeg_fre.toml --release -j 10 --out build/signoff/nutmeg_fre_release
make handoff FLOW_THREADS=4 && make handoff-check FLOW_THREADS=4
```

In run 26 the flow's stages took 1 h 38 min to GDS (detailed routing 42
min, the ECO round 17 min), the sign-off with the own checks beside it
17 min, `--release` 14 min, `make handoff` 5 min and `make handoff-check`
7 min.

Release 2.0 rebuilds from a clean clone of its commit with the build folder
linked to an empty folder outside the checkout:

```
git clone <repository> nutmeg && cd nutmeg && git checkout aea71b7
mkdir -p /var/cache/nutmeg/r2 && ln -s /var/cache/nutmeg/r2 build
make signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record
signoff run signoff/nutmeg_fre.toml --release -j 10 --out build/signoff/nutmeg_fre_release
make handoff FLOW_THREADS=4 && make handoff-check FLOW_THREADS=4
```

The layout repeats exactly only at 14 threads (placement and routing
differ with the thread count). `make signoff` resumes from the last
finished stage when stopped. In run 23 the flow's stages took 3 h 35 min
to GDS (detailed routing 1 h 24 min, the ECO round 1 h 10 min, both with
the machine to themselves), the sign-off with the own checks beside it
24 min, `make handoff` 7 min and `make handoff-check` 11 min.

## Release 2.1

Release 2.1 is signed off. Run 25's whole `signoff run` passes (SIGNOFF
PASS, 28 checks passed and none failed, runs/run25_signoff.txt), the
project's own checks pass on its netlist, and runs/signoff.csv holds its
figures (`--record`). `signoff run --release` on its results passes too
(SIGNOFF PASS, 29 checks, the record check's 30 items among them; runs/run25_release.txt). `make handoff` builds every view
of the same results, and `make handoff-check` passes every one of its 42 judged items
(runs/handoff_release21.rst). Run 26, one `make signoff` in a clean clone of
commit 9777a62, made the same GDS shape for shape. Its sign-off and own
checks pass with the same figures, and its `--release` sign-off and
hand-off read-back pass too (runs/run26_release21.rst). The targets are
release 2.0's, none relaxed:

| item | release 2.0 target | release 2.1 (run 25) | release 2.0 (run 23) |
|---|---|---|---|
| setup, SS, func | at least +12.0 ps; no path from `u_bridge.captured*` among the 100 worst endpoints; the class that then sets the slack named | +15.2 ps, set by the factor slices' multiply-accumulate (`slice[2].u_slice.product[21]` to `factor[0].accumulator[35]`); paths from `u_bridge.captured` end at 349 decode and write-data registers, the worst at +310.8 ps, where the block's 100th endpoint is at +30.0 ps (`make flow-captured` on the routed block with its SPEF) | +15.1 ps, the same class |
| hold, FF | at least +4.5 ps | +10.0 ps (`u_trigger.trig_zscore_q[4]` to the scan input of `u_trigger.enable2`) | +11.2 ps |
| gated flops | at least 92%, decode and spare flops counted | 94.02% (5,318 of 5,656) | 94.09% (5,318 of 5,652) |
| worst slew, SS | at most 300 ps | 296.8 ps (`_080695_/B`, a logic input) | 297.5 ps |
| cells | without the spares at most 2% above 58,101 (59,263) | 58,540 without the spares (+0.8%), and 988 spares (52 clusters, 123.6 um2, 1.54% of the cell area): 59,528 | 58,174 and 950 spares: 59,124 |
| hand-off read-back | all items | 42 of 42 | 42 of 42 |
| CI | about 20 min | 22 min 29 s (1,349 s) on the CI machine at the landing before release 2.1's, not met | 22 min 47 s (1,367 s) |

The worst paths of release 2.1 are in runs/worst_paths_release21.rst
(three setup at SS func, three hold at FF, the worst of shift), generated
from run 25's sign-off.

What release 2.1 changed:

- The ring bridge keeps an acknowledge that the ring's request still holds
  up through a core reset, with its answer, until the ring lowers the
  request (the specification's clock crossing; the interface's Resets).
  `make check-crossing-hold` runs on the RTL in `make test` and in the own
  checks.
- The ECO round takes the tree's double-spacing rule off the clock nets
  ahead of its detailed route. A router session that reads the routed
  database back flagged those nets' pin connections against the M1 and M2
  rails and could not clear them (run 24). Kept wires keep the spacing
  that they were routed with. The three root nets that run 25's round
  rerouted, after its clock step, are at the default spacing.
- The threshold-voltage stage swaps to SLVT on paths short of 15 ps of
  setup while hold through the cell keeps 7.5 ps: the release targets plus
  3 ps for sign-off's extraction. In run 25 it swapped 11 cells, and setup
  went from +11.6 to +15.2 ps in the flow's extraction.
- The spare list (flow/spare_list.txt) is generated from run 25's final
  database: 52 clusters, 988 cells, every ring-written bank register within
  11.5 um of a cluster.

The ECO 1 scripts that the flow no longer runs stay in flow/
(eco_cone_patch.py, eco_cells.tcl, eco_image.tcl and eco_image.py),
outside the build and CI. They ran as eco/cone_patch.py,
eco/eco1_cells.tcl and eco/eco1_image.* at commit bf04323 (release 1.2,
`make eco1`).

## Release 2.0

Release 2.0 is signed off. Run 23 is `make signoff FLOW_THREADS=14
SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record` in a clean clone of commit
aea71b7, started once and not stopped (runs/run23_release20.rst). Its
whole `signoff run` passes (SIGNOFF PASS, 28 checks passed and none
failed, runs/run23_signoff.txt), the project's own checks pass on its
netlist, and runs/signoff.csv holds its figures (`--record`). `signoff run
--release` on its results, in the same checkout brought forward to commit
593b62d (records, documents and the emptied signoff/pending; runs/signoff.csv as run 23 wrote it), passes too
(SIGNOFF PASS, 29 checks, the record check's 30 items among them; runs/run23_release.txt). `make handoff` in the same checkout
builds every view, and `make handoff-check` passes every one of its 42
judged items (runs/handoff_release20.rst). The commits after aea71b7
change records, documents and signoff/pending, which no flow stage reads;
the sign-off reads signoff/pending (empty from commit cc82dcf) and the
specification, and passed `--release` with both as they stand at 593b62d.

Commit aea71b7 changed the block's constraints in shift mode only, so that
the hand-off's shift SDCs name sign-off's reference registers (the two
items that release 2.0's first build, run 21, missed; runs/handoff_shift_sdc.rst).
Flow mode runs the same commands, and run 23 repeated run 21 stage for
stage: its GDS equals run 21's shape for shape (scripts/gds_compare.py),
and every sign-off figure is run 21's but those of the shift constraints
(exceptions 7 for 6, timed endpoints 24,157 for 24,048). Run 21's records
(runs/run21_release20.rst, run21_signoff.txt, run21_release.txt) stand
for the same layout.

| item | release 1.1 (run 14) | release 2.0 target | release 2.0 (run 23; run 21 the same) |
|---|---|---|---|
| setup, SS, func | +12.8 ps (ring access decode) | at least +12.0 ps; no path from `u_bridge.captured*` among the 100 worst endpoints; the class that then sets the slack named | +15.1 ps, set by the factor slices' projection multiply-accumulate (`slice[3].u_slice.weight_operand[5]` to `projection_sum[21]`, then `product[8]` to `factor[0].accumulator[12]` in slice 5); paths from `u_bridge.captured` end at 349 decode and write-data registers, the worst at +327.9 ps, where the block's 100th endpoint is at +28.5 ps (`make flow-captured` on the routed block with its SPEF) |
| hold, FF | +4.86 ps (release 1.2: +4.64) | at least +4.5 ps | +11.2 ps (`scan_in[7]` to `u_ring.input_data[9]`) |
| gated flops | 95.76% | at least 92%, decode and spare flops counted | 94.09% (5,318 of 5,652; the 57 decode flops behind a gate of their own, the 100 spare flops on the ungated register tree, among the 334 ungated) |
| worst slew, SS | 318 ps | at most 300 ps | 297.5 ps (`_081363_/B`, a logic input; the scan-enable tree's worst lies below it) |
| cells | 57,994 | without the spares at most 2% above 58,101 (59,263) | 58,174 without the spares (+0.1%), and 950 spares (50 clusters, 118.8 um2, 1.49% of the cell area): 59,124 |
| hand-off read-back | all items (release 1.2: one failed) | all items | 42 of 42 (run 23's views; run 21's views 40 of 42 with the old shift constraints and 42 of 42 with the new) |
| CI | about 25 min | about 20 min | 22 min 47 s (1,367 s) on the CI machine at release 2.0's landing (19 min 43 s the landing before) |

The worst paths of release 2.0 are in runs/worst_paths_release20.rst
(three setup at SS func, three hold at FF, the worst of shift), generated
from run 23's sign-off (the same paths as run 21's).

What release 2.0 changed:

- ECO 1 is part of rtl/, model/ and tb/ (the bench's `+test=ring` run is
  `+test=ring,thresholds`), and ECO 1's level, its patches and make targets
  have left main.
- The ring access decode is registered (the specification's register ring
  and control section). The captured frame feeds only 57 decode registers,
  behind a clock gate of their own, and write data; the accumulator read
  takes a second cycle. Every ring command takes effect one ``clk`` edge
  later, 28 or 29 edges after the `ring_clk` edge that samples the idle
  cycle after the frame's third word, as the bench measures it (27 to 28 on
  release 1.2's RTL). Run 21's sign-off passes the bench (16
  of 16), coverage (100% of lines and branches) and mutants: 29 of 30, and
  18 of 20 in control logic (release 1.1: 30 of 30). The new survivor,
  mutant 26, holds the staging registers' clock-gate enable at 1, and since
  every write to those registers and to the accumulator read register is
  selected explicitly in the RTL, only the gate's power changes. No test at
  the ports can see it, and none was added; it stays a listed miss against
  the 30 of 30 of release 1.1.
- The bench adds core and ring resets in every cycle of an access, frames at
  the least spacing, every refusal class with a check that nothing changed,
  and ``STATUS`` and threshold reads across the new cycle. `make bench-bad`
  at commit dcb0800 fails all 14 broken copies of the RTL, each with its
  named line.
- Spare cells: clusters of 17 small gates and ties and two scan flops, on a
  24 um grid and beside the registers that the ring writes and the trigger
  unit, created before the scan stitch (doc/integration.rst, Spare cells).
  flow/spare_list.txt, generated by `make spare-list` from run 21's final
  database, lists 50 clusters and 950 cells, and every one of the 765 bank
  registers lies within 12.8 um of a cluster.
- Flow: the ECO round repairs with the changed nets' estimates merged into
  the extraction and routes only the changed nets (`ECO_ROUTE=whole` for the
  whole block): in run 21, 455 changed nets, 227 routed nets' wires
  destroyed and rerouted to 0 violations in 54 min, setup +15.1 ps and hold
  +11.4 ps in the flow's extraction after it (+10.6 and +3.9 before). HB4xp67
  stays on the dont-use list and the ECO sessions apply it; ``scan_en`` gets
  a planned buffer tree after global placement; the hand-off writes and
  reads each SDC in a session of its corner.
- Shift constraints: ``scan_en``'s constant sits on the scan flops' SE
  pins and leaves the clock gates' test enables free, since a stock OpenSTA
  session passes no clock through a gate whose test enable is a constant 1
  (scripts/icg_shift_probe.py) and then took its port budgets' reference
  among the ungated registers; ``scan_en`` into the two ``ring_clk`` gates
  is bounded to one ``ring_clk`` period (runs/handoff_shift_sdc.rst, the
  specification's timing modes).

Release 1.2's rebuild (run 18, `make signoff FLOW_THREADS=14` in a clean
clone of commit bf04323, runs/rebuild_release12.rst) rebuilt release 1.1's
layout exactly (its GDS is run 14's shape for shape, scripts/gds_compare.py),
and its patched synthesis and cone listing are the files that run 17 reused.
It was stopped twice in the ECO 1 stage, the second time to leave memory to
run 21's router, before the sign-off of both levels, so release 1.2 is not
shown to rebuild.

![ECO 1, run 17: the patch's cells in red](runs/images/eco1_run17_final.png)

## Targets and results

Release 2.1 from run 25's whole sign-off (runs/run25_signoff.txt) and the
own checks of the same `make signoff`, beside release 2.0 from run 23's
(runs/run23_signoff.txt; run 21's are the same figures). Release 1.1's
figures are in runs/run14_rebuild.rst. The bench figures are the
sign-off's bench runs on each release's RTL.

| target | specification | release 2.1 (run 25) | release 2.0 (run 23) |
|---|---|---|---|
| clock at SS with OCV | 941 ps | +15.2 ps setup | +15.1 ps setup |
| hold (SS and FF) | 0 ps with 8 ps uncertainty | +10.0 ps at FF, +28.5 ps at SS | +11.2 ps at FF, +28.6 ps at SS |
| placed cells | about 50,000 | 59,528, of which 988 spares (58,540 without), after the tree, repair, hold buffers and the ECO round | 59,124, of which 950 spares (58,174 without), after the tree, repair, hold buffers and the ECO round |
| sustained tick rate | 531 M ticks/s at six lanes | 531.35 | 531.35 |
| latency | at most 24 cycles at six lanes | 23, every tick-source trigger checked | 23, every tick-source trigger checked |
| full sweep | every 512 cycles | 512 | 512 |
| ring command effect | (interface: 28 or 29 `clk` edges after the `ring_clk` edge that samples the idle cycle after the frame's third word) | 28 to 29 | 28 to 29 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |
| floorplan | 52% utilization, 1.5:1 | 55.7% at sign-off, 192.866 x 129.6 um | 55.6% at sign-off, 192.866 x 129.6 um |
| port registers | within 30 ps of the mean clock arrival (specification); 5% of the period, 47 ps (sign-off) | 26.3 ps at SS, 19.2 at TT, 15.4 at FF, 140 registers on clk | 23.7 ps at SS, 21.8 at TT, 20.8 at FF, 139 registers on clk |
| clock-pin slew | at most 60 ps at the typical corner | 38.2 ps | 46.8 ps |
| worst slew at SS | 320 ps (Liberty); release 2.0: 300 ps | 296.8 ps | 297.5 ps |
| SLVT share | at most 35% of cells | 9.6% of 59,528 cells | 10.0% of 59,124 cells |
| gated flops | at least 92% | 94.02% (5,318 of 5,656) | 94.09% (5,318 of 5,652) |
| idle / quarter-load power | at most 15% / 60% of full load | 8.0% / 53.5% of 36.66 mW full-load standard-cell power (estimate: typical-only SRAM views) | 7.7% / 53.3% of 36.51 mW full-load standard-cell power (estimate: typical-only SRAM views) |
| power at full load | (estimate) | 57.15 mW at TT in the sustained window, of which 20.27 mW is the macros' placeholder power | 56.94 mW at TT in the sustained window, of which 20.25 mW is the macros' placeholder power |
| IR drop at full load | 3% per rail, of which the block's grid is designed for 1% | 0.551% on VDD and 0.549% on VSS (estimate: placeholder macro power) | 0.542% on VDD and 0.496% on VSS (estimate: placeholder macro power) |
| die area | at most 25,000 um2 | 24,995.4 um2 (192.866 x 129.6 um) | 24,995.4 um2 (192.866 x 129.6 um) |
| routing on M1 to M7 | no overflow, no DRC | overflow 0 at global route, 0 violations in detailed routing and in the ECO round's route, routing check 6 of 6, DRC 0 judged | overflow 0 at global route, 0 violations in detailed routing and in the ECO round's route, routing check 6 of 6, DRC 0 judged |
| port budgets from the timing models | 330 ps in, 376 ps out | met at both corners: worst setup 26.1 ps (rst_n, SS), worst hold 13.5 ps (scan_in[7], FF); the models give the netlist's port slacks to within 0.05 ps | met at both corners: worst setup 62.8 ps (rst_n, SS), worst hold 11.2 ps (scan_in[7], FF); the models give the netlist's port slacks to within 0.05 ps |
| operand isolation | idle multipliers hold their inputs | 0 operand bit changes at idle edges, 313,730 at work edges, 14 multipliers, quarter window | 0 operand bit changes at idle edges, 313,730 at work edges, 14 multipliers, quarter window |
| scan | every flop in a chain | 8 chains, 5,656 of 5,656 scan flops shifted (the 104 spare flops among them) | 8 chains, 5,652 of 5,652 scan flops shifted (the 100 spare flops among them) |

Release 1.2 (ECO 1) on run 17's layout, from its whole sign-off
(runs/eco1_run17_signoff.txt) and `make own-checks-eco1` (targets of commit
bf04323); the bench figures
are the patched bench's:

| target | specification or ECO bound | measured | source |
|---|---|---|---|
| clock at SS with OCV | 941 ps | +9.5 ps setup (``u_bridge.captured[1]`` to ``u_control.staging_q[2]``) | run 17, signoff run |
| hold (SS and FF) | 0 ps with 8 ps uncertainty | +4.6 ps at FF, +26.3 ps at SS | run 17, signoff run |
| cells added / removed / moved | at most 220 / 69 / 0 | 176 / 69 / 0 | run 17, signoff run (frozen, goals) |
| nets rerouted | at most 1,000 | 838 | run 17, signoff run (frozen, goals) |
| port registers | 30 ps (specification); 47 ps (sign-off) | 25.6 ps at SS, 19.1 at TT, 15.4 at FF, 140 registers on clk | run 17, signoff run |
| clock-pin slew | at most 60 ps at the typical corner | 51.6 ps | run 17, signoff run |
| SLVT share | at most 35% of cells | 13.0% of 58,101 cells | run 17, make own-checks-eco1 |
| gated flops | at least 92% | 95.76% (5,221 of 5,452) | run 17, make own-checks-eco1 |
| idle / quarter-load power | at most 15% / 60% of full load | 6.3% / 52.3% | run 17, make own-checks-eco1 |
| power at full load | (estimate) | 57.30 mW at TT, of which 20.36 mW is the macros' placeholder power | run 17, signoff run |
| IR drop at full load | 3% per rail | 0.520% on VDD and 0.564% on VSS | run 17, signoff run |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 30 of 30, 18 of 20; 100% of lines and branches | run 17, signoff run |

## Running

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts ($FLOW_HOME), Yosys, Verilator, Icarus Verilog and
KLayout, as installed.

| command | what it does |
|---|---|
| `make test` | the test command, run by CI: the function checks beside the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply) in a variant of its own, `ci`, whose global placement is not timing-driven, each of those stopping checks on a bad input, the floorplan and scan check and its failing case, `signoff run --early` on the placed database, and the crossing hold check on the RTL with its failing case |
| `make function` | the lock, design, bench, mutants and coverage checks alone |
| `make flow-place`, `make flow-final` | the flow through placement, or to GDS |
| `make signoff` | rebuilds to GDS, then runs the whole `signoff run` and the project's own checks on the netlist, side by side; stopped, it resumes from the same build folder |
| `make bench-bad` | the bench against broken copies of the RTL (tests/bench_cases), each of which it must fail with a named line |
| `make worst-paths` | excerpts of a sign-off's worst paths (`make worst-paths-bad` feeds it broken reports) |
| `make handoff` | builds the layout, then the hand-off views in build/handoff: GDS, LEF abstract, SS and FF timing models (a late library for max analysis and an early one for min, with the derates and the top's driver delays), netlist, SS and FF SPEF, stand-alone func and shift SDC for each corner, pin orders |
| `make handoff-views`, `make handoff-check` | the views of an existing run (HANDOFF_RESULTS), and their read-back as an integrator would (LEF size and pin order, the models' ports and arcs in OpenSTA, port timing from the models against the sign-off's figures); `make handoff-check-bad` feeds each read-back check a broken view |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make flow-captured` | every endpoint of a path from the ring bridge's captured frame at a stage, each a decode register, write data or a scan input and none among the 100 worst, and no path from the frame's address or command bits into write data (`FLOW_SPEF` for a routed stage's extraction) |
| `make spare-list` | the spare list (name, master, location, cluster) and each bank register's nearest cluster, from a stage's database, into flow/spare_list.txt |
| `make flow-image`, `make flow-timing`, `make flow-clock` | the layout picture, the worst paths and the clock tree report of a stage |
| `make flow-eco` | the ECO round on the routed database in the eco variant (port-register and slow clock leaves, slew, setup and hold against extracted parasitics with the changed nets estimated, then a route of the changed nets, or of the whole block with `ECO_ROUTE=whole`, and threshold-voltage swaps); `make flow-final` runs it after routing, and its GDS is the released layout |
| `make own-checks` | the project's own checks on the released netlist: scan shift through every chain, the four-state run, the ring answer held through core resets at every offset of a read's handshake (RTL), the power ratios with the operand toggle count, the gated-flop share and the SLVT share (`make checks-bad` runs each on its bad inputs) |

`build/` holds every result and is never committed.

## Status

Closed:

- Ring answer held through a core reset: a core reset in a read's
  handshake no longer rewrites the answer while the ring may be sampling
  it. `make check-crossing-hold` applies a least-length core reset at every
  ``clk`` offset from 12 edges before a read's acknowledge to past the
  ring's capture, over 16 ring phases. It passes on the RTL (638 cases, 446
  served, 192 refused, 0 violations) and fails on the bridge's old reset
  line (636 violations, `make check-crossing-hold-bad`). The bench's resets
  run requires an access whose reset is first sampled two or more edges
  after its effect edge to come back served. It fails on the old bridge (36
  errors, bench case ``acknowledge_dropped`` in `make bench-bad`).
- Release 2.1 layout and sign-off: run 25 (run 24's base stages, the ECO
  round onwards at commit e5ead52) passes every check of the whole
  `signoff run` (28) and the own checks. Run 26, one `make signoff` in a
  clean clone of 9777a62, made the same GDS and passed them again with the
  same recorded figures. `signoff run --release` passes on the results of
  both, and runs/signoff.csv holds their figures. Every release target
  is met: setup +15.2 ps at SS (target 12.0), hold +10.0 ps at FF (4.5),
  worst slew 296.8 ps at SS (300), 94.02% of flops gated (92%), 58,540
  cells without the 988 spares (at most 59,263), and the hand-off
  read-back's 42 of 42 items on the views of both (runs/run25_release21.rst,
  runs/run26_release21.rst, runs/handoff_release21.rst).
- ECO round's route of a reloaded routed database: run 24's round stopped
  at 1,257 violations, 1,156 of them on the 226 clock nets with the tree's
  double-spacing rule, against the M1 and M2 rails. With the rule taken off
  those nets before the route (commit e5ead52), the unchanged base database
  routed to 0 violations in one iteration, and run 25's round routed its
  494 changed nets to 0 in its first attempt (9 min 12 s).

- Release 2.0 build and sign-off: run 23, `make signoff FLOW_THREADS=14
  SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record` in a clean clone of commit
  aea71b7 (whose flow and sign-off inputs commit e00b0fe keeps),
  passes every check of the whole `signoff run` (28) and the own checks,
  `signoff run --release` passes on its results, and runs/signoff.csv holds
  its figures. Every release target is met: setup +15.1 ps at SS (target
  12.0), hold +11.2 ps at FF (4.5), worst slew 297.5 ps at SS (300), 94.09%
  of flops gated (92%), 58,174 cells without the 950 spares (at most
  59,263), and the hand-off read-back's 42 of 42 items
  (runs/run23_release20.rst, runs/handoff_release20.rst). Run 21, a clean
  clone of 56aeb21, made the same layout.
- Hand-off shift SDCs: they name sign-off's reference registers at SS and
  FF, on run 21's views with the new shift constraints and on run 23's
  (runs/handoff_shift_sdc.rst). Three earlier attempts had left the
  fault in the hand-off alone; the fourth moved shift mode's constant off
  the clock gates' test enables in the block's own constraints.
- Ring access decode registered: `make flow-captured` on run 21's routed
  block with its SPEF finds 349 endpoints from ``u_bridge.captured``, all
  decode registers or write data, the worst at +327.9 ps against +28.5 ps
  for the block's 100th endpoint, and no path from the frame's address or
  command bits into a write-data register; the same check fails on release
  1.1's placement (836 endpoints). The worst setup class of release 2.0 is
  the factor slices' projection multiply-accumulate.
- `make flow-captured` no longer judges write data by name alone: paths
  from the frame's bits above the data field into the write-data registers
  fail it (runs/release20_place.rst, Write data from the data field).
- Spare cells on release 2.0's final database: 50 clusters, 950 cells,
  1.49% of the cell area, every ring-written bank register within 12.8 um
  of a cluster (flow/spare_list.txt, `make spare-list`); all 100 spare flops
  are in the scan chains (own checks' scan shift, 5,652 of 5,652).
- ECO round with the changed nets' estimates, routed incrementally: run 21
  repaired 455 nets against the merged extraction and rerouted them to 0
  violations in 54 min; the flow's extraction after the route read the
  estimate's setup (+15.1 ps) and 0.6 ps less hold (+11.4 ps).
- Incremental against whole-block reroute in the ECO round: run 22 rerouted run 21's repaired block whole (``ECO_ROUTE=whole``),
  at the same 14 threads but at the lowest priority beside other runs: its
  router took 17 h 41 min of CPU time against 11 h 26 min for run 21's
  incremental route, and ended at +13.3 ps of setup, +11.3 ps of hold and
  +7.9 ps of slew slack in the flow's extraction, against +15.1, +11.4 and
  +22.5 ps. The incremental route stays the default
  (runs/run21_release20.rst). Its elapsed time (2 h 12 min, shared) was not
  measured on an idle machine.

- Clean rebuild and sign-off: run 14, one `make signoff` from a clean
  checkout of commit 707982e, passes every check of the whole `signoff
  run` and the project's own checks (runs/run14_rebuild.rst), and
  `signoff run --release` passes on its results. runs/signoff.csv holds its
  figures.
- Port registers within the specification's 30 ps: with the scan ports'
  registers balanced at the tree as well as in the ECO round, run 14 reads
  25.2 ps at SS, 18.7 ps at TT and 15.0 ps at FF (run 13: 30.2, 27.2 and
  33.3 ps).
- Routing and DRC: the ECO round writes its database before it extracts,
  so the router's patch wires stay. Runs 12, 13 and 14 pass routing (6 of
  6) and DRC (0 judged markers), where run 11 read 23,092 routing markers.
- Setup and hold after the ECO round: the threshold-voltage stage now reads
  its parasitics from a session of its own, swaps to SLVT only while hold
  keeps 3 ps, and swaps hold-critical cells to a slower flavour while setup
  keeps 3 ps (run 13: -16.8 and -2.3 ps after the round, +11.1 and +4.8 ps
  at sign-off; run 14: +12.8 and +4.9 ps after the round and at sign-off,
  with one slew swap).
- Port skew at the scan ports: the flow's port registers now include the
  registers on the scan ports' paths, as sign-off counts them (run 12
  failed at 54.6 ps on two chain ends, run 13 reads 30.2 ps, run 14
  25.2 ps).
- OpenSTA stops in the ECO stages (ORD-2018, signal 11 in
  enqueueRefPinInputDelays): a second read of the constraints that picks
  another reference pin leaves deleted input delays in OpenSTA's index.
  The ECO stages read the project's constraints once, after the
  parasitics (flow/eco_load.tcl).
- Drop at full load: the sign-off's power window is the workload run's
  sustained window, and the grid of M5 stripes at 2.7 um and M7 to M9
  straps at 10.8 um reads 0.52% and 0.56% (run 14), inside the block's 1%.
- Flow against sign-off (runs/correlation_run9.rst): the flow's repairs
  keep a 10 ps setup margin; run 12's routed block read -5.4 ps before its
  ECO round, against -10.1 ps for run 9.
- Incremental ECO route (runs/eco_incremental_run9.rst): tried once; it
  took a whole pass's time for each pass and stopped on DRT-1231, so
  releases 1.1 and 1.2 route the whole block in the round. From release 2.0
  the round routes the changed nets, reroutes a net that stops the router
  on DRT-1231, and falls back to the whole block.
- Stop and start rules (doc/interface.rst), with stop and start rounds in
  +test=sweep that four broken RTL copies fail.
- Own checks on run 14's netlist pass (scan shift, four-state, power ratios,
  operand toggles, gated share, SLVT share), and each fails on its bad
  inputs.
- Hand-off views: `make handoff` from run 14's checkout at commit 2078de6
  builds every view without rebuilding a flow stage, and the read-back
  passes every item: LEF size, pins, pin order, supplies and access, GDS,
  the four Liberty models' ports and arcs, the stand-alone SDC of both modes
  against the block's own constraints, the port budgets from the models,
  the models against the netlist with SPEF, and the sign-off's output
  slacks (runs/handoff_release11.rst).
- Timing models: they carry the derates, the block's drivers and the top's
  driver delays into their lumped pins. Overstated port slack went from
  110 ps on run 13's first views to 3.5 ps on run 14's and to under 0.05 ps
  with the top's driver delays (runs/handoff_models.rst).

- ECO 1, function: the patched bench passes all twelve runs, and six
  broken copies of the patched RTL fail it (`make eco1-bench-bad`,
  runs/eco1_bench.rst). `make function-eco1` passes lock, design, bench,
  coverage and mutants (30 of 30, and 18 of 20 in control logic, with the
  released block's two control survivors) on the patched copy.
- ECO 1, patch: the changed registers' cones of the patched synthesis go
  into release 1.1's database as 145 new cells, and 69 released gates are
  swept (runs/eco1_run.rst). In run 17 the cells are placed by their nets
  of four loads or fewer, and repair works against the released extraction
  with the changed nets' placement estimates merged in (run 16's stage had
  timed them with no wire at all): 31 repair buffers, 9 released cells
  swapped to another flavour of their width, two size-ups restored, no
  hold buffer needed; +17.6 ps of setup estimated.
- ECO 1, incremental route: 431 nets routed clean in run 16 and 422 in run
  17 (1 h 15 min at 14 threads), with no pin without access, so the
  whole-block fallback was not needed. The threshold-voltage stage then
  swapped 17 cells to SLVT (-28.5 ps to +9.5 ps in the flow's extraction;
  run 16 needed 143).
- Release 1.2 sign-off: the whole `signoff run` of `nutmeg_fre_eco1` on
  run 17 passes (SIGNOFF PASS): setup +9.5 ps at SS, hold +4.6 ps at FF,
  frozen 176 cells added, 69 removed, 0 moved, 838 nets rerouted, equiv,
  DRC, LVS, bench, mutants (30 of 30, 18 of 20), coverage (100%), gatesim
  among the 29 checks (runs/eco1_run17_signoff.txt). The project's own
  checks pass on its netlist (`make own-checks-eco1`: scan, four-state,
  power ratios 6.3% and 52.3%, gated 95.76%, SLVT 13.0% of 58,101 cells).
  The worst paths are in runs/worst_paths_release12.rst. `signoff run --release`
  passes on the same results (30 checks, the record check against
  runs/signoff.csv among them). The parts of `make signoff` ran one by one
  in run 17's checkout (the ECO's sign-off, its own checks, and release
  1.1's `--release` sign-off and own checks), not as one `make signoff`.
- Release 1.1 level: `signoff run --release` of `nutmeg_fre` passes again
  on run 14's results in this checkout (SIGNOFF PASS, 29 checks), and its
  own checks pass.

Open:

- Three root nets of the gated trees (``clknet_0_slice[2].u_slice.clk_lane_sum``,
  ``clknet_0_slice[2].u_slice.clk_weight`` and ``clknet_0_u_trigger.clk_output``)
  were rerouted by run 25's ECO round at the default spacing, since the
  round takes the double-spacing rule off before it routes. The other 223
  nets with the rule keep the wires that the base route spaced by it.
  Sign-off's timing has no crosstalk analysis, so what the rule was for is
  not judged. Why a router session that reads the routed database back
  flags those nets' pin connections, which the base route's own session
  passed, was not traced inside the router.
- Mutants on release 2.1: 29 of 30 and 18 of 20 in control logic, with
  the same survivors as release 2.0. One is in the bridge (``access_q``
  without its reset), and no reset of the specified length shows it.
  Coverage is 100% of lines and branches.

- Release 1.2 is not shown to rebuild: run 18 rebuilt release 1.1's layout
  exactly and ECO 1's patched synthesis and cone listing file for file, but
  was stopped twice in the ECO 1 stage (the second time at its incremental
  route, to leave memory to run 21's router), so the sign-off of both
  levels, the own checks, the hand-off read-back and the compare of ECO
  1's GDS with run 17's have not run (runs/rebuild_release12.rst).
- A core reset clears the steps and apply flops that qualify the decode
  registers, not the decode registers themselves. A broken copy whose
  decode steps are not reset is masked by the specified 4-cycle minimum
  reset, so the bench case for a decode held across a core reset is
  ``stage_held`` (the decode applied at the first edge after the reset).

- The ECO's route cost 46 ps of setup against the placement estimate
  (+17.6 ps estimated, -28.5 ps extracted before the threshold-voltage
  stage); the stage's 20 ps repair margin did not cover it, and 17 SLVT
  swaps closed the rest. The worst path is the released ring access decode
  to ``u_control.staging_q[2]`` (+9.5 ps, 12.8 ps in release 1.1), whose
  nets the patch's selects load.
- Release 1.1's own ECO round (flow/eco.tcl) estimated the changed nets and
  then read the released extraction, as ECO 1's stage did up to run 16,
  so its repair saw no wire on the nets it had changed. Release 1.1 is
  signed off on its extracted layout. From release 2.0 the round merges
  the changed nets' estimates into the extraction (flow/spef_nets.py); a
  trial on run 14 without routing read +15.9 ps of setup and +9.9 ps of
  hold after repair (runs/eco_round_trial_run14.rst). Release 2.0's round
  (run 21) routed it: +15.1 ps of setup and +11.4 ps of hold in the flow's
  extraction after its route, +15.1 and +11.2 ps at sign-off.
- Release 1.2's hand-off read-back (`make handoff-check`) fails one item:
  the flat views give ``trig_valid`` setup 1.2 ps and ``scan_out[6]`` hold
  1.1 ps from the sign-off's figures at SS, over the check's 1 ps bound
  (0.2 and 0.5 ps in release 1.1). The SPEFs agree on every net; the
  stand-alone SDC, written with both corners loaded, names another register
  at the mean clock arrival than the sign-off's SS session does; both
  differences leave the views with less slack than the sign-off. Writing it
  from a session of one corner was not tried (runs/handoff_release12.rst).
  From release 2.0 each mode's SDC is written, and read back, in a session
  of each corner, and the read-back holds its reference registers to the
  sign-off's at that corner. On release 1.1's layout the func SDCs take
  sign-off's registers at SS and FF, and the flat views give the sign-off's
  worst output slacks to 0.1 ps. The shift SDCs do not, and that item
  fails at both corners: with ``scan_en`` held at 1, OpenSTA passes no
  clock through a gate whose test enable is 1, so the hand-off session
  takes an ungated register (runs/handoff_corners_release11.rst). Choosing
  the register before ``scan_en`` is held names sign-off's register, which
  a stock OpenSTA session then cannot clock in shift mode (FLW-0935 in the
  same record), so that change was taken back, and the views of releases
  1.1 and 1.2 keep the miss. Release 2.0's shift constraints clear it
  (runs/handoff_shift_sdc.rst).
  `make handoff-check-bad` still refuses every broken view.
- Release 1.2 was built in run 14's checkout brought forward, not from a
  clean clone: the patched synthesis and the cone listing of an earlier
  build were kept (their inputs unchanged, their dates set forward by
  hand so that make would not redo them), and run 17 redid the patch stage
  onwards. Run 18, a clean clone's `make signoff`, made the same files and
  the same release 1.1 layout, but was stopped in the ECO 1 stage
  (runs/rebuild_release12.rst).
- ``-match_cell_footprint`` does not hold a cell's width with this kit's
  Liberty: the ECO stage restores a released cell that repair sizes up,
  and only new cells are sized.
- The plan estimated 60 to 100 cells for the patch; the copy is 145 cells
  and repair adds 31. ABC maps each threshold bit's select as three or four
  cells.
- A load that meets the first edge of a core reset: the bench cannot see at
  the ports whether the load or the reset wins, since the reset writes its
  values again at its next edge, so only the equivalence proof covers that
  part of review finding E1.
- Release 1.1's own ECO round uses HB4xp67 hold buffers (281), which the
  flow's dont-use list excluded from synthesis and placement (the ECO
  sessions read the database without that list). ECO 1's stage may use the
  same cell, but run 17 needed none. From release 2.0 the ECO sessions
  apply the list, and HB4xp67 stays on it, since with it taken off, global
  placement used it as an ordinary repair buffer (153 in a placed block).
  The round's hold repair on run 14 then puts in 363 BUFx2 in place of 282
  HB4xp67 for the same slack (runs/eco_round_trial_run14.rst).

- Release 1.1 was not rebuilt from a fresh clone of commit 2078de6. Its
  flow is commit 707982e's, which run 14 built from a clean clone; the
  hand-off and the second sign-off ran in run 14's checkout brought
  forward to 2078de6 (runs/handoff_release11.rst).
- The timing models hold for a top that drives the block as its
  constraints do (BUFx2_ASAP7_75t_R on each input). Another driver's delay
  into a model's lumped pin differs from its delay into the routed net by a
  few ps, which the models carry for BUFx2 alone (for BUFx2 on `ring_clk`
  at SS the two are 70.2 and 72.4 ps). The netlist, SPEF and SDC are the
  exact view.
- Hold at FF passes with 4.9 ps (run 14). The chip's flat timing may read
  a block's hold 4 to 6 ps worse than the block alone, so the margin left
  for it is small. Stronger clock drivers and slower input slews at the
  clock ports leave the worst hold at 4.86 ps (runs/hold_clock_drive.rst);
  the chip's own parasitics and OCV at the block's edge were not analysed. The worst slew at SS is 318 ps against the 320 ps limit,
  on a scan-enable pin. Release 1.2 (run 17) has 4.6 ps of hold at FF on
  the same endpoint (``u_trigger.trig_zscore_q[8]``, not in the patch's
  fan-in) and its worst slew at SS is 309.5 ps, on a patch cell's input
  (``eco1_cell_85/A1``).
- CI places the block in a variant of its own, `ci`, whose global
  placement is not timing-driven: the timing-driven placer's repair calls
  took 13 of CI's 35 minutes. In a trial at 4 threads beside another run,
  global placement took 3 min 33 s and the suite's flow part 26 min 40 s.
  CI's run on the CI machine after that change took 25 min 45 s in all.
  CI therefore does not place the block as the released flow does; only
  `make signoff` runs that placement.
- CI takes longer than the aim of about 20 minutes: 1,349 s (22 min 29 s)
  on the CI machine at the landing before release 2.1's, and 27 min 18 s
  for `.ci/run` on a clean clone here. `make test` was not shortened.
- The tree stage reads the constraints three times (flow/cts_repair.tcl).
  There the first read (3_place.sdc, written before the tree) has no
  reference pin, and sign-off's constraint script, which the project's
  constraints source, keeps the later reads from deleting a delay that has
  one, so the stop seen in the ECO stages is not expected there; it has
  not been seen in any run, but no test holds it.

Notes:

- The mutants check passes (30 of 30, and 18 of 20 in control logic) with
  two control survivors, which no test at the ports can catch under legal
  stimulus. Survivor 106 keeps the ring bridge's access register out of
  reset, so an access that starts in the last cycle before a core reset
  stays asserted for the reset's second cycle. Every state it could write
  is either in reset then or written through the write allow, which is low
  from the reset's second cycle to its end, so a reset of the specified 4
  cycles hides it (3 would too, 2 would not). Survivor 107 holds the clock
  enable of the odd price-state read port at 1. Both consumers of that
  port's data (the tick pipeline's state stage and the ring's table read)
  take it on the edge after a read that the design enables anyway, at the
  same address, so only the port's power changes. The mutants check could
  not prove either equivalent (107's proof did not decide within its time
  limit).
- The design is flat, so flat timing across a hierarchy does not apply.
- RTL freeze: release 2.0 reopens the freeze for two changes, each with its
  reason: ECO 1 (release 1.2, thresholds loaded while running) and the ring
  access decode, registered because it sets the worst setup paths of
  releases 1.1 and 1.2 (runs/worst_paths_release11.rst,
  runs/worst_paths_release12.rst). Any further RTL change needs a reason
  from a report, a review finding or a failing test.
- RTL freeze of releases 1.0 and 1.1: the RTL is frozen at commit faf27b6, the RTL of runs 6 to 11.
  From here an RTL change needs a reason from a report, a review finding or a
  failing test. The gate-level limits run had failed on both netlists from
  random start states because the bench read loading rows 48 to 63, which it
  had never written, and the RTL run started from zeros; the bench now
  writes them (SRAM contents survive a reset, as the specification's reset
  section says), and the bench passes on RTL from random starts and
  `signoff run --only gatesim` passes on run 8's netlists, and the whole run
  on run 9's. No report of runs 6 to 9 calls for an RTL change: coverage,
  the gated-flop share and the power ratios pass, and the setup miss after
  routing (-10.1 ps in run 9) was repaired on the routed database (+5.3 ps
  in run 11).

## Documents

The specification (doc/specification.rst) is also the plan, with its
floorplan and clocking. doc/interface.rst gives the ports, slots, ring and
registers. doc/design_review.rst keeps the review table and
doc/integration.rst the notes for chip integration.
