Timing models with the derates
==============================

Run 13's hand-off (handoff_run13.rst) failed two read-back items: the
Liberty models stated port slack up to 80 ps (setup) and 110 ps (hold)
higher at SS than the netlist with its SPEF and the block's own constraints.
This record finds the causes on run 13's database and gives the figures of
the corrected views, made with flow/model_derate.tcl and
flow/model_derate.py (hand-off sessions at 1 thread, handoff_check.py
``--only timing`` against run 13's flat figures).

Causes
------

Path reports of ``ring_in_data[14]`` at SS, flat and from the model
(OpenROAD and OpenSTA sessions on run 13's 6_final.odb, .spef and views):

* write_timing_model leaves the derates out. A model written with
  ``unset_timing_derate`` first is identical, line for line, to the one
  written with the constraints' derates, and its hold constraint on
  ``ring_in_data[14]`` (41.4 ps) equals the flat figure without derates:
  236.6 ps clock arrival, -9.5 ps library hold, 185.7 ps of data path.
* The read-back's model top left the clock ports undriven, while the
  block's constraints drive every input, the clocks included, with
  BUFx2_ASAP7_75t_R. The arrival that the port budgets count from holds that
  driver's delay (74 ps on ``ring_clk`` at SS), so the model top counted it
  into the port delays but not into the model's clock. This alone made
  hold on the ring inputs read about 70 ps high.
* A Liberty arc holds one delay. write_timing_model writes the late
  clock-to-output, which a timer takes for hold too, and OpenSTA reads only
  the first of two timing groups of the same kind between the same pins (a
  second, early group was tried and ignored: ``trig_valid`` read 607.5 ps
  for min analysis, the late group's figure).
* An output's table, indexed by the total net capacitance, is read by
  OpenSTA at the pin's own capacitance plus the external load: 17.06 fF for
  ``trig_valid`` (7.06 fF pin, 10 fF load), 595.0 ps where the flat netlist
  reads 569.5 ps.

* The drivers. The block's constraints and the read-back drive every
  input with BUFx2_ASAP7_75t_R, the model is written with ideal slews at its
  pins, and its constraints are scalars and its delay tables indexed by load
  alone, so the drivers' slew at the pins is in no table. A first
  correction that shifted the model only by what the derates add, measured
  without drivers, left up to 17.9 ps of overstated hold on ``ring_in_data``
  (hold buffers behind the pins) and 16.1 ps of setup on the clk outputs
  at SS.

Corrections
-----------

* The abstract session of each corner measures every port's worst path for
  each transition at max and min as the model is written (no derates, no
  drivers), and each output's load; the func session measures the same arcs
  under the block's own constraints (derates, drivers), then, without the
  derates, each clock driver's delay to the pins it drives and each input
  driver's delay past its port (flow/model_derate.tcl).
* flow/model_derate.py moves each setup and hold constraint by the
  difference, corrected for the clock and input drivers' delay that the top
  puts in front of the model's pins, and each clock-to-output table so that,
  read at the pin's capacitance plus the port's load, it gives the func
  session's arrival less the clock driver's delay.
* Two libraries per corner: nutmeg_fre_slow.lib with the late
  clock-to-output for max analysis, nutmeg_fre_slow_early.lib with the early
  one for min analysis (likewise fast). The read-back reads them with
  ``read_liberty -max`` and ``-min``, and checks the early ones' ports and
  arcs as it does the others'.
* The read-back's model top drives the clock ports as the block's
  constraints do.

Figures
-------

Model slack less flat slack on run 13's views, in ps (positive: the model
overstates), before, with the derate shift alone, and with the committed
correction:

.. list-table::
   :header-rows: 1

   * - corner, ports
     - before, setup / hold
     - derates alone, setup / hold
     - committed, setup / hold
   * - SS inputs
     - -58.9 to +80.4 / -19.6 to +109.6 over all ports
     - -4.8 to +4.1 / +1.1 to +17.9
     - -2.1 to +6.5 / -6.0 to +3.1
   * - SS outputs
     -
     - +5.6 to +16.1 / -4.1 to -3.0
     - -0.1 to +2.2 / -2.2 to +0.1
   * - FF inputs
     - -16.3 to +30.4 / +4.1 to +43.2 over all ports
     - +0.5 to +5.7 / -0.6 to +2.8
     - -3.0 to +6.0 / -5.7 to +3.5
   * - FF outputs
     -
     - -0.1 to +2.0 / -1.0 to +4.3
     - +0.3 to +3.1 / -3.1 to -0.3

With the committed correction 37 of 366 port slacks at each corner are
still overstated by more than the read-back's 1 ps, the worst
``ring_in_valid`` setup (+6.5 ps at SS, +6.0 at FF) and ``ring_in_data``
hold (+3.1 and +3.5 ps), so ``timing/slow/model`` and ``timing/fast/model``
still fail. What is left lies in the drivers: the top drives a lumped pin
capacitance where the block's constraints drive the routed net, and the
slew of the 73 ps ``ring_clk`` driver is in no table. Every port meets the
specification's budgets from the models at both corners (worst setup 77.4 ps
at SS on ``rst_n``, worst hold 14.3 ps at FF on ``scan_in[5]``), and the
worst output slacks from the models lie within 3.1 ps of sign-off's.

The read-back's broken-view cases lib_late_output, lib_early_output,
lib_arc_removed and the new libearly_late_output (the early model's
``trig_valid`` moved 200 ps late) were each refused on the views with the
derate shift alone.

The top's drivers
-----------------

Run 14's read-back (handoff_run14.rst) still failed the two model items:
37 of 366 port slacks at each corner overstated by more than 1 ps, at most
3.2 ps at SS and 3.5 ps at FF, all on the ring ports and ``scan_in``.
Path reports of the model top at SS (OpenSTA, run 14's views) show the
cause. The model's pins are lumped capacitances (``ring_clk`` 21.3 fF,
``ring_in_valid`` 14.3 fF), so the top's BUFx2_ASAP7_75t_R driver delay
into them is not the one the flat netlist computes into the routed net:
70.2 ps to the model's ``ring_clk`` pin against 72.4 ps flat to the pins
that the port drives, 47.7 ps into ``ring_in_valid`` against 53.5 ps. The
correction had taken the flat figures for the top's.

Correction (flow/handoff_top.tcl, flow/model_derate.tcl,
flow/model_derate.py):

* The func session sets every input delay to zero and measures the port
  arcs from the clock edge, so that the targets hold the flat drivers'
  delay into the block's own wires.
* A top session per corner (sta) instantiates the written model under a
  top that wires its ports out, reads the func constraints as written for
  the hand-off on the top's ports (their reference pins, which lie inside
  the block, dropped with the input delays set to zero, derates unset as
  the read-back's top has none) and records each driver's delay to the
  model's pin: the clock rows and the input rows of
  nutmeg_fre_slow_top.tsv and nutmeg_fre_fast_top.tsv.
* model_derate.py takes those delays in place of the flat ones.

Views of run 14's results made with ``make handoff-views`` at 4 threads
(8 min 42 s), read back with ``handoff_check.py --only timing`` against run
14's flat figures: model slack less flat slack within 0.05 ps at both
corners (shown as -0.0 to +0.0 ps), ``timing/slow/model`` and
``timing/fast/model`` pass, and the worst output slacks from the models
equal the flat ones (``trig_valid`` setup 297.3 ps at SS, 412.0 ps at FF).
Top driver delays at SS / FF: ``clk`` 9.2 / 4.4 ps, ``ring_clk`` 70.2 /
30.6 ps, ``ring_in_valid`` rising 47.7 / 20.2 ps, ``ring_in_data[13]``
rising 3.0 / 1.5 ps.

The correction holds for a top that drives the block as its constraints
do, with a BUFx2_ASAP7_75t_R on each input. Another driver sees the same
lumped pins and gets its own delay into them from the top's timer, but the
difference between that delay and its delay into the routed net is not in
the models: a few ps for a driver of like strength, as the figures above
show for BUFx2.
