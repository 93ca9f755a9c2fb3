ECO 1 bench: threshold loads
============================

Release 1.2 adds ``CONTROL`` bit 4, which copies ``STAGE0`` into ``UPPER``
and ``STAGE1`` into ``LOWER`` at the slot of the write's commands. The
reference model used to decide each trigger when the slot scored. It now
keeps every score until its compare, in the cycle after edge
``t + LATENCY - 1``, and judges it there with the pair then in force. A load
is a command bit of its own that can ride with start, stop or full pass,
so the bench finds its slot from the triggers as it does for those. The
first mismatch of a load comes ``LATENCY - 1`` slots ahead of its own slot,
before a stop or full pass in the same write can show. The bench therefore
waits until every slot up to that mismatch has reached the trigger ports
before it chooses the slot, and a read of ``UPPER`` or ``LOWER`` that
returns the new value also places a load.

The cases run as the test ``thresholds``, after ``ring`` in the same run
(``+test=ring,thresholds``), so the bench keeps twelve runs. Symbols 0 to 15
have loadings 0, a reciprocal of 2^13 and an inverse volatility of 16.0, so
a tick's z-score is the cumulative return that its price sets, and every
tick in flight is aimed strictly between the two pairs.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - pairs and traffic
     - loads
   * - load alone, stopped, then a start and traffic
     - 0x0600/-0x0600 to 0x0400/-0x0400
     - 1
   * - refused load, stopped (start with stop) and running (start with
       stop, clear)
     - ticks at the cadence, scores between the pairs
     - 3
   * - load alone in traffic, every score changes verdict
     - 0x0600/-0x0600 and 0x0400/-0x0400, in turn
     - 12
   * - load alone in traffic, every score triggers with either pair and
       none with a mixed one
     - 0x0100/-0x0800 and 0x0800/0x0400, in turn
     - 38
   * - load with stop, ticks in flight
     - as the verdict-changing loads
     - 12
   * - load with start, then a refill pass
     - as above
     - 1
   * - load with full pass while running, ticks in flight
     - as above
     - 1
   * - core reset of the least length against a stopped load, from 8 clk
       cycles before the frame's end to 40 after it
     - 0x0123/0x0456 and up
     - 49
   * - ring reset of the least length at each ring edge from the header
       through the handshake
     - the held pair with bits flipped
     - 14

Every load in traffic and every load with stop is placed so that, once its
header edge is known, the ticks fall on each parity of the cadence against
the clk cycle of the frame's end, in each quarter of the clk period where
that edge lands. The crossing loads cover this in both directions, since a
load from 0x0100/-0x0800 shows a new upper with an old lower threshold and
the load back shows the opposite. Every load is read back through ``UPPER``
and ``LOWER``. The bench's own lines for one run of the patched RTL:

.. code-block:: text

   thresholds: 12 loads alone in traffic, flipping pairs
   thresholds: 38 loads alone in traffic, crossing pairs
   thresholds: 12 loads with stop
   thresholds: 49 loads against a core reset, 0 answered as executed
   thresholds: 14 loads against a ring reset, 9 executed
   run ring,thresholds: 20010 tick triggers, 112 sweep triggers, 359960 clk cycles
   BENCH PASS

Every core reset in that sweep also cut the handshake short, so each frame
came back refused and the thresholds read 0x7FFF and 0x8000. A load's slot
came 26 to 28 clk edges after the ring edge that samples the idle word at
the end of its frame.

Run times
---------

Each run was timed alone, one after another, on a shared machine. Release
1.1's bench ran on release 1.1's RTL, and the patched bench on the patched
RTL.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1 (s)
     - release 1.2 (s)
   * - ``workload``
     - 0.92
     - 1.00
   * - ``quarter``
     - 1.14
     - 0.94
   * - ``idle``
     - 0.74
     - 0.84
   * - ``sweep``
     - 2.44
     - 3.57
   * - ``hazards``
     - 1.21
     - 1.56
   * - ``stop``
     - 1.62
     - 1.52
   * - ``ring`` / ``ring,thresholds``
     - 1.70
     - 4.94
   * - ``resets``
     - 1.26
     - 1.43
   * - ``limits``
     - 2.65
     - 2.16
   * - ``days``
     - 1.43
     - 2.29
   * - ``random`` seed 1
     - 1.56
     - 1.66
   * - ``random`` seed 2
     - 1.50
     - 2.05
   * - total
     - 18.17
     - 23.96

The other runs differ only by the load on the machine. ``ring,thresholds``
simulates 339 us against 136 us for ``ring``. ``signoff run`` of the ECO's
configuration with ``--only lock,design,bench`` passed all twelve runs,
with ``ring,thresholds`` taking 3.6 s.

Broken copies
-------------

``make eco1-bench-bad`` applies each patch in ``eco/cases`` to the patched
RTL, builds the bench and runs ``ring,thresholds``. Each copy failed with
the line that its patch names:

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - first lines of the failing run
   * - ``lower_late``
     - ``LOWER`` loaded one clk edge after ``UPPER``
     - ``no slot for command 4 explains the triggers seen``
   * - ``upper_late``
     - ``UPPER`` loaded one clk edge after ``LOWER``
     - ``no slot for command 4 explains the triggers seen``
   * - ``late_edge``
     - both loaded one clk edge after the command's slot
     - ``no slot for command 6 explains the triggers seen`` (a load with stop)
   * - ``gate_enable``
     - load left out of the settings clock-gate enable
     - ``register 0x0003: got 1536 (0x600), expected 1024 (0x400)``
   * - ``refused_load``
     - a refused ``CONTROL`` write still loads
     - ``register 0x0003: got 1536 (0x600), expected 1024 (0x400)``

After the core-reset sweep, four core resets of the least length follow a
write or read of ``UPPER`` or ``LOWER``, whose address and data the ring
bridge keeps, and both must read 0x7FFF and 0x8000 again. The copy
``upper_write_apply`` (``upper_write`` without ``apply_setting``, which
survived the mutation check) fails there with ``register 0x0003: got 801
(0x321), expected 32767 (0x7fff)``.

A copy in which a load wins over the core reset was tried and passed the
bench. ``apply_control`` is cleared by the reset, so the load and the reset
meet only at the reset's first edge, and the reset writes 0x7FFF and 0x8000
again at its second. With a core reset of the least length (4 clk cycles)
the fault cannot reach a port, so it is left to the equivalence check of
the patched RTL and is not among the broken copies.

Not covered
-----------

* A load with full pass is placed by the scores of its load only. The full
  pass is known to have acted before the ticks stop, from the sweep count
  after the pass, but not to the slot.
* A load alone has no other effect at the ports, so its slot is found only
  to within the spacing of the scores in flight. A wrong effect edge shows
  in the loads with stop, and a mixed pair in the crossing loads.
* Load while stopping cannot be produced through the ring (see Engine
  states in the Nutmeg-FRE interface).
* Loads were not run against a core reset in traffic. That sweep was made
  with the engine stopped.
