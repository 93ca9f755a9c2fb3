Nutmeg-FRE specification
========================

Nutmeg-FRE is one factor-residual engine of the trading ASIC. It keeps the
price state of 256 symbols, turns each tick from the market-data decoder into
a return, projects the return onto twelve factors and scores the members of
its universe against the factor model. A member whose residual z-score
reaches an entry threshold is reported to the risk gate as a trigger. The
chip carries twelve engines, one per sector group. The block ``nutmeg_fre``
is hardened flat in ASAP7 at 1.0625 GHz (941 ps).

Port behaviour, the slot rules, the register ring, the register map, the
engine states, start of day and the effect of each reset are given in the
Nutmeg-FRE interface, which governs wherever the two documents differ.

Operation
---------

Ticks arrive on the west edge as a valid-only stream of an 8-bit symbol
index, a 32-bit price in units of 1/10,000 and a 32-bit sequence tag. An
accepted tick reads its symbol's price state and scales, forms a return from
the price change and the symbol's reciprocal of the reference price, and
updates the cumulative return. The return is multiplied by the symbol's
twelve factor weights, and the products are added into twelve factor
accumulators. The tick's own slot then scores the ticked symbol. Its twelve
loadings are multiplied by a snapshot of the accumulators, and the resulting
factor term is subtracted from its cumulative return. The residual is scaled
by the member's inverse volatility to a z-score, which is compared with the
upper and lower entry thresholds.

Between ticks the residual unit sweeps the universe. A sweep member travels
the same pipeline as a token and is scored in the same way, but it takes no
part in the projection and writes no state back. The sweep runs on a credit
that accepted ticks replenish, so its work follows the tick rate. Every
trigger leaves the east edge a fixed number of cycles (``LATENCY``) after the
slot that produced it, whatever its source.

The number of multiply lanes, ``LANES``, sets the cadence ``G = 12 / LANES``
in ``clk`` cycles, which is the least spacing of ticks and of residual slots.
The RTL accepts ``LANES`` of 3, 4 and 6. The block is built with six lanes,
so ``G`` is 2.

Formats
-------

All arithmetic is two's complement fixed point. Prices, reciprocals and
inverse volatilities are unsigned. Every result is bit-exact against the
reference model.

Every narrowing rounds half to even, then saturates. A value ``x`` that
drops ``k`` fraction bits into an ``n``-bit result becomes::

   narrow(x, k, n) = sat(rhe(x, k), n)

Here ``rhe(x, k)`` is ``x / 2^k`` rounded to the nearest integer, where a
value exactly halfway between two integers goes to the even one, and
``sat(y, n)`` clamps ``y`` to the ``n``-bit range (``-2^(n-1)`` to
``2^(n-1) - 1`` signed, 0 to ``2^n - 1`` unsigned). With ``k`` = 0 only the
saturation acts. For example ``rhe(5, 1)`` is 2, ``rhe(7, 1)`` is 4,
``rhe(-5, 1)`` is -2 and ``rhe(-3, 2)`` is -1.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - LSB
     - sign
     - definition
   * - price, last price
     - 32
     - 1/10,000
     - unsigned
     - from ``tick_price``
   * - price change ``d``
     - 33
     - 1/10,000
     - signed
     - price minus last price, exact
   * - reciprocal ``q``
     - 16
     - integer
     - unsigned
     - ``2^30`` / reference price, rounded, written over the ring
   * - return ``r``
     - 16
     - 2^-16
     - signed
     - ``narrow(d * q, 14, 16)``, a 33 x 17 signed multiply
   * - cumulative return ``c``
     - 16
     - 2^-16
     - signed
     - ``narrow(c + r, 0, 16)``
   * - tick count
     - 16
     - 1
     - unsigned
     - ``narrow(count + 1, 0, 16)``
   * - weight ``w[j]``, loading ``l[j]``
     - 16
     - 2^-14 (Q2.14)
     - signed
     - written over the ring
   * - projection product
     - 32
     - 2^-30
     - signed
     - ``r * w[j]``, exact
   * - accumulator ``a[j]``
     - 40
     - 2^-30
     - signed
     - ``narrow(a[j] + r * w[j], 0, 40)``
   * - snapshot ``f[j]``
     - 16
     - 2^-16
     - signed
     - ``narrow(a[j], 14, 16)``
   * - factor sum ``s``
     - 36
     - 2^-30
     - signed
     - sum of ``l[j] * f[j]`` over the twelve factors, exact
   * - factor term ``p``
     - 16
     - 2^-16
     - signed
     - ``narrow(s, 14, 16)``
   * - residual ``e``
     - 16
     - 2^-16
     - signed
     - ``narrow(c - p, 0, 16)``
   * - inverse volatility ``v``
     - 16
     - 2^-8 (Q8.8)
     - unsigned
     - written over the ring
   * - z-score ``z``
     - 16
     - 2^-12 (Q4.12)
     - signed
     - ``narrow(e * v, 12, 16)``, a 16 x 17 signed multiply
   * - ``UPPER``, ``LOWER``
     - 16
     - 2^-12 (Q4.12)
     - signed
     - a score is a trigger when ``z >= UPPER`` or ``z <= LOWER``

