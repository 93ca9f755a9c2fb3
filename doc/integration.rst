Nutmeg-FRE integration notes
============================

Nutmeg-FRE (``nutmeg_fre``) is a flat ASAP7 block that takes ticks from the
market-data decoder on its west edge and sends triggers to the risk gate from
its east edge. The chip places twelve identical instances, one per sector
group, each covering 256 symbols. Instances are told apart by their position
on the register ring, so no instance needs a strap.

Figures below name the run that produced them. Run 14, one ``make
signoff`` from a clean checkout of commit 707982e, is the released build
(release 1.0, and release 1.1 at commit 2078de6 with corrected timing
models): it passes the whole sign-off, the release bars and the project's
own checks, and release 1.1's views pass their read-back
(runs/handoff_release11.rst).

Hand-off views
--------------

The repository's Makefile builds every view from a clean checkout with the
installed tools. The views are build products and are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - routed layout of the block
   * - LEF abstract
     - outline, signal pins with their layers, M9 supply pins, obstructions
   * - netlist
     - final Verilog netlist with the scan chains stitched
   * - timing models
     - Liberty at SS (0.63 V, 100 C) and at FF, two libraries each: the
       late one (nutmeg_fre_slow.lib) for max analysis and the early one
       (nutmeg_fre_slow_early.lib) for min analysis
   * - SPEF
     - parasitics extracted from the routed block, as nutmeg_fre_slow.spef and
       nutmeg_fre_fast.spef. The kit has one set of extraction rules, so the
       two files are one extraction, and hold at FF is read with the same RC
       as setup at SS. Sign-off's corners check notes the same.
   * - SDC
     - constraints of the ``func`` and ``shift`` modes, one file for each
       corner (nutmeg_fre_func_slow.sdc, nutmeg_fre_func_fast.sdc and
       likewise for ``shift``)
   * - pin orders
     - one file for the west edge and one for the east edge

The timing models come from the ``abstract`` constraint mode, which is
``func`` without drivers on the inputs, so the integrator's own drivers are
counted once. OpenROAD's write_timing_model leaves out the constraints' OCV
derates and writes one clock-to-output arc, the late one, so the hand-off
sessions measure every port's arcs as the model is written and under the
block's own constraints (derates and BUFx2 drivers on every input, clocks
included), measure those drivers' delay into the model's lumped pins under
a top, and move the model's tables so that the top reads the flat figures
(flow/model_derate.tcl, flow/handoff_top.tcl and flow/model_derate.py,
runs/handoff_models.rst). The figures therefore hold for a top that drives
the block's inputs as its constraints do. The
late library carries the late clock-to-output and the early library the
early one; both carry the same setup and hold constraints. Read them as a
pair, for example ``read_liberty -corner slow -max nutmeg_fre_slow.lib`` and
``read_liberty -corner slow -min nutmeg_fre_slow_early.lib``. The models'
constraints are scalars and their delay tables are indexed by load alone,
so they do not follow other drivers' slews at the block's pins, and another
driver's delay into a lumped pin differs from its delay into the routed
net by a few ps (BUFx2 on ``ring_clk`` at SS: 70.2 ps against 72.4 ps).
With the constraints' drivers, the models give every port slack of the
netlist with SPEF within 0.05 ps at SS and FF (release 1.1, ``make
handoff-check``). The netlist, SPEF and SDC are the exact view.

The port delays of each SDC count from the clock arrival at one reference
register, the register nearest the mean arrival at that corner. Each file
is written in a session with only its corner loaded, as sign-off times each
corner, so that it names the same register as sign-off does there. Read a
corner's file in that corner's analysis. The arrival at the reference
register is given for each mode and corner in nutmeg_fre_MODE_CORNER_arrival.tsv.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports, north to south
     - pins
     - first and last pin (y, um)
     - pin pitch (um)
   * - west
     - ``clk``, ``rst_n``, ``tick_valid``, ``tick_symbol``, ``tick_price``,
       ``tick_seq``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data``, ``scan_en``, ``scan_in``
     - 103
     - 123.084 to 10.476
     - 1.104
   * - east
     - ``trig_valid``, ``trig_symbol``, ``trig_zscore``, ``trig_seq``,
       ``trig_source``, ``ring_out_valid``, ``ring_out_data``, ``scan_out``
     - 83
     - 123.084 to 8.940
     - 1.392
   * - north, south
     - none
     - 0
     -
     -

