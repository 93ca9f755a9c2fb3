# Nutmeg-FRE

Nutmeg-FRE is one factor-residual engine of a statistical-arbitrage trading
ASIC. It keeps the price state of 256 symbols, turns each market tick into a
return, projects the return onto twelve factors, re-scores symbols against
the factor model and sends a trigger to the risk gate when a residual
z-score crosses an entry threshold. Tables and thresholds are loaded over a
register ring. The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps)
with OpenROAD-flow-scripts and the project's own Tcl hooks, with six
multiply lanes and seven SRAM macros.

![run 9, routed](runs/images/run9_final.png)

The design is not signed off. Run 9 is routed to GDS with no detailed-routing
violation and no sign-off DRC error, and the whole `signoff run` ends SIGNOFF
FAIL with 24 checks passed; each miss is listed in signoff/pending with its
figure (runs/run9_signoff.txt, runs/run9_route.rst).

## Targets and results

Measured on the commit named in each row's run record under runs/. Bench
figures come from `make function` (`signoff run --only
lock,design,bench,mutants,coverage`) on commit faf27b6.

| target | specification | measured | source |
|---|---|---|---|
| clock at SS with OCV | 941 ps | -10.1 ps setup (8 endpoints) at sign-off | run 9, signoff run |
| hold (SS and FF) | 0 ps with 8 ps uncertainty | -1.9 ps at FF, one endpoint (a scan link) | run 9, signoff run |
| placed cells | about 50,000 | 53,704 (run 2); 53,389 in run 6 before the tree | runs 2 and 6 |
| sustained tick rate | 531 M ticks/s at six lanes | 531.35 | bench, +test=workload |
| latency | at most 24 cycles at six lanes | 23, every tick-source trigger checked | bench, +test=workload |
| full sweep | every 512 cycles | 512 | bench, +test=sweep |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 | make function |
| coverage | 90% of lines and branches | 100% and 100% | make function |
| floorplan | 52% utilization, 1.5:1 | 52.7% at floorplan, 1.504:1 | run 6, make check-floorplan |
| port registers | within 5% of the period (47 ps) of the mean clock arrival | 42.0 ps at SS, 28.5 at TT, 21.1 at FF | run 9, signoff run |
| clock-pin slew | at most 60 ps at the typical corner | 65.7 ps at 6 of 5,452 pins | run 9, signoff run |
| SLVT share | at most 35% of cells | 12.8% of 58,199 cells | run 9, make own-checks |
| gated flops | at least 92% | 95.76% (5,221 of 5,452) | run 9, make own-checks |
| idle / quarter-load power | at most 15% / 60% of full load | 6.2% / 52.1% of 36.46 mW (standard cells) | run 9, make own-checks |
| IR drop | 3% per rail | VDD 1.03%, VSS 0.83% (estimate, placeholder macro power) | run 9, signoff run |
| routing on M1 to M7 | no overflow, no DRC | no overflow, 0 detailed-routing violations, no sign-off DRC error (the deck's sampled windows) | run 9 |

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
| `make flow-eco` | an ECO round on the routed database in the eco variant (port-register leaves, slew, setup and hold against extracted parasitics); its detailed route does not converge yet, so the release path does not use it |

`build/` holds every result and is never committed.

## Status

- Run 9 (runs/run9_route.rst) is routed and streamed to GDS with the power
  grid's M7 straps and a buffer on every scan_out. The whole `signoff run`
  passes 24 checks, including gatesim, crossings, DRC, port-register skew
  and port buffers. It fails on setup (-10.1 ps, 8 endpoints), hold at FF
  (-1.9 ps, one scan link), clock-pin slew at TT (65.7 ps at 6 pins), data
  slew at SS (50 pins) and the record; each is a row in signoff/pending.
- The ECO round (`make flow-eco`) repaired run 9 on estimates (setup
  +10.6 ps, hold +12.0 ps, no slew miss, 185 hold buffers), but its detailed
  route of the changed nets read over 724,000 violations in its first pass
  and was stopped, so those misses stay open.
- Own checks on run 9's netlist pass (scan shift, four-state, power ratios,
  gated share, SLVT share), and each fails on its bad inputs.
- The mutants check passes with one control survivor (106, the ring
  bridge's reset condition held at 0) that has no test of its own yet.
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
  `signoff run --only gatesim` passes on run 8's netlists, and the whole run
  on run 9's. No report of runs 6 to 9 calls for an RTL change: coverage,
  the gated-flop share and the power ratios pass, and the setup miss after
  routing (-10.1 ps) is left to repair on the routed database.

## Documents

The specification (doc/specification.rst) is also the plan, with its
floorplan and clocking. doc/interface.rst gives the ports, slots, ring and
registers. doc/design_review.rst keeps the review table and
doc/integration.rst the notes for chip integration.
