Hand-off views a corner a session, on release 1.1
=================================================

The port delays of the project's constraints count from the clock arrival at
one reference register, the one nearest the mean arrival. With both corners
loaded, the hand-off session took another register than sign-off's session
of one corner, so the stand-alone SDC gave port slacks up to 0.7 ps from the
sign-off's on release 1.1 and 1.2 ps on release 1.2 (runs/handoff_release12.rst).
The hand-off now writes each mode's SDC and arrival table in a session of
each corner (nutmeg_fre_func_slow.sdc and so on), and the read-back reads
each in a session of its corner. A new read-back item compares each SDC's
reference registers with those of sign-off's effective constraints at that
corner (timing/MODE/CORNER/effective.sdc beside the report).

``make handoff-views`` and ``make handoff-check`` ran at commit 7ab8298 on
copies of run 14's released results, against the sign-off of those results
in run 17's checkout, at 2 threads (11 min 19 s and 11 min 32 s).

.. code-block:: text

   PASS sdc/func/slow/reference: port delays count from sign-off's registers at SS: clk from slice[2].u_slice.projection_sum[30]$_DFFE_PP_/CLK; ring_clk from u_ring.request_payload_q[29]$_DFFE_PP_/CLK
   PASS sdc/func/fast/reference: port delays count from sign-off's registers at FF: clk from u_trigger.trig_seq_q[29]$_SDFF_PP0_/CLK; ring_clk from u_ring.delay_data[26]$_DFF_P_/CLK
   FAIL sdc/shift/slow/reference: port delays count clk from u_residual.pipe[14].context_enable$_DFF_P_/CLK where sign-off takes slice[2].u_slice.projection_sum[30]$_DFFE_PP_/CLK; ring_clk from u_ring.input_data[0]$_DFF_P_/CLK where sign-off takes u_ring.request_payload_q[29]$_DFFE_PP_/CLK
   FAIL sdc/shift/fast/reference: port delays count clk from u_tick.capture_symbol[1]$_DFF_P_/CLK where sign-off takes u_trigger.trig_seq_q[29]$_SDFF_PP0_/CLK; ring_clk from u_ring.input_data[15]$_DFF_P_/CLK where sign-off takes u_ring.delay_data[26]$_DFF_P_/CLK
   PASS timing/slow/signoff: the flat views give the sign-off's worst output slacks within 1 ps: trig_valid setup 297.5 ps at sign-off, 297.5 flat, 297.5 from the model; scan_out[6] hold 88.6 ps at sign-off, 88.6 flat, 88.6 from the model
   PASS timing/fast/signoff: the flat views give the sign-off's worst output slacks within 1 ps: trig_valid setup 412.7 ps at sign-off, 412.7 flat, 412.7 from the model; scan_out[6] hold 40.4 ps at sign-off, 40.4 flat, 40.4 from the model
   handoff_check: 2 failed

.. list-table::
   :header-rows: 1

   * - worst output slack
     - sign-off
     - views of both corners (release 1.1)
     - views a corner a session
   * - ``trig_valid`` setup, SS
     - 297.5 ps
     - 297.3 ps
     - 297.5 ps
   * - ``scan_out[6]`` hold, SS
     - 88.6 ps
     - 88.1 ps
     - 88.6 ps
   * - ``trig_valid`` setup, FF
     - 412.7 ps
     - 412.0 ps
     - 412.7 ps
   * - ``scan_out[6]`` hold, FF
     - 40.4 ps
     - 39.7 ps
     - 40.4 ps

Every other item passed, the models among them (no port slack overstated,
model less flat within 0.05 ps at both corners).

The shift SDCs fail the new item at both corners. With ``scan_en`` held at 1,
OpenSTA passes no rising clock edge through a clock gate whose test enable
is 1, so in the hand-off session only 203 ``clk`` registers (of 5,459
registers in all) have a clock arrival, and the register nearest their mean
is an ungated one. Sign-off's shift sessions take the same registers as its
func sessions. The func views, which carry the port budgets
that the chip's timing uses, match sign-off exactly. The shift views stay a
listed miss. Their ports have budgets of half the 10 ns shift period, so the
different reference moves their slack by the two registers' difference in
mean arrival, 7 to 17 ps on these views.

``make handoff-check-bad`` refused all thirteen broken views (17 min 19 s).
Its new case writes the FF session's ``clk`` register into the SS func SDC,
as a session with both corners loaded could take it:

.. code-block:: text

   FAIL sdc/func/slow/constraints: 294 commands differ from the block's own constraints, ...
   FAIL sdc/func/slow/timing: scan_in[0] hold at slow differs by 1.28 ps from the block's own constraints
   FAIL sdc/func/slow/reference: port delays count clk from u_trigger.trig_seq_q[29]$_SDFF_PP0_/CLK where sign-off takes slice[2].u_slice.projection_sum[30]$_DFFE_PP_/CLK

A second attempt chose the reference registers before ``scan_en`` is held,
by moving the case analysis below ``at_mean_arrival`` in the block's
constraints, so that the shift session would rank every register as the func
session does. The shift session then named sign-off's register, but the
register sits behind a clock gate, and with ``scan_en`` held at 1 the same
session found no rising arrival at it, so the SDC's port delays would count
from a pin that a stock OpenSTA session cannot time:

.. code-block:: text

   [ERROR FLW-0935] no rising clk arrival at slice[2].u_slice.projection_sum[30]$_DFFE_PP_/CLK: (clk v) r ---:--- f 5326.612:5383.140

Sign-off's shift sessions time such registers because sign-off reads its own
copies of the sequential Liberty. A shift SDC written for an integrator's
OpenSTA must name a register that OpenSTA clocks in shift mode, so the change
was taken back and the shift reference items stay a listed miss.

A third attempt looked for a Liberty view under which a stock OpenSTA
session clocks gated registers in shift mode, so that the hand-off and
read-back sessions could read it as sign-off reads its own copies.
scripts/icg_shift_probe.py times one ``ICGx1_ASAP7_75t_L`` feeding one
flop in sta, with ``SE`` held at 0 and at 1, under the kit's SS sequential
Liberty and under two run-time copies of the gate's cell: its unconditional
``CLK`` to ``GCLK`` arc made rise-only (so that it no longer shares the
falling edge with the two conditional arcs), and its output function
written as ``CLK & (ENA | SE)`` in place of the latch state ``CLK & IQ``.
Its output with the machine's
sta:

.. code-block:: text

   kit       SE=0: u_f/CLK (clk ^) r 11.22:11.86 f ---:---; CLK->GCLK disabled: none
   kit       SE=1: u_f/CLK (clk v) r ---:--- f 511.05:511.57; CLK->GCLK disabled: u_g CLK GCLK constant SE=1; u_g CLK GCLK when: !ENA*!SE constant SE=1
   rise_only SE=0: u_f/CLK (clk ^) r 11.22:11.86 f ---:---; CLK->GCLK disabled: none
   rise_only SE=1: u_f/CLK (clk v) r ---:--- f 511.05:511.57; CLK->GCLK disabled: u_g CLK GCLK constant SE=1; u_g CLK GCLK when: !ENA*!SE constant SE=1
   function  SE=0: u_f/CLK (clk ^) r 11.22:11.86 f ---:---; CLK->GCLK disabled: none
   function  SE=1: u_f/CLK (clk v) r ---:--- f 511.05:511.57; CLK->GCLK disabled: u_g CLK GCLK constant positive_unate SE=1; u_g CLK GCLK when: !ENA*!SE constant positive_unate SE=1

With ``SE`` held at 1, sta disables the gate's unconditional clock arc as
constant under every view tried, so only the falling clock edge reaches the
register (through the conditional fall arc), and its rising edge has no
arrival. The variables ``sta_cond_default_arcs_enabled``,
``sta_gated_clock_checks_enabled``, ``sta_propagate_gated_clock_enable``,
``sta_clock_through_tristate_enabled`` and ``sta_preset_clear_arcs_enabled``
changed nothing on the same netlist (tried by hand, not kept as a script).
No Liberty copy was found under which stock OpenSTA clocks such a register
in shift mode, and the cause is in OpenSTA's constant propagation through a
clock-gating cell, not in the block. A choice of reference that depends on
mode would have to live in the block's own constraints, which every flow
stage reads, so it would rebuild the layout. After three attempts the
shift reference items stay a listed miss: with ``scan_en`` held at 1, a
stock session takes an ungated register, whose mean arrival lies 7 to 17
ps from sign-off's register's on release 1.1's views, against shift port
budgets of 5,000 ps.