The unsigned operands of the return and z-score multiplies enter zero-extended
by one bit. A 16 x 16 multiply would turn an inverse volatility of 128.0 or
more into a negative number.

The reciprocal's 16 bits cover reference prices from 16,385 units ($1.64)
upward, with a scale error below 0.5% up to $1,000 (a reciprocal of 107).
The ring refuses no value on range, so the loader must keep to it.

The factor term is narrowed before the subtraction. A cumulative return of
0.25 with a factor sum of 0.75 gives ``p`` = 0x7FFF and ``e`` = 0xC001, not
0x8000.

Units
-----

Each unit is one or more modules, one module per file. SRAMs, clock gates and
synchronizers are instantiated through wrappers.

Tick unit
~~~~~~~~~

The tick unit captures the tick ports in registers at the west pins and
applies the reset, state and spacing rules of the Nutmeg-FRE interface,
Slots. For an accepted tick or an issued token it reads the symbol's
price-state row and scale row in the cycle after capture, together with the
weight rows for a tick. A tick whose tick enable is clear is dropped at this
point and keeps its slot.

Same-symbol ticks are resolved in two places. The last price is forwarded at
the state read from every earlier tick of the symbol whose write-back is not
yet visible. The cumulative return and the tick count are formed at the
cumulative update from every earlier same-symbol tick still in flight, which
is up to three at six lanes. A write is visible only to reads issued in a
later cycle, so the macro's behaviour on a read and a write of one row in the
same cycle is never relied on.

The unit then forms the price change, the return in a two-stage 33 x 17
multiply, the cumulative return and the tick count, and issues the
write-back of the row. A token reads price state and scale as a tick does,
leaves the return multiplier idle and writes nothing back.

Projection unit
~~~~~~~~~~~~~~~

The projection unit has ``LANES`` lanes, each a two-stage 16 x 16 signed
multiplier. Lane ``k`` owns factors ``k``, ``k + LANES``, and so on, ``G``
factors in all. With their accumulators, their snapshot registers and
loading lane ``k`` of the residual unit, these form factor slice ``k``. The
slices are stacked north to south with slice 0 at the north. The return is
multiplied by one factor group per cycle, and each product is added into its
40-bit accumulator with saturation, one group per cycle.

The snapshot registers load ``narrow(a[j], 14, 16)`` from the outputs of the
accumulator registers, so an update made in the same cycle is not included.
A slot's own groups are added in the ``G`` cycles before its snapshot, and
the first group of a tick ``G`` slots later is added in the snapshot's own
cycle. The snapshot is therefore atomic, as the Nutmeg-FRE interface,
Scoring and triggers, requires, with no bypass around the accumulators. Each
snapshot feeds only the loading lane of its own slice, which keeps its fan-out
local.

The accumulators are written over the ring, and cleared by ``CONTROL`` bit 3,
only while the engine is stopped.

Residual unit
~~~~~~~~~~~~~

The residual unit holds the slot scheduler: the sweep credit, the quiet
count, ``SWEEP_MEMBER`` and the issue, commit and cancelling of tokens, by
the rules of the Nutmeg-FRE interface, Slots. For each slot with a tick or a
token it reads the member's loading rows, multiplies one factor group per
cycle by the snapshot in the ``LANES`` loading lanes (16 x 16 signed, in the
same slices), adds the twelve products into the exact 36-bit factor sum, and
forms the factor term and the residual.

Trigger unit
~~~~~~~~~~~~

The trigger unit forms the z-score in a two-stage 16 x 17 multiply, narrows
it, compares it with ``UPPER`` and ``LOWER`` and applies the member's trigger
enable. The result is loaded into the trigger registers at the east pins
with the symbol, the tag and the source of the slot.

