# Nutmeg-FRE

Nutmeg-FRE is one factor-residual engine of a statistical-arbitrage trading
ASIC. It keeps the price state of 256 symbols, turns each market tick into a
return, projects the return onto twelve factors, re-scores symbols against
the factor model and sends a trigger to the risk gate when a residual
z-score crosses an entry threshold. Tables and thresholds are loaded over a
register ring. The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps)
with OpenROAD-flow-scripts and the project's own Tcl hooks, with six
multiply lanes and seven SRAM macros.

![run 11, routed](runs/images/run11_final.png)

The design is not signed off. The released layout is still run 11
(runs/run11_eco.rst): run 9's routed database after an ECO round, whose
whole `signoff run` ended SIGNOFF FAIL with 26 checks passed, failing
routing and DRC on patch wires that extraction had dropped. Run 12
(runs/run12_rebuild.rst) is the first `make signoff` from a clean checkout,
with the grid strengthened for the drop at full load and a 10 ps setup
margin in the flow's repairs. It routed to 0 violations and its ECO round
routed again to 0, but it read setup -15.6 ps and hold -2.5 ps after the
round, and its threshold-voltage stage stopped in OpenSTA (ORD-2018), so it
made no GDS and ran no sign-off. signoff/pending lists the misses.

## Targets and results

Measured on the commit named in each row's run record under runs/. Bench
figures come from `make function` (`signoff run --only
lock,design,bench,mutants,coverage`) on commit faf27b6; the bench of commit
06b5997 onwards (stop and start rounds in +test=sweep) passes bench,
coverage and gatesim on run 11's netlists (build/sig_tb12).

