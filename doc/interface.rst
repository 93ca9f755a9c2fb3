Nutmeg-FRE interface
====================

Nutmeg-FRE takes a valid-only tick stream on its west edge and sends a
valid-only trigger stream from its east edge. Tables, thresholds and
commands arrive over a register ring in the ``ring_clk`` domain. This page
gives what is seen at the ports and registers. The arithmetic is defined in
the Formats section of the Nutmeg-FRE specification.

In this page ``G`` is the number of factor groups, ``12 / LANES``. It is also
the cadence: the least spacing of ticks and of residual slots, in ``clk``
cycles. ``LANES`` is 6, chosen from the first placement, so ``G`` is 2.

Ports
-----

Every input is sampled on the rising edge of its clock. Tick and trigger
ports are registered at the pins with no logic between pin and flop.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     - west
     -
     - core clock, 941 ps
   * - ``rst_n``
     - 1
     - in
     - west
     - ``clk``
     - core reset, synchronous, active low
   * - ``tick_valid``
     - 1
     - in
     - west
     - ``clk``
     - a tick is present
   * - ``tick_symbol``
     - 8
     - in
     - west
     - ``clk``
     - symbol index
   * - ``tick_price``
     - 32
     - in
     - west
     - ``clk``
     - price, unsigned, 1/10,000 units
   * - ``tick_seq``
     - 32
     - in
     - west
     - ``clk``
     - sequence tag, carried to the trigger
   * - ``ring_clk``
     - 1
     - in
     - west
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - west
     - ``ring_clk``
     - ring reset, synchronous, active low
   * - ``ring_in_valid``
     - 1
     - in
     - west
     - ``ring_clk``
     - a ring word is present
   * - ``ring_in_data``
     - 16
     - in
     - west
     - ``ring_clk``
     - ring word
   * - ``scan_en``
     - 1
     - in
     - west
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     - west
     - both
     - chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``trig_valid``
     - 1
     - out
     - east
     - ``clk``
     - a trigger is present, for one cycle
   * - ``trig_symbol``
     - 8
     - out
     - east
     - ``clk``
     - symbol index
   * - ``trig_zscore``
     - 16
     - out
     - east
     - ``clk``
     - z-score, Q4.12
   * - ``trig_seq``
     - 32
     - out
     - east
     - ``clk``
     - sequence tag
   * - ``trig_source``
     - 1
     - out
     - east
     - ``clk``
     - 0 for a ticked symbol, 1 for a sweep member
   * - ``ring_out_valid``
     - 1
     - out
     - east
     - ``ring_clk``
     - a ring word is present
   * - ``ring_out_data``
     - 16
     - out
     - east
     - ``ring_clk``
     - ring word
   * - ``scan_out``
     - 8
     - out
     - east
     - both
     - chain outputs

The trigger outputs are 0 whenever ``trig_valid`` is 0. ``ring_out_data`` is
0 whenever ``ring_out_valid`` is 0. Scan ports are declared in the RTL and
stitched in the layout. In the RTL ``scan_out`` is driven 0.

Slots
-----

Each ``clk`` edge at which the engine samples the tick ports opens a slot.
Edge and slot share an index ``t``. A slot carries an accepted tick, a sweep
token, or nothing. A tick or token in slot ``t`` uses the residual unit for
slots ``t`` to ``t + G - 1``.

A tick sampled at edge ``t`` is handled as follows, in this order:

#. Ignored, and not counted, while the core is in reset (see Resets).
#. Dropped and counted if the engine is not running.
#. Dropped and counted if an accepted tick lies in slots ``t - G + 1`` to
   ``t - 1`` (spacing).
#. Otherwise accepted. An accepted tick cancels a token issued in slots
   ``t - G + 1`` to ``t - 1``, adds ``SWEEP_CREDIT`` to the credit, and
   restarts the quiet count.
#. The symbol's scale row is read. If its tick enable is clear, the tick is
   dropped and counted, but it keeps its slot: it does not update price
   state or accumulators, takes no part in any snapshot and gives no
   trigger.
