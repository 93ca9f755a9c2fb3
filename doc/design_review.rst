Nutmeg-FRE design review
========================

Each row is a fault of the Nutmeg-FRE plan, shown on a concrete case worked
through it, with the fix now in the Nutmeg-FRE specification and interface.
Rows O cover ordinary operation, rows L limits, errors and mode changes, and
rows B the budgets. Rows C are cases found after the plan was fixed, and
rows R faults of the implementation found after run 11. Rows E are faults
of the plan of ECO 1 (thresholds loaded while running), fixed in that plan
before the patch was written, and rows S faults of the plan of release 2.0
(the re-spin), fixed in that plan before its RTL and scripts were written. Runs
named by a plusarg (``+test=workload``) are runs of the top-level testbench,
and directed runs are described by what they do. The table names the
intended coverage. Results are kept with the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - At a tick every cadence every slot is a ticked one, and at a tick
       every three cycles (six lanes) the free cycles are single, so a sweep
       slot never fits and the 512-cycle full sweep is never reached under
       load.
     - serious
     - The residual unit scores one member per slot of ``G`` cycles, and a
       ticked symbol takes the next slot. The 512 cycles are those of a full
       pass ordered with no ticks. Under load the sweep gets only the slots
       that ticks leave.
     - ``+test=sweep``, which prints ``sweep_cycles``. A directed run with a
       tick every three cycles, checking that no token commits and no credit
       is lost.
   * - O2
     - A sweep read delayed behind a tick read on the same bank picks up a
       write-back (tag 101) that its snapshot (tag 100) excludes, so the
       trigger cannot be reproduced from the tick stream.
     - serious
     - A sweep member travels the tick pipeline as a token in a slot that no
       tick uses, with the same reads and forwarding and no write-back. A
       tick accepted within the next ``G - 1`` slots cancels the token, and
       the member is retried.
     - A directed run ticking a member one cycle before, during and after
       its token's state read, checked bit-exact against the reference
       model.
   * - O3
     - Ticks of symbol 5 at edges 0 and 2. The second reads the state before
       the first's cumulative return exists (edge 7), so the first return is
       lost.
     - moderate
     - The price is forwarded at the state read. The cumulative return and
       tick count are formed at the cumulative update from every earlier
       tick of the symbol still in flight.
     - The same-symbol run, with ticks one, two and three cadences apart.
       It runs at six lanes only, since three lanes are not built.
   * - O4
     - A reciprocal of ``2^32`` / reference price does not fit 16 bits below
       $6.55. A $5 name needs 85,899, so its returns come out 24% low.
     - moderate
     - The reciprocal is ``2^30`` / reference price and the product is
       narrowed by 14 bits, which covers $1.64 upward.
     - Reference-model and directed bench cases at reference prices of
       $1.64, $5, $100 and $1,000.
   * - O5
     - The trigger registers load at edge 21, not 20, so the stated latency
       was one cycle short of the plan's own schedule.
     - moderate
     - The latency is counted from the registered schedule, 21 cycles at six
       lanes and 25 at three. Two register stages on die-crossing nets make
       it 23 and 27.
     - ``+test=workload``, which checks every trigger at the fixed latency
       and prints ``latency_cycles``.
   * - O6
     - The return and z-score multiplies take an unsigned operand. In a
       16 x 16 signed multiply an inverse volatility of 128.0 or more turns
       negative and flips the z-score.
     - minor
     - Both multiplies are signed with the unsigned operand zero-extended,
       33 x 17 and 16 x 17.
     - The limits run, with an inverse volatility above 128.0.
   * - L1
     - Only the tick write-back wrote the state banks, so the first tick read
       an unwritten row (unknown in the model, a saturated return from
       zeros in the RTL).
     - serious
     - The ring writes price-state rows while stopped. Start of day sets the
       last price to the reference price and clears the cumulative return
       and tick count. A core reset leaves the engine stopped for a reload.
     - A directed run that loads state over the ring, ticks, reads the state
       back, then resets the core and checks that the engine is stopped.
   * - L2
     - A gated flop whose enable is low sees no edge during a synchronous
       reset. A tick presented in the last reset cycle is captured at
       release.
     - moderate
     - Gate enables are forced on during reset, and the captured tick is
       qualified by a registered reset-done flag. Each reset's least length
       covers the reset register, the enable register and one gated edge.
     - The reset runs, with each reset at its least length from a random
       start state and a tick held through the last reset cycle. The
       four-state reset simulation, in which no control output is unknown
       after reset.
   * - L3
     - Engine 3 is reset after forwarding two words of a four-word frame.
       Engine 4 takes the next header as data and stays out of step, and
       engine 3 can act on a data word as a header.
     - serious
     - A frame is an unbroken run of valid words followed by an idle cycle.
       The framer takes a header only after an idle cycle, leaves reset
       waiting for one, and does not act on a run of the wrong length.
     - The ring-reset run, with a ring reset in each word of a frame and a
       clean access in the first frame after it.
   * - L4
     - A saturated credit kept the sweep reading the single-port tables for
       512 cycles after stopped was reported. A ring write met a sweep read,
       and triggers came from half-loaded tables.
     - moderate
     - The sweep runs only while the engine runs. Stop drains ticks and
       tokens, freezes the credit, then reports stopped.
     - A directed run that stops under sustained load with a saturated
       credit, then writes and reads back a table row, checking that no
       trigger follows stopped.
   * - L5
     - The reciprocal scale, as O4.
     - moderate
     - As O4.
     - As O4.
   * - L6
     - A cumulative return of 0.25 with a factor sum of 0.75 gives 0x8000 if
       the difference is narrowed, and 0xC001 if the factor term is
       narrowed first. The plan left this open.
     - minor
     - The factor term ``p`` has its own narrowing before the subtraction.
     - The case in the reference model and in a directed bench run.
   * - B1
     - With ``SWEEP_CREDIT`` at 3 or more, or with a credit backlog, the
       residual side fills every slot and quarter load reaches 62.5% or
       more.
     - serious
     - ``SWEEP_CREDIT`` is limited to 0 to 2 and a write of 3 is refused.
       The credit saturates at 256. Both ratios are measured in steady
       state, and idle power is kept well under 15%, since 57.5% is the
       quarter-load ratio at the idle limit.
     - ``+test=idle`` and ``+test=quarter``, with the project's power script
       on the final netlist. A directed register run that writes 3 to
       ``SWEEP_CREDIT``.
   * - B2
     - The staggered macro pairs needed a 126 um core height, which 52%
       utilization of the synthesized netlist may not give (about 124 um).
       The 42 um macro's pins would then face the 84 um macro's side.
     - moderate
     - The core is sized from the synthesized netlist. The columns of each
       pair are separated by a full-height channel of at least 12 um, and
       ``u_scale`` moves to the north edge beside ``u_state_even``.
     - The floorplan check (macro channels, pin-edge clearance,
       utilization) and the congestion map of the first placement.
   * - B3
     - The sign-off drop analysis adds the stated macro power to the
       placeholder power of the macros' own views (about 27 mW against
       9 mW), and the plan gave the block the whole 3%.
     - moderate
     - The limits keep the stated figures, and the analysis is marked
       conservative and an estimate. The grid is designed for at most 1%
       inside the block.
     - The power and IR analysis of the first routed block, with the drop of
       each rail in the run records.
   * - C1
     - In a quiet market the credit runs out after a single tick (two
       members), so most members are never re-scored.
     - serious
     - Quiet refill. After ``8 * G`` running slots with no accepted tick the
       credit is set to 256, once for each last tick. The steady idle and
       quarter-load windows are unchanged.
     - A directed run with a single tick followed by silence, checking that
       every member is scored once and the sweep then stops.
       ``+test=idle`` and ``+test=quarter`` for the power windows.
   * - C2
     - A core reset alone while a ring request is pending clears the
       acknowledge. After release the core sees the request still raised
       and executes it again, which can replay a Start command.
     - serious
     - After a core reset the core side of the crossing answers a pending
       request that it has not yet answered as refused without executing
       it, and accepts new requests only after that handshake closes. An
       acknowledge that the request still holds up is kept through the
       reset with its answer, so the ring never samples a rewritten answer.
       The least reset length includes the settling of the synchronizers.
     - The reset runs, with a core reset in each cycle of a ring access
       carrying a Start command, checking that it takes effect at most once
       and that the next access is served, and that an access whose reset
       is first sampled two or more edges after its effect edge comes back
       served. ``make check-crossing-hold`` on the RTL, with a least-length
       core reset at every ``clk`` offset around a read's acknowledge over
       16 ring phases, checking that the answer never changes between the
       acknowledge's rise and the ring's capture.
   * - C3
     - The start-of-day procedure did not clear the factor accumulators, so
       a member's first score of the new day carried the previous day's
       factor term.
     - serious
     - The procedure clears all twelve accumulators while stopped
       (``CONTROL`` bit 3).
     - A directed two-day run, checking the first scores of the second day
       against the reference model.
   * - R1
     - Sign-off's power and IR checks took the whole workload run as their
       window, with reset, table loading and the drain included. Run 11
       read 13.7 mW (``power_mw``) there, while the project's power script
       reads 36.5 mW of standard-cell power in the sustained window, so the
       1.03% drop on ``VDD`` understated the drop at full load.
     - serious
     - The power window of the sign-off configuration is the workload run's
       sustained window, from the testbench's ``workload_start_ns`` figure
       to its ``workload_end_ns`` figure.
     - The power and ir checks of the next whole sign-off run, with its
       figures in the table of Runs. Run 11 read again with that window
       gives 1.85% on ``VDD`` (Drop at full load, run 11).
   * - R2
     - The ECO round destroys every signal wire and reroutes the whole
       block, which takes about 1.5 hours (1 hour 32 minutes in run 11).
       The partial reroutes tried before had extracted parasitics before
       routing, so the database they started from had lost its patch wires.
     - moderate
     - The round's extraction runs in a session of its own
       (flow/eco_extract.tcl), and an incremental route of the changed nets
       was tried once. With the patches kept it read 1,584 violations after
       its first pass, but each pass took a whole pass's time and the third
       stopped on DRT-1231 at an untouched pin, so the whole block is still
       routed again, and the incremental route stays an option.
     - Incremental ECO route, trial on run 9.
   * - R3
     - On run 9 the flow read -3.6 ps of setup after its global-route repair,
       and sign-off read -10.1 ps on the same routed block.
     - moderate
     - The flow's last repair is correlated with sign-off's extraction
       endpoint by endpoint, and the correlation is recorded. The worst
       endpoints read 2.8 ps worse extracted on average, so the flow's
       repairs keep a 10 ps setup margin and the ECO round corrects the
       tails.
     - Global-route estimates against extraction, run 9.
   * - R4
     - The interface did not say what start does while the engine is
       stopping, that the quiet count restarts at start and counts the
       start's slot, or that a token in flight at stop still commits.
     - minor
     - The Nutmeg-FRE interface, Slots and Engine states, gives the three
       rules with their outcomes, as the RTL implements them.
     - ``+test=sweep``, whose stop and start rounds at the end give stops
       with a token in flight and starts on a small credit with the refill
       armed. Start while stopping cannot be reached through the ring at
       the specified clocks, so no run covers it.
   * - E1
     - A ``CONTROL`` write has the setting-apply flop low, so a load put on
       the thresholds' ring-data input loads nothing, and a load select
       placed ahead of the reset term takes ``STAGE0`` when a core reset and
       the load meet.
     - serious
     - The load is ORed into the ``UPPER`` and ``LOWER`` write selects, the
       data select chooses ``STAGE0`` or ``STAGE1``, reset stays first, and
       the load term enters the D input of the settings gate's enable
       register, not the gate's enable pin.
     - The bench's threshold cases with a load at the cycle of a core reset
       and in the first cycle after one; sign-off's equiv of
       ``nutmeg_fre_eco1`` against the patched synthesis.
   * - E2
     - Thresholds are read only at the trigger compare, so a stop that
       carries a load gives in-flight scores of earlier slots the new pair,
       which no rule stated per slot explains.
     - serious
     - The Nutmeg-FRE interface, Loading thresholds, states the rule at the
       compare: every score compared from the write's effect edge on uses
       the new pair, which covers the slots from ``LATENCY - 1`` before the
       command's slot. The reference model applies it there.
     - The bench's threshold cases: a load alone, with stop, with start and
       with full pass while ticks are in flight, with a z-score between the
       old and the new thresholds in every in-flight slot.
   * - E3
     - On a filled routed block, upsized cells grow and ``repair_timing``
       removes buffers by default, so an ECO that keeps placement cannot
       pass with resizing and no free sites.
     - serious
     - The patch only inserts cells. Fillers are removed where new cells go
       and listed as removed with their reason, the rows are filled again,
       unchanged cells are locked around detailed placement, released cells
       are resized only between threshold-voltage flavours of one width
       (a size-up that repair makes is undone, since ``-match_cell_footprint``
       does not hold the width with this kit's Liberty), new cells take any
       size, and repair runs without buffer removal.
     - Sign-off of ``nutmeg_fre_eco1``: ``[frozen]`` keeps placement and the
       goal ``cells_moved`` is 0.
   * - E4
     - The router moves neighbours and clock trunks, an incremental route
       on run 9 touched the whole die, and hold at FF had 4.9 ps of margin,
       so a route and repair scope limited to the changed nets was too
       narrow.
     - moderate
     - ``nets_rerouted`` is bounded from a trial route, the whole block is
       extracted and timed at SS and FF after the route with hold repaired
       wherever it fails, and a reroute of the whole block is only the
       recorded fallback.
     - Sign-off of ``nutmeg_fre_eco1`` at both corners, and the ECO's run
       record with slack before and after.
   * - S1
     - Release 1.2's worst path runs from ``u_bridge.captured[1]`` through
       the accumulator read's twelve-way select into ``u_control.staging_q``,
       and the table number and the state bank bit also select read data
       straight from the frame, so registering only the address compare
       leaves the path in place.
     - serious
     - The frame feeds only decode registers and write data. The factor
       (one-hot), the table number, the table row, the bank bit and the
       staging word are decode registers, and the accumulator read takes a
       second cycle into a register of its own before staging.
     - ``make flow-captured`` at placement and on the routed block (every
       endpoint from ``u_bridge.captured`` a decode register or write data,
       none among the 100 worst); the bench's effect-edge figures (28 or 29
       ``clk`` edges); the broken copies ``decode_late`` and
       ``decode_unregistered`` in ``make bench-bad``.
   * - S2
     - A spare flop on a tied clock stops the scan stitch, or, created after
       it, is in no chain and fails the floorplan and scan check, and a later
       ECO that uses it must add a sink to a frozen clock tree.
     - serious
     - Spare flops are created at the start of the scan stitch, clocked by
       ``clk``, with their scan enable on ``scan_en`` and D tied low, and are
       stitched into the chains. They carry no dont_touch.
     - ``make check-floorplan`` (every flop in a chain, spares included);
       the scan shift simulation of the own checks on the final netlist.
   * - S3
     - About 37 clusters at 1% of the cell area leave one or two clusters
       within 15 um of a register bank, while ECO 1 needed 145 cells beside
       32 flops, so spares cannot make a change of ECO 1's size metal-only.
     - moderate
     - Spares serve small fixes. Clusters are denser beside the registers
       that the ring writes and the trigger unit, and a change of ECO 1's
       size stays an insertion ECO, as the integration notes state.
     - The generated spare list (flow/spare_list.txt) with each bank
       register's distance to its nearest cluster.
   * - S4
     - The plan's margins of +12.8 ps setup and +4.9 ps hold were missed by
       the releases they came from, and no item acted on the path class that
       sets setup once the ring paths are gone.
     - moderate
     - Release 2.0 holds at least +12.0 ps of setup at SS and +4.5 ps of
       hold at FF, and its record names the class that then sets setup.
     - The clean ``make signoff`` of release 2.0 with its worst-path
       excerpts.
   * - S5
     - Release 1.2 was built with an earlier synthesis and cone listing
       dated forward by hand, so a clean clone of its commit runs a sequence
       never run.
     - moderate
     - One ``make signoff`` from a clean clone of release 1.2's commit,
       compared item by item with run 17 and its GDS with run 17's.
     - The rebuild's record under runs/, or the README's statement that
       release 1.2 is not shown to rebuild.
