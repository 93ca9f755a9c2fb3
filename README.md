# Nutmeg-FRE

Nutmeg-FRE is one factor-residual engine of a statistical-arbitrage trading
ASIC. It keeps the price state of 256 symbols, turns each market tick into a
return, projects the return onto twelve factors, re-scores symbols against
the factor model and sends a trigger to the risk gate when a residual
z-score crosses an entry threshold. Tables and thresholds are loaded over a
register ring. The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps)
with OpenROAD-flow-scripts and the project's own Tcl hooks, with six
multiply lanes and seven SRAM macros.

![placed design, run 2](runs/images/run2_place.png)

The design is not signed off. It has been placed, not routed, and four
bench runs still fail (see Status).

## Targets and results

Measured on commit f1858fb and its successors; the run is named in each row.
"Run 2" is the placement recorded in runs/run2_place.rst. Bench figures come
from `signoff run --only lock,design,bench,mutants` (`make function`).

| target | specification | measured | source |
|---|---|---|---|
| clock at SS with OCV | 941 ps | worst slack +31.4 ps after placement, ideal clock | run 2 |
| hold (SS and FF) | 0 ps with 8 ps uncertainty | -0.3 ps (SS), -6.3 ps (FF) before hold repair | run 2 |
| placed cells | about 50,000 | 53,704 | run 2 |
| sustained tick rate | 531 M ticks/s at six lanes | 531.35 | bench, +test=workload |
| latency | at most 24 cycles at six lanes | 23, every tick-source trigger checked | bench, +test=workload |
| full sweep | every 512 cycles | 512 | bench, +test=sweep |
| floorplan | 52% utilization, 1.5:1 | 52.6% at floorplan, 1.502:1 | run 2, make check-floorplan |
| SLVT share | at most 35% of cells | 13.1% after placement | run 2 |
| gated flops | at least 92% | 96% of core flops in the RTL; not yet measured on the final netlist | synthesis |
| idle / quarter-load power | at most 15% / 60% of full load | not measured yet | |
| IR drop | 3% per rail | not measured yet | |
| routing on M1 to M7 | no overflow, no DRC | not routed yet | |

## Running

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts ($FLOW_HOME), Yosys, Verilator, Icarus Verilog and
KLayout, as installed.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,mutants`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and its failing case, and `signoff run --early` on the placed database |
| `make function` | the bench, mutants and lock checks alone |
| `make flow-place` | synthesis, floorplan, power grid, scan swap and stitching, placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make flow-image`, `make flow-timing` | the layout picture and the worst paths of a stage |

`build/` holds every result and is never committed.

## Status

- Bench: nine of twelve runs pass on the RTL. `+test=resets` and the two
  random runs fail on two RTL faults at core reset (a stray price-state
  write, and a ring request executed after a short core reset), listed in
  signoff/pending. Mutants cannot run until every run passes.
- Layout: placed at 941 ps. Clock tree, routing, GDS and the whole sign-off
  run have not been made. `make signoff` does not exist yet.
- The design is flat, so flat timing across a hierarchy does not apply.
- RTL freeze has not been declared.

## Documents

The specification (doc/specification.rst) is also the plan, with its
floorplan and clocking. doc/interface.rst gives the ports, slots, ring and
registers. doc/design_review.rst keeps the review table and
doc/integration.rst the notes for chip integration.