#. Otherwise the tick is processed. It updates the symbol's price state and
   the twelve accumulators, and its own slot scores the symbol.

A sweep token for the member at ``SWEEP_MEMBER`` is issued in slot ``t`` when
all of these hold: the engine is running, slot ``t`` has no accepted tick,
slots ``t - G + 1`` to ``t - 1`` hold no accepted tick and no token that was
not cancelled, and the credit is above 0. A token issued in slot ``s`` is
committed at slot ``s + G - 1`` unless a tick accepted in slots ``s + 1`` to
``s + G - 1`` cancelled it. Commit takes one credit and advances
``SWEEP_MEMBER`` by one, from 255 to 0. A cancelled token gives no trigger,
and its member is issued again at the next free slot.

The credit is a count from 0 to 256. It saturates at 256. Updates take
effect from the following slot, apart from the full pass:

* an accepted tick adds ``SWEEP_CREDIT`` (0 to 2),
* a committed token takes 1,
* the full-pass command sets 256 from its own slot ``s``, so a token can be
  issued in ``s``,
* a quiet refill sets 256. The quiet count is the number of running slots
  with no accepted tick since the last accepted tick or since start. When it
  reaches ``8 * G`` and an accepted tick has come since the last refill, the
  credit is set to 256. With no ticks the sweep therefore finishes one full
  pass after the last tick and then stops.

A set to 256 overrides a commit that takes effect in the same slot.

The quiet count restarts whenever start takes effect, from stopped or from
stopping, and the start's slot is its first quiet slot unless a tick is
accepted there. With the
refill armed and no ticks, a start in slot ``s`` refills at slot
``s + 8 * G - 1``, and the credit is 256 from slot ``s + 8 * G``. After an
accepted tick in slot ``t`` the count begins with slot ``t + 1``, so the
refill comes at slot ``t + 8 * G``. A stop does not disarm the refill, and
the count held while the engine is not running is discarded at the next
start.

While the engine is not running, the credit, the quiet count and
``SWEEP_MEMBER`` hold their values, apart from the commit of a token that was
in flight at the stop (see Engine states).

Scoring and triggers
--------------------

A processed tick of symbol ``s`` in slot ``t`` updates, in order, the last
price, cumulative return and tick count of ``s``, then adds its twelve
projection products to the accumulators. The slot then scores ``s``
against a snapshot that contains this tick and every processed tick of an
earlier slot. Its tag is the tick's own ``tick_seq``.

A committed token for member ``m`` in slot ``t`` scores ``m`` against the
price state and snapshot left by every processed tick of an earlier slot.
Its tag is the ``tick_seq`` of the last processed tick (0 after a core reset).

A score is a trigger when the member's trigger enable is set and its
z-score is at or above ``UPPER`` or at or below ``LOWER``. A trigger of slot
``t`` appears on the trigger ports for the single cycle after edge
``t + LATENCY``, where ``LATENCY = 19 + 2 * G`` (23 at six lanes, 25 at four and 27 at three).
Every trigger has this latency, whatever its source.

Engine states
-------------

.. list-table::
   :header-rows: 1

   * - state
     - ``STATUS``
     - behaviour
   * - stopped
     - 0
     - ticks dropped, no tokens, tables and thresholds writable
   * - running
     - 1
     - ticks accepted, tokens issued on credit
   * - stopping
     - 2
     - ticks dropped, no new tokens, ticks and tokens in flight complete

Stop takes effect at one slot. Ticks and tokens of earlier slots finish and
may still give triggers. When the last of them has passed the trigger
registers the engine is stopped, and no trigger follows until the next
start. Start takes effect at one slot, from which ticks are accepted and
tokens issued. The slot at which a command takes effect follows the ring
handshake and is a few ``clk`` cycles after the frame's last word. It is not
otherwise fixed. From release 2.0 the core registers an access's decode
before it decides, so every command (start, stop, full pass, clear
accumulators, load thresholds) and every register or table write takes
effect one ``clk`` cycle later than in release 1.2, and the answer is raised
one cycle later.