Register ring and control
~~~~~~~~~~~~~~~~~~~~~~~~~

In the ``ring_clk`` domain the ring framer receives words, forwards them
through the 12-cycle delay, updates the hop count and the header flags, and
places the read data of an executed access. An access for this engine
crosses into the ``clk`` domain by the handshake described under Clocks. In
the ``clk`` domain sit the control and status registers, the counters, the
engine state machine, the staging row and the table write bus. Table rows are
assembled in the staging row and written whole, since the single-port macros
have no write mask.

The bridge holds the captured access for the whole handshake. The control
unit works through it at successive ``clk`` edges, edge 1 being the one that
ends the bridge's access cycle:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 1
     - decode into registers
   * - 2
     - accept or refuse, apply flops and table and accumulator requests loaded
   * - 3
     - registers, staging words, accumulators and table rows written, read
       value registered, table row or accumulator read
   * - 4
     - table or accumulator read data into the staging row, answer raised
   * - 5
     - answer and acknowledge registered in the bridge

The decode registers hold one select for each register and register group,
the staging word and the factor as one-hot selects, the table number, row
and direction, the state bank, the command bits, and the refusal terms that
follow from the frame alone. The captured fields reach only these registers
and the write data of thresholds, credit and staging words, so no compare or
data select lies between the bridge and the registers that an access writes.
Every write select, read-data select and table or accumulator address comes
from the decode registers. The refusal of stopped-only writes and of clear
accumulators adds the engine state at the decision edge. An accumulator read
is registered (40 bits) before it enters the staging row, as a table read is
registered in its macro.

The decode registers sit behind a clock gate of their own, whose enable
register is loaded when the bridge starts an access, one cycle ahead of the
access cycle, and is forced on during reset. They are not reset, because
nothing reads them without the step flops, which are. Synthesis keeps 57 of
their 63 flops, since the command bits and the bank are the row's low bits.
The registered accumulator read (40 flops) shares the staging row's gate.
Three more flops are ungated: the gate's enable register, the step flop that
raises the answer and the second apply step of an accumulator read. Release
1.2 decided at the first edge, so from release 2.0 every ring command and
register write takes effect one ``clk`` cycle later.

Pipeline and latency
--------------------

A tick sampled at edge 0 is worked on in the cycles below at six lanes. Each
row's result is registered at the end of its cycle. A token follows the same
schedule without the projection and the write-back, so every slot has the
same latency.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - capture at the west pins, slot rules, SRAM addresses
   * - 1
     - price-state, scale and weight reads (SRAM access about 240 ps with derate)
   * - 2
     - read data registered, price forwarding
   * - 3
     - price change
   * - 4 to 5
     - return multiply
   * - 6
     - return narrowed, cumulative update, write-back issued
   * - 7
     - return carried to the factor slices
   * - 8 to 10
     - projection, two factor groups, two multiply stages each
   * - 10 to 11
     - accumulator updates, one factor group per cycle
   * - 11
     - loading reads
   * - 12
     - snapshot, loading data registered
   * - 13 to 15
     - loading lanes, two factor groups
   * - 15 to 16
     - 12-term sum
   * - 17
     - factor term and residual
   * - 18
     - residual carried to the trigger unit
   * - 19 to 20
     - z-score multiply, narrowing
   * - 21
     - compare, enables
   * - 22
     - trigger registers at the east pins

The trigger registers load at edge 23. Without cycles 7 and 18 the schedule
is 21 cycles at six lanes. Each lane stage (projection and loading) takes
``G + 1`` cycles, so three lanes add two cycles to each, giving 25. Cycles 7
and 18 are register stages on the two nets that cross the die. The return
travels from the tick unit in the west zone to every slice in the centre,
and the residual from the centre to the trigger unit in the east zone, each
across a column of macros. Hence::

   LATENCY = 17 + 2 * G + 2 = 19 + 2 * G