The pin-order files (flow/pins_west.txt and flow/pins_east.txt) list one
port bit a line from the north end of the edge, with each bus from bit 0
upward. This is the decoder's bit order on the west edge and the risk gate's
on the east edge, and those blocks are placed against it. Every pin is an M4
shape of 0.240 x 0.024 um on an M4 track, spread over the middle 90% of the
129.6 um edge. The positions above are those of run 14's layout, and the LEF
abstract gives them for each build. Tick and trigger ports are registered at
the pins with no logic between pin and flop. Port behaviour is given in the
Nutmeg-FRE interface, Ports.

Supplies and static drop
------------------------

The block's grid has rails on M1 and M2, stripes on M5 and M6, M7 straps
that carry the vias between M6 and M8, and straps on M8 and M9. Widths and
pitches are given in the Nutmeg-FRE specification, Floorplan. The supply
pins are the M9 straps of ``VDD`` and ``VSS``, which run north to south
across the whole block, and the chip's grid lands on them. Signals stay on
M1 to M7, so M8 and M9 over the block carry power only.

Static drop is limited to 3% of the supply per rail, counted from the chip's
supply to the cells. The drops of the two levels add, so the budget is split
as follows.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - figure
   * - block, from the M9 straps to the cells
     - at most 1%
     - 0.520% on ``VDD`` and 0.564% on ``VSS`` (run 14, full load)
   * - chip grid, to the block's M9 straps
     - the remaining 2%
     - the chip's own analysis

Run 14's figure is sign-off's static drop analysis in the sustained window
of the workload run, with ideal supplies on the 18 M9 pin shapes of each
rail. The worst points are a placement buffer at (66.0, 101.3) um on
``VDD`` (3.6 mV) and a clock delay buffer at (149.0, 61.0) um on ``VSS``
(3.9 mV).
Run 11's grid, with M5 stripes at 5.4 um and M7 to M9 straps at 21.6 um,
read 1.85% and 1.71% and missed the block's share; the grid now built has
M5 at 2.7 um and M7 to M9 at 10.8 um. All drop figures are estimates
because the analysis counts macro power twice (see Limits of the views).

Clocks and port budgets
-----------------------

``clk`` (941 ps) and ``ring_clk`` (10 ns) both enter on the west edge and are
asynchronous to each other. Both resets are synchronous, so each clock must
run while its reset is held. Clock uncertainty is 28 ps for setup and 8 ps
for hold. In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns.
The shift SDCs hold the scan flops' SE pins at 1 by case analysis and leave
the clock gates' test enables free: a stock OpenSTA session passes no clock
through a gate whose test enable is a constant 1, and would then leave every
gated register untimed. ``scan_en`` into the two ``ring_clk`` gates is
bounded to one ``ring_clk`` period.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean arrival at the port registers (ps)
     - worst port register from the mean (ps)
   * - ``clk``, SS
     - 345
     - 25.2
   * - ``clk``, FF
     - 212
     - 15.0
   * - ``ring_clk``, SS
     - 304
     - 15.7
   * - ``ring_clk``, FF
     - 173
     - 13.2

These are run 14's sign-off figures, from the ``clk`` and ``ring_clk`` pins.
The mean is the sign-off's mean clock arrival over each clock's registers,
against which the port budgets count, and the offsets are those of the
registers on port paths (140 on ``clk``, the scan ports' included, and 36
on ``ring_clk``).

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget outside the block
     - driver or load
   * - ``tick_*``
     - ``func``
     - input delay 330 ps (decoder abutting on the west)
     - BUFx2_ASAP7_75t_R
   * - ``trig_*``
     - ``func``
     - output delay 376 ps (risk gate across a channel to the east)
     - 10 fF
   * - ``ring_in_*``, ``ring_rst_n``
     - both
     - input delay 5 ns
     - BUFx2_ASAP7_75t_R
   * - ``ring_out_*``
     - both
     - output delay 5 ns
     - 10 fF
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - ``func``
     - input delay 35% of the period
     - BUFx2_ASAP7_75t_R
   * - ``scan_out``
     - ``func``
     - output delay 40% of the period
     - 10 fF