A token issued in one of the ``G - 1`` slots before the stop's slot is still
in flight when the stop takes effect. No tick can be accepted after the
stop to cancel it, so it commits at slot ``s + G - 1`` (``s`` being its issue
slot) while the engine is stopping. It takes one credit, advances
``SWEEP_MEMBER`` and scores its member, which may give a trigger.

Start while the engine is stopping returns it to running at the start's
slot, without passing through stopped. Ticks and tokens in flight finish as
they would have done, ticks are accepted and tokens issued from that slot,
and the quiet count restarts as for any start. Stopping lasts at most
``LATENCY + 1`` ``clk`` cycles from the stop's slot (about 23 ns), while two
accesses to one engine take effect about as far apart as their headers, at
least 16 ``ring_clk`` cycles. At the specified clocks no later access
therefore reaches an engine while it is stopping. Start while stopping, a
write refused because the engine is stopping, and a ``STATUS`` read of 2
are defined for completeness, and no testbench run can produce them.

Register ring
-------------

Words are 16 bits. A frame is an unbroken run of valid words followed by at
least one idle cycle. Every frame has exactly three words:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - header
     - [15:12]
     - hop count
   * - header
     - [11]
     - done, set by the engine that executed the access
   * - header
     - [10]
     - refused, set with done when the access was refused
   * - header
     - [9]
     - write (1) or read (0)
   * - header
     - [8:0]
     - 0, carried unchanged
   * - address
     - [15:0]
     - register address
   * - data
     - [15:0]
     - write data, or read data on the way back

Each engine forwards every word it receives, ``RING_DELAY`` = 12
``ring_clk`` cycles later: a word sampled at edge ``k`` appears on the ring
outputs for the cycle after edge ``k + 12``. Idle cycles are forwarded as
idle. A run of three words is a frame, and the engine acts on it as follows:

* done set: forwarded unchanged,
* hop count above 0: forwarded with the hop count one lower,
* hop count 0: executed here. The header leaves with done set, and refused
  set if the access was refused. A read that was not refused leaves with the
  read value in its data word. A refused read keeps its data word.

A run of any other length is forwarded unchanged and not acted on. The
framer takes a header only on the first valid word after an idle cycle. It
leaves ring reset waiting for an idle cycle, and words of a run that began
before then are forwarded unchanged and not acted on.

An access crosses into the ``clk`` domain by a four-phase request and
acknowledge handshake, with two-flop synchronizers and data held stable in
both directions. A frame addressed to this engine that arrives before the
previous access's handshake has closed is refused and not executed, so the
host spaces its own accesses to one engine by at least 16 ``ring_clk``
cycles from header to header. If the answer has not arrived when the header
must leave, which happens only around a core reset, the frame leaves
refused. Its access was then either not executed, or executed before the
core reset. The late answer closes the handshake and is discarded.

Registers
---------