This gives 23 cycles at six lanes and 27 at three, against limits of 24 and
28, leaving one spare cycle at each.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - word layout
   * - ``u_state_even``, ``u_state_odd``
     - fakeregfile_128x64 (1R1W)
     - 8.36 x 33.6
     - [31:0] last price, [47:32] cumulative return, [63:48] tick count
   * - ``u_scale``
     - fakeram7_256x34
     - 8.93 x 42.0
     - [15:0] reciprocal, [31:16] inverse volatility, [32] tick enable,
       [33] trigger enable
   * - ``u_weight_hi``
     - fakeram_256x128
     - 16.72 x 84.0
     - eight weights
   * - ``u_weight_lo``
     - fakeram_256x64
     - 16.72 x 42.0
     - four weights
   * - ``u_loading_hi``
     - fakeram_256x128
     - 16.72 x 84.0
     - eight loadings
   * - ``u_loading_lo``
     - fakeram_256x64
     - 16.72 x 42.0
     - four loadings

Price state is banked by symbol bit 0 (even symbols in ``u_state_even``),
with symbol bits [7:1] as the row. The other macros take the symbol as the
row.

Each weight and loading field is assigned to the macro nearest the slice that
reads it. The weight pair has its 84 um macro on the north edge and the
loading pair on the south edge, so the two tables split the factors
differently. Fields are packed in ascending factor order, factor at bits
[15:0] first. At six lanes:

.. list-table::
   :header-rows: 1

   * - macro
     - edge
     - slices
     - factors, from bit 0
   * - ``u_weight_hi``
     - north
     - 0 to 3
     - 0, 1, 2, 3, 6, 7, 8, 9
   * - ``u_weight_lo``
     - south
     - 4, 5
     - 4, 5, 10, 11
   * - ``u_loading_lo``
     - north
     - 0, 1
     - 0, 1, 6, 7
   * - ``u_loading_hi``
     - south
     - 2 to 5
     - 2, 3, 4, 5, 8, 9, 10, 11

Price state is held in 1R1W macros because a state read (for each tick or
token) and a write-back (for each tick, a fixed number of cycles after its own read) can
fall in the same cycle. Slots are not aligned to a fixed grid, so the two
cannot be kept apart on one port without arbitration, which the fixed
latency does not allow. The weight, loading and scale macros are read only
by the pipeline while the engine runs and written only by the ring while it
is stopped, so one port serves them.

The clock of every macro passes through a clock gate enabled by its access
enable (read or write enable of the state banks, chip enable of the others),
so an idle macro sees no clock edge.

The kit's fakeregfile model has the wrong ports and its fakeram7 models are
incomplete, so the project keeps its own behavioural models with the LEF's
pins. Every macro Liberty view is typical only. Timing through the macros is
therefore an estimate and carries a 10% derate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - contents
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - west edge
     - tick, projection, residual and trigger units, control and status
       registers, scan chains 0 to 6
   * - ``ring_clk``
     - 10 ns
     - west edge
     - ring framer and forwarding delay, scan chain 7

The two clocks are asynchronous. Setup is timed at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% on-chip variation on cells and nets. There are two
timing modes. In ``func`` the ``scan_en`` input is held at 0, and in
``shift`` it is held at 1 with both clocks at 10 ns. In the shift
constraints the constant sits on the scan flops' scan-enable pins, which
with the clock gates' test enables are all that ``scan_en`` drives, and the
gates' test enables stay free: a stock OpenSTA session passes no clock
through a gate whose test enable is a constant 1, and would then time no
register behind a gate. ``scan_en`` into the two ``ring_clk`` gates is
bounded there to one ``ring_clk`` period. The flow itself
leaves ``scan_en`` free, so that placement and repair see the functional
and the shift paths together (and shift paths get hold repair), and gives
``scan_en`` into ``clk`` five clock periods for setup. That leaves 4376 ps,
less than the 5000 ps of shift mode, and no mode of the block changes
``scan_en`` at speed.

Clock crossing
~~~~~~~~~~~~~~

The only crossing is the ring access. The ring side raises a request with
the access held stable, the core side executes it and raises an acknowledge
with the answer held stable, and each side then lowers its signal in turn
(four-phase handshake). Request and acknowledge each pass a two-flop
synchronizer, and the held data is sampled only after the synchronized
control signal has changed. The answer is written only at the edge that
raises the acknowledge. A core reset keeps an acknowledge that the request
still holds up, so the answer stays as it is while the ring may sample it
and the request is not refused a second time. A ring reset keeps the
request's data, which the core may still be capturing. The paths of the
crossing are bounded to one core clock period (941 ps) in both directions and have no hold check, so the held
data settle before the synchronized control signal is seen. The constraints
give this exception with its reason. Behaviour around a reset of
either side is given in the Nutmeg-FRE interface, Resets.

