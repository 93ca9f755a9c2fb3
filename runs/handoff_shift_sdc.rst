Shift-mode constraints with the clock gates' test enables free, on release 2.0's layout
========================================================================================

The hand-off's shift SDCs failed their reference item at both corners on
release 1.1's and release 2.0's views (handoff_corners_release11.rst,
handoff_release20.rst): with ``scan_en`` held at 1 on the port, the constant
reaches every clock gate's SE pin, a stock OpenSTA session disables the
gate's CLK to GCLK arc (scripts/icg_shift_probe.py), clocks no register
behind a gate, and takes the port budgets' reference register among the
ungated registers, where sign-off clocks every register and takes a gated
one. The fourth attempt changes the block's constraints
(constraints/nutmeg_fre.sdc, shift mode only; flow mode, which every flow
stage reads, runs the same commands as before): the constant sits on the
5,652 scan flops' SE pins, and the 109 clock gates' SE pins stay free. On
run 21's final netlist ``scan_en`` drives nothing else through its buffer
tree (186 buffers; 5,652 SDFH SE pins and 109 ICG SE pins, read from the
database). With the gates free, ``scan_en`` also reaches the two gates of
the ``ring_clk`` domain, so shift mode bounds that path to one ``ring_clk``
period without latency, as the crossings are bounded.

All of it ran on run 21's results (build of the clean clone of 56aeb21) in
a checkout of main with the new constraints, beside run 23.

Sign-off's timing checks
------------------------

``signoff run signoff/nutmeg_fre.toml --only timing`` with its own
``--out``, three versions of the constraints:

1. the constant on the scan flops alone: ``slack`` failed,
   setup/shift/SS -4.80 ns from ``scan_en`` to
   ``u_ring.u_delay_gate.u_icg/SE`` (clk's input budget of 5000 ps against
   the 941 ps crossing bound into ``ring_clk``), TT and FF alike;
2. flow mode's treatment as well (a ``ring_clk`` input delay on ``scan_en``
   and false paths between the clocks through it): ``constrained`` failed,
   crossings/shift has no bound on the paths into 2 ``ring_clk`` gates and
   107 ``clk`` gates;
3. the constant on the scan flops and ``set_max_delay 10000
   -ignore_clock_latency`` from ``scan_en`` to ``ring_clk`` (committed in
   aea71b7): 8 of 8 timing groups pass (parasitics, electrical, slack 36 of
   36, corners, clocks, constrained, exceptions 3 of 3 with 7 exceptions,
   sdc).

.. code-block:: text

   figures: period_ns=0.941 setup_slack_ns=0.015074 hold_slack_ns=0.011223 timed_endpoints=24157 exceptions=7 excepted_endpoints=214 max_delays_ns=10.941
   SIGNOFF PARTIAL nutmeg_fre (not signed off): 8 passed; not run: lock, design, ...

Against run 21's whole sign-off, every setup and hold item of shift mode
reads the same text (slack and path); pulse_width/shift/FF moved from
4.9462 to 4.9461 ns. The figures that change are ``exceptions`` (6 to 7),
``excepted_endpoints`` (208 to 214), ``timed_endpoints`` (24,048 to
24,157: the gated registers' shift paths and the gates' enables) and
``max_delays_ns`` (0.941 to 10.941).

Hand-off views and read-back
----------------------------

``make handoff-views FLOW_THREADS=4`` (35 min at nice 10 beside run 23's
placement) and ``make handoff-check FLOW_THREADS=4`` (10 min) against the
third version's sign-off report: every item passes, 42 of 42 judged. The
shift SDCs now hold 6,230 commands (the case analysis of each scan flop's
SE pin) and time 368 port slacks against 196 before (366 in the func SDCs; the
difference is taken to be the ports whose only paths start or end at gated
registers, which the old shift session did not clock, and ``scan_en``; not
listed port by port). Their items:

.. code-block:: text

   PASS sdc/shift/slow/read: nutmeg_fre_shift_slow.sdc loads in sta on the netlist and SPEF without warnings
   INFO sdc/shift/slow/spef: 1245 drivers without parasitics in the SPEF view (484 clkloadN, 100 spare_N_aoiN, 100 spare_N_inv_N)
   PASS sdc/shift/slow/constraints: read back and written again, 6230 commands (368 port delays) as the block's own constraints write them
   PASS sdc/shift/slow/timing: 368 port slacks within 0.01 ps of the block's own constraints
   PASS sdc/shift/slow/reference: port delays count from sign-off's registers at SS: clk from u_tick.price7[13]$_DFFE_PP_/CLK; ring_clk from u_ring.delay_data[20]$_DFF_P_/CLK
   PASS sdc/shift/fast/read: nutmeg_fre_shift_fast.sdc loads in sta on the netlist and SPEF without warnings
   INFO sdc/shift/fast/spef: 1245 drivers without parasitics in the SPEF view (484 clkloadN, 100 spare_N_aoiN, 100 spare_N_inv_N)
   PASS sdc/shift/fast/constraints: read back and written again, 6230 commands (368 port delays) as the block's own constraints write them
   PASS sdc/shift/fast/timing: 368 port slacks within 0.01 ps of the block's own constraints
   PASS sdc/shift/fast/reference: port delays count from sign-off's registers at FF: clk from u_tick.base_cumulative6[9]$_DFFE_PP_/CLK; ring_clk from u_ring.delay_data[139]$_DFF_P_/CLK
   PASS timing/slow/budgets: 183 ports meet the specification's budgets from the model, worst setup 62.8 ps (rst_n), worst hold 37.7 ps (tick_valid); without arcs in the model: scan_en
   INFO timing/slow/ports: worst setup/hold ps by port group: ring_in_data 4749.7/53.7, ring_in_valid 4670.9/51.5, ring_out_data 4761.3/130.1, ring_out_valid 4809.0/128.3, ring_rst_n 4764.4/42.1, rst_n 62.8/82.0, scan_in 331.6/50.7, scan_out 341.8/94.2, tick_* 304.2/37.7, trig_* 323.8/79.9
   PASS timing/slow/model: no port slack overstated by more than 1 ps; model less flat slack, setup from -0.0 ps (ring_out_data[14]) to +0.0 ps (ring_in_data[6]), hold from -0.0 ps (ring_in_data[5]) to +0.0 ps (tick_seq[23])
   PASS timing/slow/signoff: the flat views give the sign-off's worst output slacks within 1 ps: trig_valid setup 323.8 ps at sign-off, 323.8 flat, 323.8 from the model; trig_seq[1] hold 79.9 ps at sign-off, 79.9 flat, 79.9 from the model
   PASS timing/fast/budgets: 183 ports meet the specification's budgets from the model, worst setup 279.9 ps (rst_n), worst hold 11.2 ps (scan_in[7]); without arcs in the model: scan_en
   INFO timing/fast/ports: worst setup/hold ps by port group: ring_in_data 4866.0/13.8, ring_in_valid 4814.0/17.0, ring_out_data 4871.4/67.0, ring_out_valid 4889.4/63.8, ring_rst_n 4868.7/15.6, rst_n 279.9/23.4, scan_in 458.6/11.2, scan_out 416.3/43.1, tick_* 450.5/16.7, trig_* 422.1/31.7
   PASS timing/fast/model: no port slack overstated by more than 1 ps; model less flat slack, setup from -0.0 ps (ring_in_data[0]) to +0.0 ps (ring_in_data[3]), hold from -0.0 ps (tick_price[7]) to +0.0 ps (tick_seq[17])
   PASS timing/fast/signoff: the flat views give the sign-off's worst output slacks within 1 ps: scan_out[0] setup 416.3 ps at sign-off, 416.3 flat, 416.3 from the model; trig_seq[1] hold 31.7 ps at sign-off, 31.7 flat, 31.7 from the model
   handoff_check: every check passed

``make handoff-check-bad FLOW_THREADS=2`` on the same views (19 min)
refused all thirteen broken views, the shift-independent
``sdc_other_reference`` case among them:

.. code-block:: text

   handoff_bad: lef_swapped refused
   handoff_bad: lef_resized refused
   handoff_bad: lef_supply_layer refused
   handoff_bad: lef_covered refused
   handoff_bad: gds_outline refused
   handoff_bad: lib_port_removed refused
   handoff_bad: lib_arc_removed refused
   handoff_bad: lib_late_output refused
   handoff_bad: lib_early_output refused
   handoff_bad: libearly_late_output refused
   handoff_bad: sdc_changed_output refused
   handoff_bad: sdc_unknown_port refused
   handoff_bad: sdc_other_reference refused
   handoff_bad: every bad view was refused, as it must be

The constraints changed, which every flow stage reads, so release 2.0 is
built again from a clean clone of commit aea71b7 (run 23,
run23_release20.rst).