Addresses not listed are refused. "Stopped only" means that the access is
refused while the engine is running or stopping.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``CONTROL``
     - W
     -
     - bit 0 start, bit 1 stop, bit 2 full pass, bit 3 clear accumulators,
       bit 4 load thresholds (from release 1.2, see Loading thresholds)
   * - 0x0001
     - ``STATUS``
     - R
     - 0
     - [1:0] state: 0 stopped, 1 running, 2 stopping
   * - 0x0002
     - ``SWEEP_CREDIT``
     - RW, write stopped only
     - 2
     - [1:0] credit added by each accepted tick, 0 to 2; a write of 3 is refused
   * - 0x0003
     - ``UPPER``
     - RW, write stopped only
     - 0x7FFF
     - upper entry threshold, Q4.12; also loaded from ``STAGE0`` by ``CONTROL``
       bit 4 in every state
   * - 0x0004
     - ``LOWER``
     - RW, write stopped only
     - 0x8000
     - lower entry threshold, Q4.12; also loaded from ``STAGE1`` by ``CONTROL``
       bit 4 in every state
   * - 0x0005
     - ``CREDIT``
     - R
     - 0
     - [8:0] sweep credit
   * - 0x0006
     - ``SWEEP_MEMBER``
     - R
     - 0
     - [7:0] next sweep member
   * - 0x0008
     - ``TICK_COUNT``
     - R
     - 0
     - processed ticks, modulo 2^16
   * - 0x0009
     - ``DROP_COUNT``
     - R
     - 0
     - dropped ticks of every kind, modulo 2^16
   * - 0x000A
     - ``TRIGGER_COUNT``
     - R
     - 0
     - triggers sent, modulo 2^16
   * - 0x000B
     - ``SWEEP_COUNT``
     - R
     - 0
     - committed tokens, modulo 2^16
   * - 0x000C
     - ``LAST_SEQ_LO``
     - R
     - 0
     - [15:0] of the last processed tick's tag
   * - 0x000D
     - ``LAST_SEQ_HI``
     - R
     - 0
     - [31:16] of the last processed tick's tag
   * - 0x0010 to 0x001B
     - ``STAGE0`` to ``STAGE11``
     - RW
     - 0
     - staging row
   * - 0x0020
     - ``TABLE_WRITE``
     - W, stopped only
     -
     - [15:12] table, [7:0] row: writes the staging row to the table
   * - 0x0021
     - ``TABLE_READ``
     - W, stopped only
     -
     - [15:12] table, [7:0] row: reads the table row into staging
   * - 0x0022
     - ``ACC_WRITE``
     - W, stopped only
     -
     - [3:0] factor: accumulator = {``STAGE2`` [7:0], ``STAGE1``, ``STAGE0``}
   * - 0x0023
     - ``ACC_READ``
     - W, stopped only
     -
     - [3:0] factor: ``STAGE0`` to ``STAGE2`` = accumulator, sign-extended to 48 bits

Bits that a register does not name are ignored on write and read as 0.
A write to a read-only register, a read of a write-only one, a table number
above 3 and a factor above 11 are refused. A ``CONTROL`` write with both start
and stop set is refused. Clear accumulators while the engine is running or
stopping refuses the whole write. Start while running and stop while
stopped have no effect and are not refused. Within one write, clear
accumulators and full pass act before start.

Loading thresholds
~~~~~~~~~~~~~~~~~~

From release 1.2 (ECO 1) the host can replace both entry thresholds while the
engine runs, as one pair, without a stop. It writes the new upper threshold
to ``STAGE0`` and the new lower one to ``STAGE1``, then writes ``CONTROL``
with bit 4 set:

* The load copies ``STAGE0`` into ``UPPER`` and ``STAGE1`` into ``LOWER`` at
  one ``clk`` edge, so both change together. It is accepted in every engine
  state: stopped, running and stopping.
* The pair changes at the edge at which the write's commands take effect:
  the command's slot ``s``, which is the start's or the stop's slot when the
  write carries a start or a stop. Like those, it follows the ring handshake.
  At the specified clocks it comes 28 or 29 ``clk`` edges after the
  ``ring_clk`` edge that samples the idle cycle after the frame's third
  word, one edge later than in release 1.2.
* Thresholds are read only at the trigger compare, in the cycle before the
  trigger registers: the score of slot ``t`` is compared in the cycle after
  edge ``t + LATENCY - 1``. The new pair therefore judges the scores of every
  slot from ``s - (LATENCY - 1)`` on, those already in flight at the load as
  well as later ones. The scores of slots up to ``s - LATENCY`` are judged by
  the old pair. No score is compared with one old and one new threshold.
* ``UPPER`` and ``LOWER`` read the new values from the next access on.
* A ``CONTROL`` write that is refused for its other bits (start with stop,
  or clear while the engine is running or stopping) loads nothing.
* A core reset restores 0x7FFF and 0x8000. When a load and the core reset
  act in the same cycle, the reset wins. A core reset also clears the
  staging registers, so after one the host writes ``STAGE0`` and ``STAGE1``
  again before a load.