Clock gates and tree
~~~~~~~~~~~~~~~~~~~~

Core flops are grouped behind integrated clock gates (ICGx*_ASAP7_75t_R)
whose test enable is tied to ``scan_en``, so every gate passes the clock in
shift mode. The ``ring_clk`` domain has its own gates. Each gate's enable is
taken from a register, because the gate sits near the root of the tree and
receives its clock earlier than the flops it drives. The enable registers
are forced on during reset, so the gated flops see the reset edges. The
price-state write gates are the exception. They clock only the register
files' write ports, which hold nothing to reset. A forced-on enable would
still be set at the first edge after reset, where the write is no longer
blocked, and both banks would take a stale row.

The clock enters at the west edge and is built as a balanced tree over the
core from LVT buffers, with leaves of at most 12 registers within 20 um and
a double-spacing rule on the root nets. The ECO round on the routed block
takes that rule off before it routes, since a router session that reads a
routed database back cannot clear the rule's spacing at those nets' pins.
Kept root wires keep their spacing, and a root net that the round changes
is rerouted at the default spacing. Clock gates are sinks of the upper
tree and drive subtrees of their own, so they form the last levels above
their registers. Each SRAM clock pin is the only load of its own clock gate
and loads 25 fF, so that gate is placed in front of the pin and sized to
ICGx8DC, which keeps the pin's slew near 45 ps at SS. The macros' clock pins
are thus driven from the same tree as the registers.

Two steps follow the tree builder, before timing repair. The builder gives
small clock nets (a gated branch of a few dozen registers, the ``ring_clk``
registers) no leaf level, so one buffer can drive registers 50 to 100 um
apart. Wherever a clock net's driver and sinks spread over more than 45 um,
each group of sinks within 10 um of one another that stands more than 10 um
from the driver gets a clone of the driving buffer beside it, fed from the
same net, so the group stays on the same level of the tree (behind a clock
gate, one buffer more). The upper nets of the tree are split the same way
where four or more loads spread over more than 60 um, as at the west edge,
where one buffer fed the leaves of all the tick capture registers. Then the
port registers are brought to the mean
clock arrival: they are all on the free-running branch, which the builder
pads with delay buffers to meet the deeper gated branches, and for each
chain of delay buffers above port registers the buffer nearest them is taken
out while the middle of their spread stands more than 10 ps after the mean
and none would fall more than 25 ps before it. The port registers are held
within 30 ps of the mean clock arrival. They lie at opposite edges of the
die, so the tree is balanced over its whole width rather than rooted near
the west pins.

Scan
----

The design has eight scan chains. Chains 0 to 6 hold the ``clk`` flops and
chain 7 the ``ring_clk`` flops, so no chain crosses between clocks. The scan
ports are declared in the RTL, where ``scan_out`` is driven 0. After
synthesis the project's database script swaps the flops to SDFH cells and
stitches each chain by location from west to east. The flow's own scan
replacement is not used because it fails on the ASAP7 library. The chains
shift at 10 ns with ``scan_en`` at 1. Macro contents are not scanned.

``scan_en`` reaches about 5,500 scan-enable and clock-gate test pins through
a buffer tree that the flow plans after global placement, in place of the
resizer's own buffering. The pins are split into groups of at most 48 pins
within 40 um (width plus height), each driven by a BUFx6f at its centre. The
group buffers are grouped in the same way under BUFx12f trunk buffers, and
one BUFx16f at the centre of the trunk is fed from the port buffer. The
worst slew at SS on these pins must stay within 300 ps. Release 1.1's
resizer-built tree read 318 ps against the library's 320 ps.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - standard-cell power with no ticks, over full load
     - at most 15%
   * - standard-cell power at a quarter of the full tick rate, over full load
     - at most 60%
   * - flops behind clock gates
     - at least 92%
   * - SLVT cells
     - at most 35% of cells

Full load is the sustained workload run (``+test=workload``), a tick every
``G`` cycles. The idle run (``+test=idle``) has no ticks, and its window
opens after the sweep has stopped. The quarter-load run (``+test=quarter``)
has a tick every ``4 * G`` cycles, evenly spaced, and its window opens with
no sweep backlog. All four figures are measured by the project's own scripts
on the final netlist, the power figures with the activity of these runs.