In ``shift`` mode every port other than the ring's has 50% of the 10 ns
period. Hold is checked with no delay outside the block. Chains 0 to 6 of
``scan_in`` and ``scan_out`` are timed on ``clk`` and chain 7 on
``ring_clk``.

Each budget counts from the mean clock arrival at the block's port
registers, not from the ``clk`` pin. It holds only if the chip's tree
delivers ``clk`` to the decoder's launching registers and to the risk gate's
capturing registers at that same time, which is one insertion delay (345 ps
at SS, 212 ps at FF in run 14) after it reaches the block's ``clk`` pin. The
block's port registers stand within 25.2 ps of that mean at SS and 15.0 ps
at FF, and the chip's own skew between these blocks adds to that. In run
14 the trigger outputs met their 376 ps with 298 ps of setup slack to spare
at SS, and the worst output hold slack was 40.4 ps at FF (``scan_out[6]``).

Register ring
-------------

The twelve engines form one ring. The ``ring_out`` ports of each engine drive
the ``ring_in`` ports of the next, and the host sits between the last and the
first. A frame's hop count is the number of engines between the host and the
target, 0 to 11. Each engine lowers the hop count by one as it forwards the
frame, and the engine that receives it at 0 executes it (the Nutmeg-FRE
interface, Register ring). A frame that returns to the host with done clear
was addressed beyond the last engine.

Each engine delays the ring by 12 ``ring_clk`` cycles, so a frame returns to
the host after 144 cycles plus the delay of the chip's wiring between
engines. The host spaces its accesses to one engine by at least 16 cycles
from header to header. Frames for different engines need only the idle cycle
that ends every frame. A ring reset of one engine discards the words in its
forwarding delay, and a frame lost this way never returns, so the host times
out an access after the round trip.

The ring ports are budgeted 5 ns on each side of the 10 ns period. The
wiring between neighbouring engines and the ``ring_clk`` skew between them
must fit in the slack that the two blocks leave, which has not been
measured between two instances.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - active
     - least length
     - clock that must run
   * - ``rst_n``
     - low
     - 4 ``clk`` cycles
     - ``clk``
   * - ``ring_rst_n``
     - low
     - 4 ``ring_clk`` cycles
     - ``ring_clk``

At power-up, ``ring_rst_n`` must be asserted before ``rst_n`` is
released. The core cannot tell a request that the ring raises from its
power-up state from a real one, and the ring withdraws its request within
two ``ring_clk`` edges of its reset, inside the core's refusal window after
reset. After power-up the two resets may be asserted and released in either
order, and either may be applied alone. The effect of each is given in the Nutmeg-FRE
interface, Resets. A ring access that reaches the core within 31 ``clk``
cycles of the first edge at which ``rst_n`` is sampled high is refused and
not executed, so the host retries an access that comes back refused after a
core reset. A ring reset alone leaves the engine running.

Start of day
------------

After power-up, or after a core reset, the engine is stopped with its
accumulators clear. The host loads the weights, loadings and scales over
the ring, then runs the start-of-day procedure (the Nutmeg-FRE interface,
Start of day). It writes each symbol's reference price as its last price
with the cumulative return and tick count cleared, writes the reciprocals,
clears the accumulators with ``CONTROL`` bit 3, sets the thresholds and
``SWEEP_CREDIT``, and then sets the start bit of ``CONTROL``. ``STATUS``
reads 1 once the engine runs. Tables, thresholds and ``SWEEP_CREDIT`` can be
written only while the engine is stopped, and counters and status can be
read at any time.

A core reset discards the ticks in flight without writing their state back,
so the price state no longer agrees with the cleared accumulators. The host
must therefore repeat the start-of-day procedure before the next start.