* Unchanged: direct writes of ``UPPER`` and ``LOWER`` stay stopped only,
  ``STAGE0`` to ``STAGE11`` stay writable in every state, and the pair's
  order is not checked (``LOWER`` above ``UPPER`` is accepted, as with direct
  writes). Triggers, latency, throughput and every port are as in release
  1.1.

Table rows in staging:

.. list-table::
   :header-rows: 1

   * - table
     - number
     - staging
   * - weights
     - 0
     - ``STAGE0`` to ``STAGE11``: factor 0 to 11, Q2.14
   * - loadings
     - 1
     - ``STAGE0`` to ``STAGE11``: factor 0 to 11, Q2.14
   * - scales
     - 2
     - ``STAGE0`` reciprocal, ``STAGE1`` inverse volatility (Q8.8), ``STAGE2`` [0] tick enable, [1] trigger enable
   * - price state
     - 3
     - ``STAGE0`` last price [15:0], ``STAGE1`` last price [31:16], ``STAGE2`` cumulative return, ``STAGE3`` tick count

``TABLE_READ`` writes only the staging registers that its table uses, and
upper bits of ``STAGE2`` for scales read as 0.

Start of day
------------

While stopped, the host writes each symbol's reference price as its last
price, with cumulative return and tick count 0, writes the reciprocal
``round(2^30 / reference price)`` into the scale row, and clears the twelve
accumulators (``CONTROL`` bit 3). It then starts the engine. Without the
clear, a member's factor term keeps the previous day's returns and its
first score is wrong.

Resets
------

Each reset clears its own domain only. Table and price state contents are
SRAM contents and survive both resets.

.. list-table::
   :header-rows: 1

   * - reset
     - least length
     - effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - engine stopped, ticks and tokens in flight discarded with no write-back
       and no trigger, accumulators 0, credit 0, quiet refill disarmed,
       ``SWEEP_MEMBER`` 0, registers and counters at their reset values,
       trigger outputs 0, handshake logic idle except for an acknowledge
       that the request still holds up
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ring outputs 0, words in the forwarding delay discarded, framer waits
       for an idle cycle, request withdrawn

A reset's length covers the reset register, the clock-gate enable register,
one gated edge and the settling of the synchronizers that the reset's
domain reads. Those synchronizers are not reset.

The tick ports are ignored at every edge up to and including the first edge
at which ``rst_n`` is sampled high. From the next edge on, ticks are handled
as above. The engine is stopped then, so they are dropped and counted.
Likewise ``ring_in_valid`` is ignored up to and including the first
``ring_clk`` edge at which ``ring_rst_n`` is sampled high.

A core reset leaves the engine stopped with the accumulators clear, but the
price state in the SRAMs is whatever the ticks before the reset left, so the
host repeats the start-of-day procedure before the next start.

The core raises the acknowledge with its answer two ``clk`` edges after
the access's effect edge. A core reset keeps an acknowledge that is up while
the request is still high, together with its answer, until the ring lowers
the request. An access that the core had answered before the reset
therefore leaves with that answer. In port terms, an access comes back with
its answer, its read data or its write executed, when ``rst_n`` is first
sampled low two or more ``clk`` edges after its effect edge. After a core reset the engine answers a request that is still
pending and not yet answered as refused, without executing it, and accepts
new requests once that handshake has closed. A frame taken shortly before or during a core reset
can raise its request after a short reset has ended, so every request that
reaches the core in the 31 ``clk`` cycles from the first edge at which
``rst_n`` is sampled high is refused in the same way. In port terms, an
access is refused when its effect edge would come no later than 35 ``clk``
edges after the first edge at which ``rst_n`` is sampled high. An access framed
before a core reset is thus executed before it or not at all, and a reset of
either side alone never replays an access. After a ring reset the ring
raises no request until the acknowledge of an earlier one has fallen.

Where requests meet
-------------------