At quarter load the tick side works a quarter of the time. The residual side
works three quarters of the time, for the ticked slot and two sweep members
a tick (``SWEEP_CREDIT`` = 2). If the two sides draw alike, the variable part
of the power runs at half its full-load value. With a fixed part (clock tree,
ungated flops, leakage) of 6% of full load the ratio is 6% + 94% x 0.5 = 53%,
and at the idle limit of 15% it is 15% + 85% x 0.5 = 57.5%. The margin is
small, so idle power is kept well under 15%. A credit of 3 a tick would fill
every free slot and give at least 62.5%, which is why ``SWEEP_CREDIT`` stops
at 2 and the credit saturates at 256.

The quiet refill does not act in these windows. Evenly spaced quarter-load
ticks are ``4 * G`` slots apart, below the ``8 * G`` that starts a refill,
and the idle window opens after the one pass that follows the last tick. A
quarter-load stream with gaps of ``8 * G`` slots or more gets a full pass
after each such gap, and its residual side is busier than derived above.

Multiplier input registers are gated flops loaded only for work, so an idle
lane holds its operands and its multiplier does not toggle (operand
isolation). A token leaves the return multiplier and the projection lanes
idle. The quarter-load ratio depends on this, since at quarter load most
lanes are idle most of the time.

Floorplan
---------

The data flows west to east, and the die is zoned that way.

.. list-table::
   :header-rows: 1

   * - zone
     - contents
   * - west
     - capture registers at the pins, tick unit, ``u_state_even`` and
       ``u_scale`` (north edge), ``u_state_odd`` (south edge)
   * - centre west
     - ``u_weight_hi`` (north edge), ``u_weight_lo`` (south edge, one
       column further west), pin edges facing east
   * - centre
     - factor slices stacked north to south (projection lane,
       accumulators, snapshot, loading lane), 12-term sum
   * - centre east
     - ``u_loading_hi`` (south edge), ``u_loading_lo`` (north edge, one
       column further east), pin edges facing west
   * - east
     - trigger unit, trigger registers at the pins, ring output

The core was sized at 52% utilization (cells and macros over the core) with
an outline of 1.5:1, long axis east-west, which gave the synthesized netlist
a core of 188.784 x 125.55 um. The outline is now fixed: the die is 192.866 x
129.6 um and the core runs from (2.052, 2.16) to (190.836, 127.44) um, 464
rows of 0.27 um (1.507:1). That is one row less than utilization gave, so that
the core's top edge lies on a multiple of 48 nm. The macros' pins stand at
48 nm steps from their origin, so the pins of every macro flush with the
north or south edge then lie on M4 tracks. Macros are placed by these
rules:

* Every macro lies flush with the north or south core edge, since the short
  rows beside a macro get no tap cells.
* An 84 um macro and a 42 um macro never share a column. The two columns of
  each pair are separated by a full-height channel of at least 12 um, so the
  pin edge of the 42 um macro faces that channel rather than the side of the
  taller macro.
* At least 12 um is left clear in front of every pin edge, for pin access and
  hold buffers. The rows stop 5 um short of each macro's sides, so that the
  first 5 um hold no cells, and the rest of the 12 um is thinned to 40%
  density.
* ``u_scale`` stands back to back with ``u_state_even`` on the north edge,
  which gives the centre its width back.
* The kit's macros have their pins on one side edge. The weight macros are
  mirrored about the vertical axis (MY) so that their pins face east, and the
  loading macros are unmirrored so that theirs face west.

The centre, where the accumulators and their snapshot path sit, carries a
placement density screen, because it is the most congested region. Nets from
west to east cross the macro columns on M5 to M7.

Spare cells take 1 to 2% of the standard-cell area, in clusters of 17
gates and tie cells and two scan flops (2.38 um2 each). The clusters stand
on a 24 um grid over the rows and, more closely, beside the flops that the
ring writes and those of the trigger unit, so that each of these flops has
a cluster within 15 um. No cluster lies in a macro's halo or in the strip
in front of a pin edge. The spare flops are on ``clk`` without a clock gate
and in the scan chains, so they count against the gated share. The
Nutmeg-FRE integration notes, Spare cells, give the clusters' contents and
their use.

Signal pins are placed on the west and east edges only, in the orders given
in the Nutmeg-FRE integration notes. Signals route on M1 to M7.

