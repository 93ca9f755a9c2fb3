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

The design is not signed off. Run 11 (runs/run11_eco.rst) is the released
layout: run 9's routed database after an ECO round that repairs it against
extracted parasitics and routes the whole block again. Its whole `signoff
run` ends SIGNOFF FAIL with 26 checks passed, among them setup, hold, slew,
clocks, port skew, LVS and gatesim. It fails routing and DRC only, because
extraction dropped the router's patch wires before the round wrote its
database (runs/run11_eco.rst, signoff/pending).

## Targets and results

Measured on the commit named in each row's run record under runs/. Bench
figures come from `make function` (`signoff run --only
lock,design,bench,mutants,coverage`) on commit faf27b6.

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
| IR drop | 3% per rail | 1.03% (estimate, placeholder macro power) | run 11, signoff run |
| routing on M1 to M7 | no overflow, no DRC | 0 violations in detailed routing, but 23,092 in the written database and 16,767 at sign-off DRC (the deck's sampled windows), from the dropped patch wires | run 11 |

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
| `make flow-eco` | the ECO round on the routed database in the eco variant (slow clock leaves, slew, setup and hold against extracted parasitics, then a reroute of the whole block and threshold-voltage swaps); `make flow-final` runs it after routing, and its GDS is the released layout |

`build/` holds every result and is never committed.

## Status

- Run 11 (runs/run11_eco.rst) is run 9's routed database after the ECO
  round of commit f37d0b5 (the leaf-driver move and the 15 ps setup margin
  included). The round moved the drivers of the two slow u_tick clock leaves
  to their sinks, repaired slew, setup and hold against extracted
  parasitics (10 buffers, 17 resized cells, 195 hold buffers), destroyed
  every signal wire and routed the block again from the guides, to 0
  violations in 1 hour 32 minutes. The whole `signoff run` (build/sig11,
  excerpt in runs/run11_signoff.txt) passes 26 checks: setup +5.3 ps, hold
  +9.0 ps at FF, no slew or capacitance miss, clock-pin slew 50.2 ps at TT,
  port skew 42.3 ps, LVS, gatesim, crossings, equivalence, IR drop (1.03%),
  mutants and coverage. It wrote runs/signoff.csv.
- Run 11 fails routing (23,092 markers in the database, 15,847 of them M2
  minimum area) and DRC (16,767 in the sampled windows, 15,370 of them
  V1.M2.EN.2), though its detailed route ended with none. The round and the
  threshold-voltage stage extracted parasitics before writing their
  databases, and extraction drops the router's patch wires. Both now write
  the routed database before extracting (eco.tcl, and eco_vt.tcl with
  eco_vt_apply.tcl), which has not been rerun yet. An incremental detailed
  route on run 11's database to put the patches back read 747,982 violations
  at 30% of its first pass and was stopped; the partial reroutes of run 9's
  ECO attempts, which had also extracted before routing, read 724,758 at the
  same point.
- Own checks on run 11's netlist pass (scan shift, four-state, power
  ratios, gated share, SLVT share), and each fails on its bad inputs.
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
- `make signoff` rebuilds from a clean checkout through the ECO round at
  the default FLOW_THREADS (14); placement differs with the thread count.
  The committed round writes its database before extracting and makes its
  threshold-voltage swaps in a session of its own, so a rebuild keeps the
  router's patch wires where run 11 lost them. That path has not yet been
  run end to end; its swap stage was run on run 10's database (5 swaps, no
  net lost its wires).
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