The last column names the testbench runs (``+test=`` plusargs) whose checks
against the reference model cover each case.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - runs
   * - two ticks of one symbol ``G``, ``2G`` or ``3G`` slots apart
     - both processed in slot order; the second sees the first's price,
       cumulative return and tick count
     - ``hazards``, ``random``
   * - two ticks less than ``G`` slots apart
     - the second is dropped and counted
     - ``hazards``, ``random``
   * - a token whose member was ticked in an earlier slot, write-back in flight
     - the token sees that tick's price state and projection
     - ``hazards``
   * - a tick accepted within ``G - 1`` slots after a token
     - the token is cancelled and retried; credit and member unchanged
     - ``hazards``
   * - a tick in the slot where a token would be issued
     - the tick takes the slot
     - ``hazards``
   * - a snapshot while a later tick's factor groups are being added
     - the snapshot has none of the later tick
     - ``workload``, ``stop``, ``hazards``
   * - ring write of a table, threshold, credit or accumulator while running
     - refused
     - ``stop``, ``ring``, ``random``
   * - ring read of a counter, status or staging while running
     - served; a counter may be a few cycles old
     - ``workload``, ``stop``, ``random``
   * - stop with ticks in flight
     - they finish and may trigger, then the engine reports stopped
     - ``stop``
   * - stop with a token issued in the last ``G - 1`` running slots
     - the token commits while stopping: one credit taken, ``SWEEP_MEMBER``
       advanced, its score may trigger
     - ``sweep``
   * - start with the quiet refill armed and no ticks
     - the quiet count restarts and counts the start's slot; refill at
       ``8 * G - 1`` slots after it
     - ``sweep``
   * - start while stopping
     - running again from the start's slot without reporting stopped;
       ticks and tokens in flight finish; the quiet count restarts
     - none, not reachable through the ring (see Engine states)
   * - full pass while stopped
     - credit set to 256, used from start
     - ``sweep``, ``limits``
   * - a tick arriving while stopped or stopping
     - dropped and counted
     - ``stop``, ``resets``
   * - a frame for this engine during an open handshake
     - refused
     - ``ring``

Loads of thresholds (``CONTROL`` bit 4, from release 1.2) meet other
requests as follows. ``s`` is the command's slot. The runs are those of
release 1.2's bench.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - runs
   * - load alone, running, ticks in flight
     - scores of slots from ``s - LATENCY + 1`` on are judged by the new pair,
       earlier ones by the old; the engine keeps running
     - ``ring,thresholds``
   * - load alone, stopped
     - the pair changes; the first scores after the next start use it
     - ``ring,thresholds``
   * - load with start
     - the pair changes at the start's slot; every score of the run uses it
     - ``ring,thresholds``
   * - load with stop, ticks in flight
     - the pair changes at the stop's slot; ticks in flight from slots
       ``s - LATENCY + 1`` to ``s - 1`` are judged by the new pair, earlier
       ones by the old
     - ``ring,thresholds``
   * - load with full pass, running
     - both take effect at slot ``s``
     - ``ring,thresholds``
   * - load in a refused ``CONTROL`` write (start with stop, or clear while
       running)
     - nothing loaded, thresholds unchanged
     - ``ring,thresholds``
   * - load whose effect edge meets the cycle of a core reset
     - the reset wins: 0x7FFF and 0x8000; the access is executed before the
       reset or not at all
     - ``ring,thresholds``
   * - load framed just before or during a core reset, its request reaching
       the core in the first cycle after the reset or later within 31
       ``clk`` cycles
     - refused, as every request in the 31 ``clk`` cycles after the reset;
       nothing loaded. A load framed after the reset arrives later and is
       executed, and loads the cleared ``STAGE0`` and ``STAGE1`` (0) unless
       they were written again
     - ``ring,thresholds``
   * - load during a ring reset
     - executed at most once, both thresholds or neither; an answer that the
       ring reset discards leaves the frame without a reply
     - ``ring,thresholds``
   * - load while stopping
     - accepted; the pair changes at slot ``s``
     - none, not reachable through the ring (see Engine states)