The power grid has rails on M1 and M2 along the rows, and stripes and straps
from M5 to M9 whose directions alternate. Each ``VDD`` stripe or strap has a
``VSS`` one beside it, and the pitch is that of one net.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - ``VDD`` to ``VSS`` spacing (um)
   * - M1, M2 rails
     - east-west
     - 0.018
     - 0.54
     - alternate row edges
   * - M5 stripes
     - north-south
     - 0.12
     - 2.7
     - 0.072
   * - M6 stripes
     - east-west
     - 0.288
     - 5.4
     - 0.096
   * - M7 straps
     - north-south
     - 0.544
     - 10.8
     - 0.416
   * - M8 straps
     - east-west
     - 1.6
     - 10.8
     - 0.4
   * - M9 straps
     - north-south
     - 1.6
     - 10.8
     - 0.4

The rails join the M5 stripes through via stacks across M3 and M4. From M5
up, each layer is joined only to the layers directly above and below it
where they cross, so no via stack there crosses a layer. Run 8 joined M5
to M8 by via stacks through M6 and M7, whose M6 landing pads broke the
deck's rules, and the M7 straps now carry those connections. The SRAMs bring their supplies on M4, which is
joined to the M5 stripes that cross each macro. The M9 straps are the
block's supply pins.

The grid is designed for a static drop of at most 1% of the supply inside
the block, so that the chip's grid above the block keeps the rest of the 3%
per rail.

Sizes and margins
-----------------

Rates
~~~~~

The residual unit scores one member per slot of ``G`` cycles, and at the
full tick rate takes one tick per slot.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``G``
     - tick rate
     - full sweep
     - ``LATENCY``
     - limit
   * - 6
     - 2
     - 1062.5 MHz / 2 = 531 M ticks/s
     - 256 x 2 = 512 cycles
     - 23
     - 24
   * - 3
     - 4
     - 1062.5 MHz / 4 = 266 M ticks/s
     - 256 x 4 = 1024 cycles
     - 27
     - 28

The full sweep is a pass ordered with no ticks (``+test=sweep``). Under load
the sweep gets only the slots that ticks leave.

Core
~~~~

The first estimate is 7,500 um2 of cells (50,000 placed cells at about
0.15 um2 each) and 5,150 um2 of macros. At 52% utilization the core is
12,650 / 0.52, about 24,300 um2, which at 1.5:1 is 191 x 127 um.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - area (um2)
   * - fakeram_256x128
     - 2
     - 2,809
   * - fakeram_256x64
     - 2
     - 1,404
   * - fakeregfile_128x64
     - 2
     - 562
   * - fakeram7_256x34
     - 1
     - 375
   * - total
     - 7
     - 5,150

.. list-table::
   :header-rows: 1

   * - unit
     - placed cells at six lanes (estimate)
   * - tick unit
     - 5,000
   * - projection lanes
     - 8,000
   * - accumulators and snapshot
     - 4,500
   * - loading lanes and sum
     - 10,000
   * - trigger unit
     - 2,500
   * - scheduler, tags, control and counters
     - 4,000
   * - register ring and table write bus
     - 4,000
   * - scan, clock tree, repair and hold buffers
     - 12,000
   * - total
     - 50,000

Only the synthesized netlist with its scan flops exists when the floorplan
is made, without the clock tree, repair and hold buffers. The outline is
therefore fixed from the synthesized netlist's area at 52% and 1.5:1, and it
may come out nearer 124 um tall. An 84 um and a 42 um macro need 126 um in
one column, and at 127 um they would leave a channel of about 1 um, which is
why the two never share a column.

As built
~~~~~~~~

Run 14, the released build (one ``make signoff`` from a clean checkout of
commit 707982e), read at sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate above
     - run 14
   * - placed cells
     - 50,000
     - 57,994 (55,849 cells after synthesis, 5,452 of them flops)
   * - cell area
     - 7,500 um2
     - 7,699.1 um2
   * - core utilization with the macros
     - 52% at the floorplan
     - 54.8%
   * - setup at SS, hold at FF
     - 0 ps
     - +12.8 ps, +4.9 ps
   * - port registers from the mean clock arrival
     - 30 ps
     - 25.2 ps at SS, 15.0 ps at FF
   * - static drop inside the block at full load
     - 1%
     - 0.520% on ``VDD``, 0.564% on ``VSS`` (estimate)

The tree, timing repair, hold buffers and the ECO round account for the
placed cells above the synthesized netlist's count.

Macro power
~~~~~~~~~~~