The decoder need not hold ticks back while the engine is stopped or in
reset. Ticks that arrive then are ignored or dropped as the Nutmeg-FRE
interface, Slots, states.

Spare cells
-----------

The block carries clusters of spare cells, so that a small functional fix
can be made by a metal-only change. Each cluster is one row of abutted
cells, fixed in place, whose instances are named ``spare_N_ROLE`` after the
cluster number and the cell's role:

.. list-table::
   :header-rows: 1

   * - roles
     - master
     - inputs
   * - ``tie_low``, ``tie_high``
     - TIELOx1_ASAP7_75t_R, TIEHIx1_ASAP7_75t_R
     - none
   * - ``inv_0``, ``inv_1``
     - INVx1_ASAP7_75t_R
     - tied low
   * - ``buf``
     - BUFx2_ASAP7_75t_R
     - tied low
   * - ``nand2_0``, ``nand2_1``
     - NAND2x1_ASAP7_75t_R
     - tied high
   * - ``nor2_0``, ``nor2_1``
     - NOR2x1_ASAP7_75t_R
     - tied low
   * - ``and2``, ``aoi21``, ``aoi22``
     - AND2x2_ASAP7_75t_R, AOI21x1_ASAP7_75t_R, AOI22x1_ASAP7_75t_R
     - tied high
   * - ``or2``, ``oai21``, ``oai22``
     - OR2x2_ASAP7_75t_R, OAI21x1_ASAP7_75t_R, OAI22x1_ASAP7_75t_R
     - tied low
   * - ``xor2``, ``xnor2``
     - XOR2x1_ASAP7_75t_R, XNOR2x1_ASAP7_75t_R
     - tied low
   * - ``flop_0``, ``flop_1``
     - SDFHx1_ASAP7_75t_L, the block's scan flop
     - D tied low, CLK on ``clk``, SE on ``scan_en``

A cluster is 8.80 um long and covers 2.38 um2. The gates' outputs are
open. Gates, tie cells and tie nets are dont_touch, so that repair and
buffer removal keep them. The flops are clocked by ``clk`` from the tree
without a clock gate and are stitched into the scan chains like every
other flop. They are not dont_touch, because the tree builder stops on a
dont_touch sink. Spares therefore count in every figure of the block: cells,
area, SLVT share, gated share, scan chains and power.

Clusters stand on a 24 um grid over the standard-cell rows, and more
closely beside the flops that the ring writes or that the trigger unit
holds (``u_control``, the credit register ``u_scheduler.credit_q`` and
``u_trigger``), so that each of those flops has a cluster within 15 um. No
cluster lies in a macro's halo or in the strip in front of a macro's pin
edge. The spare list, flow/spare_list.txt, gives every spare cell with its
master, place and cluster, and for each bank flop its nearest cluster, the
distance to it and the number of clusters within 15 um. ECO scripts find
spares there or by the instance names. ``make spare-list`` writes the list
from a stage's database (``FLOW_STAGE`` and ``FLOW_VARIANT``). The committed
list comes from release 2.1's final database (run 25, ``FLOW_VARIANT=eco
FLOW_STAGE=6_final``).

.. list-table::
   :header-rows: 1

   * - figure
     - at placement (``ci`` variant, before the decode registers)
     - release 2.1, final database (run 25)
   * - clusters
     - 44, of which 28 on the grid and 16 beside the banks
     - 52
   * - spare cells, area
     - 836 (88 flops), 104.6 um2, 1.38% of the 7,597 um2 of standard cells
     - 988 (104 flops), 123.6 um2, 1.54% of the 8,025 um2 of standard cells
   * - bank flops, farthest from a cluster
     - 665, 10.2 um
     - 765, 11.5 um
   * - bank flops with two to five clusters within 15 um
     - 629 of 665 (36 have one)
     - 576 of 765 (11 have one, 178 have six to eight)
   * - flops behind clock gates, spares counted
     - 94.24% (5,221 of 5,540)
     - 94.02% (5,318 of 5,656)
   * - SLVT cells, spares counted
     - 19.8% of 57,414
     - 9.6% of 59,528
   * - scan chains
     - 750 or 751 flops on ``clk`` in chains 0 to 6, 288 on ``ring_clk``
     - 766 or 767 flops on ``clk`` in chains 0 to 6, 288 on ``ring_clk``

