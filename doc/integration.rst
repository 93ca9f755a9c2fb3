Nutmeg-FRE integration notes
============================

Nutmeg-FRE (``nutmeg_fre``) is a flat ASAP7 block that takes ticks from the
market-data decoder on its west edge and sends triggers to the risk gate from
its east edge. The chip places twelve identical instances, one per sector
group, each covering 256 symbols. Instances are told apart by their position
on the register ring, so no instance needs a strap.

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
     - Liberty at SS (0.63 V, 100 C) and at FF
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - pin orders
     - one file for the west edge and one for the east edge

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - order
   * - west
     - ``clk``, ``rst_n``, ``tick_valid``, ``tick_symbol``, ``tick_price``,
       ``tick_seq``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data``, ``scan_en``, ``scan_in``
     - 103
     - the decoder's bit order
   * - east
     - ``trig_valid``, ``trig_symbol``, ``trig_zscore``, ``trig_seq``,
       ``trig_source``, ``ring_out_valid``, ``ring_out_data``, ``scan_out``
     - 83
     - the risk gate's bit order
   * - north, south
     - none
     - 0
     -

The two pin-order files fix the order along each edge, and the decoder and
the risk gate are placed against them. Pin layers and positions are those of
the LEF abstract. Tick and trigger ports are registered at the pins with no
logic between pin and flop. Port behaviour is given in the Nutmeg-FRE
interface, Ports.

Supplies
--------

The supply pins are the M9 straps of ``VDD`` and ``VSS``, which run across
the block. The chip's grid connects to them. Signals stay on M1 to M7, so M8
and M9 over the block carry power only.

Static drop is limited to 3% of the supply per rail, counted from the chip's
supply to the cells. The drops of the two levels add, and the budget is split
as follows.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - figure
   * - block, from the M9 straps to the cells
     - at most 1%
     - to be measured
   * - chip grid, to the block's M9 straps
     - the remaining 2%
     - the chip's own analysis

The block's figure is an estimate because its analysis counts macro power
twice (the Nutmeg-FRE specification, Sizes and margins).

Clocks and port budgets
-----------------------

``clk`` (941 ps) and ``ring_clk`` (10 ns) both enter on the west edge and are
asynchronous to each other. Both resets are synchronous, so each clock must
run while its reset is held. Clock uncertainty is 28 ps for setup and 8 ps
for hold. In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns.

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
period. Hold is checked with no delay outside the block. Budgets count from
the mean clock arrival at the block's registers, and the block holds its port
registers within 30 ps of that arrival. They hold only if the chip's clock
reaches the decoder's and the risk gate's registers at that same time, one
block insertion delay (to be measured) after the block's ``clk`` pin.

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
must fit in the slack that the two blocks leave (to be measured).

Reset and start of day
----------------------

``rst_n`` and ``ring_rst_n`` are active low, and each must be held for at
least its least length in the Nutmeg-FRE interface, Resets. They may be
asserted and released in either order, and either may be applied alone. The
effect of each is given there.

After power-up, or after a core reset, the engine is stopped with its
accumulators clear. The host loads the tables and thresholds over the ring,
runs the start-of-day procedure (the Nutmeg-FRE interface, Start of day) and
then sets the start bit of ``CONTROL``. A core reset discards the ticks in
flight without writing their state back, so the price state no longer agrees
with the cleared accumulators. The host must therefore repeat the
start-of-day procedure before the next start. A ring reset alone leaves the
engine running.

The decoder need not hold ticks back while the engine is stopped or in
reset. Ticks that arrive then are ignored or dropped as the Nutmeg-FRE
interface, Slots, states.

Estimates and open figures
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - status
   * - timing through the macros
     - estimate, typical-only SRAM Liberty views with a 10% derate
   * - macro power and static drop
     - estimate, macro power counted twice
   * - SRAM behaviour in simulation
     - the project's behavioural models with the LEF's pins
   * - core outline
     - to be measured, fixed from the synthesized netlist's area
   * - placed cells and cell area
     - to be measured
   * - setup and hold slack at SS and FF
     - to be measured
   * - clock insertion delay and port-register skew
     - to be measured
   * - static drop per rail inside the block
     - to be measured
   * - full-load power and the idle and quarter-load ratios
     - to be measured
   * - scan chain lengths
     - to be measured