The drop analysis takes the macros at full load as 2 mW for each 256x128
and 1 mW for each other macro, 9 mW in all. The sign-off tool adds these
figures to the placeholder power of the macros' own views (about 3 mW each
at this clock), so the analysis uses about 27 mW and counts macro power
twice. The drop it reports is conservative and is an estimate.

Resets
~~~~~~

Each reset is registered once before it fans out, so the first edge at which
it is sampled low loads the reset register. The forced-on gate enables load
at the second edge, and the gated flops are cleared at the third. The
two-flop synchronizers that the domain reads are not reset, and by the fourth
edge their outputs show a level sampled after the reset began. The handshake
logic therefore leaves reset on a current view of the other side. Four
cycles of the domain's own clock cover both chains, which gives the least
lengths in the Nutmeg-FRE interface, Resets.

Ring handshake
~~~~~~~~~~~~~~

The request is raised two ``ring_clk`` cycles after the edge that samples
the idle cycle ending a three-word frame. Its synchronizer, the register
access and the acknowledge together take nine ``clk`` edges (8.5 ns), less
than one ``ring_clk`` cycle, and the acknowledge synchronizer adds two
cycles. With the header sampled at ``ring_clk`` edge ``k``, the handshake
runs as follows:

.. list-table::
   :header-rows: 1

   * - ``ring_clk`` edge
     - event
   * - ``k + 5``
     - request raised
   * - ``k + 7``
     - acknowledge synchronized
   * - ``k + 8``
     - answer taken and request lowered
   * - ``k + 10``
     - acknowledge seen low, handshake closed
   * - ``k + 12``
     - header leaves

The answer is therefore taken four cycles before the header leaves, and the
handshake closes well within the host's spacing of 16.

A frame whose idle cycle comes just before or during a core reset raises its
request two ``ring_clk`` cycles (20 ns) later. A core reset of the least
length lasts under 4 ns, so the request can reach the core after the reset
has ended. The bridge therefore refuses every request for 31 ``clk`` cycles
(29 ns) after reset, which covers the 20 ns (22 cycles) and the three cycles
of the request synchronizer. The refusal is back well before the frame's
header leaves.

ECO 1: thresholds loaded while running
--------------------------------------

Entry thresholds are adjusted during the trading day. In release 1.1
``UPPER`` and ``LOWER`` are written only while the engine is stopped, so each
adjustment costs a stop and a start, and the ticks of that gap are dropped.
Release 1.2 adds ``CONTROL`` bit 4, which loads ``STAGE0`` into ``UPPER`` and
``STAGE1`` into ``LOWER`` at one ``clk`` edge in every engine state. Its rules
at the ports are in the Nutmeg-FRE interface, Loading thresholds.

The change is made in the control unit only. The bit is decoded under the
accepted write, as clear accumulators is, and the resulting load term is
ORed into the write selects of the 32 threshold flops, whose data select
then chooses the staging words in place of the ring data. Reset stays ahead
of both. The settings clock gate must open for the load's edge, so the term
is also ORed into the D input of that gate's enable register. It never
reaches the gate's enable pin, which would put ring decode on the gate's
setup path. The write's effect edge is the one at which its start and stop
act, so the pair changes at the command's slot. Thresholds are read only at
the trigger compare, in the cycle before the trigger registers, which is why
the new pair judges the in-flight scores of the ``LATENCY - 1`` slots before
the command's slot as well as every later one.

No flop, clock gate, port, memory or crossing is added. The four-phase
handshake carries the command as it carries start and stop.

The change is an ECO on release 1.1's routed database. Release 1.1's RTL,
constraints and flow scripts are unchanged, so that ``make`` still rebuilds
its layout, and the RTL, model and testbench changes are patches that the
build applies to a copy. The patched RTL is synthesised with the frozen
settings, and the cones of the changed registers in that synthesis are
copied into the routed database. A cone is copied only down to the nets
that the released synthesis already has, with the same structure and a
driver that the database still holds, so the copy holds only what the
change made new. Gates of the released cones that are left without loads
are removed. New cells are placed in the rows' free sites among locked
cells, repair may insert buffers, size new cells and swap released cells
between threshold-voltage flavours of one width, and the changed nets are
routed again incrementally. The ECO has
a sign-off configuration of its own, with the block's limits, a frozen
table that holds ports, pins, outline, placement and the clock tree of the
released layout, and bounds on the cells added, removed and moved and on
the nets rerouted.