A metal-only change takes spare inputs off their tie nets, connects them and
the open outputs to the logic, and moves no cell, so the base layers, the
placement and the clock tree stay as released. One cluster serves a fix of
a few gates and up to two flops, for example:

* a decode term of up to four inputs from the NAND2, NOR2, AOI and OAI gates,
* a compare of two bits from the XNOR2 and AND2,
* a two-bit register with a load enable. SDFHx1 has only the inverted output
  QN, so each flop takes the inverted select of its new and old value at D,
  which the AOI22 and the OAI22 give with one inverter for the enable.

The spare flops have no reset and no clock gate of their own. A fix that
needs either builds it into D, because gating the clock would change the
tree. A spare flop in use stays in its scan chain, and its QN then drives
the new loads and the next SI.

A change of ECO 1's size, 145 cells placed beside 32 flops, stays an
insertion ECO, made as ECO 1 was, by cells added among locked cells and
nets routed again. Its 32 data selects alone would need the AOI22 and OAI22
of 16 clusters, and 8 clusters lie within 15 um of the threshold flops.

Limits of the views
-------------------

Every SRAM Liberty view of the kit is typical only. The same view serves
the SS and FF corners with a 10% derate, so all timing through the macros,
in the flow, at sign-off and in the block's own timing models, is an
estimate. In simulation the SRAMs are the project's behavioural models with
the LEF's pins.

The macros' own views carry placeholder power. In run 14's sustained
workload window it came to 20.35 mW of the 57.29 mW that sign-off read, and
the analysis adds the specification's full-load figures (2 mW for each
256x128 macro and 1 mW for each other, 9 mW in all) on top. Macro power is
therefore counted twice, and every drop figure is conservative and an
estimate. Standard-cell power at full load was 36.80 mW in run 14, from the
project's power script on the final netlist.

Open misses
-----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - state
   * - timing models with other drivers
     - a driver other than BUFx2_ASAP7_75t_R sees the models' lumped pins,
       and its delay into them differs from that into the routed net by a
       few ps, which the models carry for BUFx2 alone (for BUFx2 on
       ``ring_clk`` at SS, 70.2 ps into the pin and 72.4 ps into the net)
     - the models match the netlist with SPEF within 0.05 ps with the
       constraints' drivers; time the ports from the netlist, SPEF and SDC
       where the margin is small
   * - hold at FF
     - +4.9 ps (run 14)
     - passes; the margin left for the chip's own hold analysis is small.
       With BUFx2, BUFx12f or BUFx16f on the clock ports at 0 to 40 ps
       input slew the worst hold stays 4.86 ps (runs/hold_clock_drive.rst)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die
     - 192.866 x 129.6 um (24,995 um2), core 188.784 x 125.28 um
     - run 14
   * - placed cells, cell area
     - 57,994, 7,699.1 um2
     - run 14, sign-off
   * - setup, ``func``, SS
     - +12.8 ps
     - run 14, sign-off
   * - hold, FF
     - +4.9 ps
     - run 14, sign-off
   * - clock-pin slew at the typical corner
     - 52.3 ps
     - run 14, sign-off
   * - power at full load, TT
     - 57.29 mW, of which 20.35 mW placeholder macro power (estimate)
     - run 14, sign-off
   * - standard-cell power at full load
     - 36.80 mW
     - run 14, project's power script
   * - idle and quarter-load power over full load
     - 6.3% and 52.3%
     - run 14, project's power script
   * - flops behind clock gates, SLVT cells
     - 95.76%, 13.0%
     - run 14, project's scripts
   * - scan chain lengths
     - 737, 738, 738, 737, 738, 738, 738 flops on ``clk``, 288 on
       ``ring_clk``
     - run 14, scan shift simulation