| target | specification | measured | source |
|---|---|---|---|
| clock at SS with OCV | 941 ps | +5.3 ps setup at sign-off | run 11, signoff run |
| hold (SS and FF) | 0 ps with 8 ps uncertainty | +9.0 ps at FF, +21.7 ps at SS | run 11, signoff run |
| placed cells | about 50,000 | 53,704 (run 2); 53,389 in run 6 before the tree | runs 2 and 6 |
| sustained tick rate | 531 M ticks/s at six lanes | 531.35 | bench, +test=workload |
| latency | at most 24 cycles at six lanes | 23, every tick-source trigger checked | bench, +test=workload |
| full sweep | every 512 cycles | 512 | bench, +test=sweep |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 | make function |
| coverage | 90% of lines and branches | 100% and 100% | make function |
| floorplan | 52% utilization, 1.5:1 | 52.7% at floorplan, 1.504:1 | run 6, make check-floorplan |
| port registers | within 5% of the period (47 ps) of the mean clock arrival | 42.3 ps at SS | run 11, signoff run |
| clock-pin slew | at most 60 ps at the typical corner | 50.2 ps | run 11, signoff run |
| SLVT share | at most 35% of cells | 12.8% of 58,418 cells | run 11, make own-checks |
| gated flops | at least 92% | 95.76% (5,221 of 5,452) | run 11, make own-checks |
| idle / quarter-load power | at most 15% / 60% of full load | 6.2% / 52.1% of 36.47 mW (standard cells) | run 11, make own-checks |
| IR drop at full load | 3% per rail, of which the block's grid is designed for 1% | 1.85% on VDD and 1.71% on VSS in the sustained window (estimate, placeholder macro power); the grid now built, measured on run 11's placement, 0.58% and 0.46% | run 11, `signoff run --only power,ir` (runs/power_grid_run11.rst) |
| die area | at most 25,000 um2 | 24,995.4 um2 (192.866 x 129.6 um) | flow/config.mk, every run from run 6 |
| routing on M1 to M7 | no overflow, no DRC | 0 violations in detailed routing, but 23,092 in the written database and 16,767 at sign-off DRC (the deck's sampled windows), from the dropped patch wires | run 11 |
| routing, written before extraction | no marker | 6 of 6 items passed, no marker (the round wrote its database before extracting) | run 12, `signoff run --only routing` on the ECO round's database |
| operand isolation | idle multipliers hold their inputs | 0 operand bit changes at idle edges, 313,730 at work edges, 14 multipliers, quarter window | run 11, make own-checks |

## Running

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts ($FLOW_HOME), Yosys, Verilator, Icarus Verilog and
KLayout, as installed.

| command | what it does |
|---|---|
| `make test` | the test command, run by CI: the function checks beside the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), each of those stopping checks on a bad input, the floorplan and scan check and its failing case, and `signoff run --early` on the placed database |
| `make function` | the lock, design, bench, mutants and coverage checks alone |
| `make flow-place`, `make flow-final` | the flow through placement, or to GDS |
| `make signoff` | rebuilds to GDS, then runs the whole `signoff run` and the project's own checks |
| `make handoff` | builds the released layout, then the hand-off views in build/handoff: GDS, LEF abstract, SS and FF timing models, netlist, SS and FF SPEF, stand-alone func and shift SDC, pin orders |
| `make handoff-views`, `make handoff-check` | the views of an existing run (HANDOFF_RESULTS), and their read-back as an integrator would (LEF size and pin order, the models' ports and arcs in OpenSTA, port timing from the models against the sign-off's figures); `make handoff-check-bad` feeds each read-back check a broken view |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make flow-image`, `make flow-timing`, `make flow-clock` | the layout picture, the worst paths and the clock tree report of a stage |
| `make flow-eco` | the ECO round on the routed database in the eco variant (port-register and slow clock leaves, slew, setup and hold against extracted parasitics, then a reroute of the whole block and threshold-voltage swaps); `make flow-final` runs it after routing, and its GDS is the released layout |
| `make own-checks` | the project's own checks on the released netlist: scan shift through every chain, the four-state run, the power ratios with the operand toggle count, the gated-flop share and the SLVT share (`make checks-bad` runs each on its bad inputs) |

`build/` holds every result and is never committed.

## Status

Closed:

- Drop at full load (runs/power_grid_run11.rst). The sign-off's power window
  is the workload run's sustained window. Run 11 read 56.95 mW there and a
  drop of 1.85% (VDD) and 1.71% (VSS), over the 1% that the specification
  gives the block's grid. M5 stripes at 2.7 um and M7 to M9 straps at
  10.8 um took run 11's placement to 0.58% and 0.46%, and the flow builds
  that grid from commit fb35c63 on.
- Flow against sign-off (runs/correlation_run9.rst). On run 9 the worst
  extracted endpoints read 2.8 ps worse than the global-route estimates,
  with tails to 32 ps. The flow's repairs keep a 10 ps setup margin, and
  run 12's routed block read -5.4 ps before its ECO round, against -10.1 ps
  for run 9.
- Incremental ECO route (runs/eco_incremental_run9.rst). With the round's
  extraction in a session of its own, the kept wires keep their patches and
  the route no longer explodes (1,584 violations after the first pass,
  against 724,758 at 30% before). Each pass still took a whole pass's time
  and the third stopped on DRT-1231, so the round routes the whole block.
- Stop and start rules (doc/interface.rst), with stop and start rounds in
  +test=sweep that four broken RTL copies fail.
- Operand isolation: the own power check counts every multiplier's operand
  changes at its idle edges in the quarter window (0 on run 11).
- Hand-off views and their read-back (runs/handoff_run11.rst): LEF size and
  pin orders, supply pins on M9, resolved SDC that reads back equal.
- Own checks on run 11's netlist pass (scan shift, four-state, power ratios,
  operand toggles, gated share, SLVT share), and each fails on its bad
  inputs.

Open:

- Run 12 made no GDS. Its ECO round read setup -15.6 ps and hold -2.5 ps
  once extracted, because it repaired against placement estimates of the
  changed clock trunk that were about 40 ps off, and the threshold-voltage
  stage then stopped on ORD-2018 in OpenSTA (runs/run12_rebuild.rst).
- Routing and DRC of a released layout are not yet shown clean. Run 11 lost
  its patch wires to extraction. Run 12's round wrote its database before
  extracting (and its routed database passes `signoff run --only routing`, 6 of 6, but run 12 made no GDS for the DRC deck).
- The Liberty models overstate port slack against the netlist and SPEF, by
  up to 27 ps (setup) and 65 ps (hold) on ``clk`` ports at SS, because
  write_timing_model leaves out the OCV derates and times hold from the
  late clock-to-output. The netlist, SPEF and SDC are the accurate view.
- The specification holds the port registers within 30 ps of the mean clock
  arrival; run 11 read 42.3 ps, inside sign-off's 47 ps.
- Release 1.0 waits for a signed-off layout.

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
- RTL freeze: the RTL is frozen at commit faf27b6, the RTL of runs 6 to 11.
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
