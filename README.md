# Nutmeg-FRE

Nutmeg-FRE is one factor-residual engine of a statistical-arbitrage trading
ASIC. It keeps the price state of 256 symbols, turns each market tick into a
return, projects the return onto twelve factors, re-scores symbols against
the factor model and sends a trigger to the risk gate when a residual
z-score crosses an entry threshold. Tables and thresholds are loaded over a
register ring. The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps)
with OpenROAD-flow-scripts and the project's own Tcl hooks, with six
multiply lanes and seven SRAM macros.

![run 8, routed](runs/images/run8_final.png)

The design is not signed off. Run 8 is routed to GDS with no detailed-routing
violation, and the whole `signoff run` ends SIGNOFF FAIL; each miss is listed
in signoff/pending with its figure (runs/run8_signoff.txt, runs/run8_route.rst).

## Targets and results

Measured on the commit named in each row's run record under runs/. Bench
figures come from `make function` (`signoff run --only
lock,design,bench,mutants,coverage`) on commit faf27b6.

| target | specification | measured | source |
|---|---|---|---|
| clock at SS with OCV | 941 ps | -16.4 ps setup (17 endpoints) at sign-off | run 8, signoff run |
| hold (SS and FF) | 0 ps with 8 ps uncertainty | -8.7 ps at FF, one endpoint | run 8, signoff run |
| placed cells | about 50,000 | 53,704 (run 2); 53,389 in run 6 before the tree | runs 2 and 6 |
| sustained tick rate | 531 M ticks/s at six lanes | 531.35 | bench, +test=workload |
| latency | at most 24 cycles at six lanes | 23, every tick-source trigger checked | bench, +test=workload |
| full sweep | every 512 cycles | 512 | bench, +test=sweep |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 | make function |
| coverage | 90% of lines and branches | 100% and 100% | make function |
| floorplan | 52% utilization, 1.5:1 | 52.7% at floorplan, 1.504:1 | run 6, make check-floorplan |
| port registers | within 5% of the period (47 ps) of the mean clock arrival | up to 85 ps | run 8, signoff run |
| clock-pin slew | at most 60 ps at the typical corner | 109 ps at 43 of 5,452 pins | run 8, signoff run |
| SLVT share | at most 35% of cells | 12.9% of 58,238 cells | run 8, make own-checks |
| gated flops | at least 92% | 95.76% (5,221 of 5,452) | run 8, make own-checks |
| idle / quarter-load power | at most 15% / 60% of full load | not measured: the own check stopped reading the final netlist's VCD | run 8 |
| IR drop | 3% per rail | VDD 0.54%, VSS 1.04% (estimate, placeholder macro power) | run 8, signoff run |
| routing on M1 to M7 | no overflow, no DRC | no overflow, 0 detailed-routing violations; DRC fails M6.W.2 (105) and V7.M7.EN.1 (7) on the power grid | run 8 |

## Running

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts ($FLOW_HOME), Yosys, Verilator, Icarus Verilog and
KLayout, as installed.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), each of those stopping checks on a bad input, the floorplan and scan check and its failing case, and `signoff run --early` on the placed database |
| `make function` | the lock, design, bench, mutants and coverage checks alone |
| `make flow-place`, `make flow-final` | the flow through placement, or to GDS |
| `make signoff` | rebuilds to GDS, then runs the whole `signoff run` and the project's own checks |
| `make handoff` | GDS, abstract, SS and FF timing views, netlist, SPEF, constraints and pin orders in build/handoff |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make flow-image`, `make flow-timing`, `make flow-clock` | the layout picture, the worst paths and the clock tree report of a stage |

`build/` holds every result and is never committed.

## Status

- Run 8 (runs/run8_route.rst) is routed and streamed to GDS. The whole
  `signoff run` failed on gate-level simulation of the limits run (a bench
  fault, since mended; see RTL freeze below), crossing entries, power-grid DRC, setup (-16.4 ps) and hold (-8.7 ps), port-register
  skew, clock and data slew, scan_out buffers and the record; each is a row
  in signoff/pending.
- Own checks on run 8's netlist: scan shift, four-state, gated share and SLVT
  share pass and each fails on its bad input; the power-ratio check stopped
  on the final VCD and counts as failed.
- The result rebuilds with `make signoff` at the default FLOW_THREADS (14);
  placement differs with the thread count.
- The design is flat, so flat timing across a hierarchy does not apply.
- RTL freeze: the RTL is frozen at commit faf27b6, the RTL of runs 6 to 9.
  From here an RTL change needs a reason from a report, a review finding or a
  failing test. The gate-level limits run had failed on both netlists from
  random start states because the bench read loading rows 48 to 63, which it
  had never written, and the RTL run started from zeros; the bench now
  writes them (SRAM contents survive a reset, as the specification's reset
  section says), and the bench passes on RTL from random starts and
  `signoff run --only gatesim` passes on run 8's netlists. No report of runs
  6 to 8 calls for an RTL change: coverage and the gated-flop share pass, the
  setup miss after routing (-16.4 ps) is left to repair on the routed
  database, and the power ratios wait on the power check.

## Documents

The specification (doc/specification.rst) is also the plan, with its
floorplan and clocking. doc/interface.rst gives the ports, slots, ring and
registers. doc/design_review.rst keeps the review table and
doc/integration.rst the notes for chip integration.
