Release 1.1: make handoff and its read-back on run 14's layout
==============================================================

Release 1.1 is commit 2078de6 with run 14's layout. Its flow is commit
707982e's, the commit that run 14 (run14_rebuild.rst) was built from; the
commits after 707982e change the hand-off views, the CI suite's placement
variant, documents and records. Release 1.1 differs from release 1.0
(commit 775f891) in the timing models, which take the top's driver delays
into their lumped pins (handoff_models.rst, The top's drivers).

What was run
------------

In run 14's checkout (a ``git clone`` of commit 707982e whose build/ was
linked to an empty folder before run 14), brought to commit 2078de6 with
``git pull`` and with nothing else changed in it:

.. code-block:: text

   make -n handoff                 # ORFS: "Nothing to be done for 'route'"; flow-eco: nothing to be done
   make handoff FLOW_THREADS=8     # 7 min 26 s
   make handoff-check FLOW_THREADS=2 HANDOFF_SIGNOFF=<copy of run 14's sign-off report.json>   # 11 min 40 s
   make handoff-check-bad FLOW_THREADS=2 HANDOFF_SIGNOFF=<the same copy>                        # 15 min 1 s
   make signoff SIGNOFF_JOBS=12    # beside the read-back

``make handoff`` rebuilt no flow stage: it ran the ORFS route target and the
ECO round, both up to date, then the view sessions (two abstract sessions,
func, shift, two top sessions, model_derate.py for each corner). Its views
equal those of a ``make handoff-views`` of the same results from the
working tree at 4 threads, byte for byte, except the order of the derate
lines in the func and shift SDC. The read-back took a copy of run 14's
sign-off report, since ``make signoff`` rewrote the report folder while it
ran.

Read-back
---------

``make handoff-check``, as printed:

.. code-block:: text

   PASS lef/read: one block master nutmeg_fre, read by OpenROAD without warnings
   PASS lef/size: SIZE 192.866 x 129.6 um, as the database's die
   PASS lef/pins: 186 signal pins with the database's directions, layers (M4) and shapes
   PASS lef/order: west 103 and east 83 pins in the order of pins_west.txt and pins_east.txt from north
      to south, none north or south
   PASS lef/supply: VDD, VSS on M9 alone, the database's straps (VDD 18, VSS 18)
   PASS lef/access: no obstruction covers any of the 188 pins on its layer
   INFO lef/obstructions: rectangles and share of the die by layer: LVTN 1 (99.4%), LVTP 1 (99.4%),
      RVTN 1 (99.4%), RVTP 1 (99.4%), SLVTN 1 (99.4%), SLVTP 1 (99.4%), M1 1 (99.4%), M2 1 (99.4%), M3
      1 (99.4%), M4 365 (99.4%), M5 1 (99.4%), M6 1 (99.4%), M7 1 (99.4%), M8 1 (99.4%), M9 39 (67.6%)
   PASS gds/read: one top cell nutmeg_fre, 243 cells
   PASS gds/outline: shapes span the die, 192.866 x 129.6 um
   INFO gds/empty: cells without layout: fakeram7_256x34, fakeram_256x128, fakeram_256x64,
      fakeregfile_128x64
   PASS liberty/slow/read: one cell nutmeg_fre, read by OpenSTA without warnings
   PASS liberty/slow/ports: 188 ports with the database's directions, VDD, VSS as supply pins
   PASS liberty/slow/arcs: setup and hold on inputs, clock to output on outputs: 81 inputs on clk, 19
      inputs on ring_clk, 65 outputs on clk, 18 outputs on ring_clk
   PASS liberty/slow_early/read: one cell nutmeg_fre, read by OpenSTA without warnings
   PASS liberty/slow_early/ports: 188 ports with the database's directions, VDD, VSS as supply pins
   PASS liberty/slow_early/arcs: setup and hold on inputs, clock to output on outputs: 81 inputs on
      clk, 19 inputs on ring_clk, 65 outputs on clk, 18 outputs on ring_clk
   PASS liberty/fast/read: one cell nutmeg_fre, read by OpenSTA without warnings
   PASS liberty/fast/ports: 188 ports with the database's directions, VDD, VSS as supply pins
   PASS liberty/fast/arcs: setup and hold on inputs, clock to output on outputs: 81 inputs on clk, 19
      inputs on ring_clk, 65 outputs on clk, 18 outputs on ring_clk
   PASS liberty/fast_early/read: one cell nutmeg_fre, read by OpenSTA without warnings
   PASS liberty/fast_early/ports: 188 ports with the database's directions, VDD, VSS as supply pins
   PASS liberty/fast_early/arcs: setup and hold on inputs, clock to output on outputs: 81 inputs on
      clk, 19 inputs on ring_clk, 65 outputs on clk, 18 outputs on ring_clk
   PASS sdc/func/read: nutmeg_fre_func.sdc loads in sta on the netlist and SPEF without warnings
   INFO sdc/func/spef: 475 drivers without parasitics in the SPEF views (460 clkloadN, 9
      clkbuf_N_N__f_u_tick.clkN, 2 clkbuf_N_N__f_slice[N].u_slice.factor[N].clk_accumulator)
   PASS sdc/func/constraints: read back and written again, 586 commands (368 port delays) as the
      block's own constraints write them
   PASS sdc/func/timing: 732 port slacks at slow and fast within 0.01 ps of the block's own constraints
   PASS sdc/shift/read: nutmeg_fre_shift.sdc loads in sta on the netlist and SPEF without warnings
   INFO sdc/shift/spef: 475 drivers without parasitics in the SPEF views (460 clkloadN, 9
      clkbuf_N_N__f_u_tick.clkN, 2 clkbuf_N_N__f_slice[N].u_slice.factor[N].clk_accumulator)
   PASS sdc/shift/constraints: read back and written again, 586 commands (368 port delays) as the
      block's own constraints write them
   PASS sdc/shift/timing: 392 port slacks at slow and fast within 0.01 ps of the block's own
      constraints
   PASS timing/slow/budgets: 183 ports meet the specification's budgets from the model, worst setup
      82.1 ps (rst_n), worst hold 42.9 ps (tick_valid); without arcs in the model: scan_en
   INFO timing/slow/ports: worst setup/hold ps by port group: ring_in_data 4663.4/61.2, ring_in_valid
      4677.5/70.3, ring_out_data 4772.1/96.4, ring_out_valid 4850.5/94.0, ring_rst_n 4766.4/47.9, rst_n
      82.1/96.3, scan_in 290.1/58.2, scan_out 330.2/88.1, tick_* 269.9/42.9, trig_* 297.3/94.5
   PASS timing/slow/model: no port slack overstated by more than 1 ps; model less flat slack, setup
      from -0.0 ps (ring_in_data[12]) to +0.0 ps (ring_in_data[0]), hold from -0.0 ps (ring_in_data[4])
      to +0.0 ps (scan_in[5])
   PASS timing/slow/signoff: the flat views give the sign-off's worst output slacks within 1 ps:
      trig_valid setup 297.5 ps at sign-off, 297.3 flat, 297.3 from the model; scan_out[6] hold 88.6 ps
      at sign-off, 88.1 flat, 88.1 from the model
   PASS timing/fast/budgets: 183 ports meet the specification's budgets from the model, worst setup
      268.6 ps (rst_n), worst hold 12.2 ps (rst_n); without arcs in the model: scan_en
   INFO timing/fast/ports: worst setup/hold ps by port group: ring_in_data 4826.3/14.0, ring_in_valid
      4811.9/34.5, ring_out_data 4874.1/45.1, ring_out_valid 4912.8/43.9, ring_rst_n 4860.7/26.8, rst_n
      268.6/12.2, scan_in 442.0/13.1, scan_out 412.0/39.7, tick_* 438.1/24.6, trig_* 412.0/45.5
   PASS timing/fast/model: no port slack overstated by more than 1 ps; model less flat slack, setup
      from -0.0 ps (tick_price[31]) to +0.0 ps (ring_in_data[8]), hold from -0.0 ps (tick_seq[5]) to
      +0.0 ps (ring_in_data[2])
   PASS timing/fast/signoff: the flat views give the sign-off's worst output slacks within 1 ps:
      trig_valid setup 412.7 ps at sign-off, 412.0 flat, 412.0 from the model; scan_out[6] hold 40.4 ps
      at sign-off, 39.7 flat, 39.7 from the model
   handoff_check: every check passed

Every item passes. The models give each of the 366 port slacks of the
netlist with SPEF within 0.05 ps at SS and FF (printed as -0.0 to +0.0
ps), where release 1.0's views read up to 3.2 and 3.5 ps high
(handoff_run14.rst). Every port meets the specification's budgets (330 ps
in, 376 ps out) from the models: worst setup 82.1 ps (``rst_n``, SS),
worst hold 12.2 ps (``rst_n``, FF). ``scan_en`` has no arc in the models,
since the func constraints hold it at 0.

One corner a session
--------------------

The func session and the read-back's flat step load SS and FF together. To
see that neither corner's port timing takes the other's delays, each port's
worst setup and hold slack was timed again from the same views in an sta
session with one corner loaded, for each corner (the session below, at 4
threads, not part of the repository): all 366 port slacks at each corner
equal the two-corner read-back's (flat_func.tsv of the read-back), to the
printed digits.

.. code-block:: tcl

   source $env(FLOW_VARS)
   set V $env(HANDOFF)
   set corner $env(C)
   define_corners $corner
   foreach library $env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $library }
   read_verilog $V/nutmeg_fre.v
   link_design nutmeg_fre
   read_spef -corner $corner $V/nutmeg_fre_$corner.spef
   read_sdc $V/nutmeg_fre_func.sdc
   set out [open one_$corner.tsv w]
   foreach port [concat [all_inputs] [all_outputs]] {
     set name [get_full_name $port]
     if {$name in {clk ring_clk}} continue
     set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
     set r {}
     foreach d {max min} {
       set p [find_timing_paths $side $port -path_delay $d -group_path_count 1 -endpoint_path_count 1]
       lappend r [expr {[llength $p] ? [get_property [lindex $p 0] slack] : "none"}]
     }
     puts $out "$name\t[join $r \t]"
   }
   close $out

Broken views
------------

``make handoff-check-bad``: each case breaks one view and runs the read-back
items that must refuse it; every case was refused. Its lines, as printed:

.. code-block:: text

   handoff_bad: lef_swapped refused
     FAIL lef/pins: tick_symbol[0] at M4 (0, 118.656) to (0.24, 118.68), the database has it at M4 (0, 119.76) to (0.24, 119.784); tick_symbol[1] at M4 (0, 119.76) to (0.24, 119.784), the database has
     FAIL lef/order: west edge has 103 pins, 103 in pins_west.txt; pin 4 from the north is tick_symbol[1], not tick_symbol[0]
   handoff_bad: lef_resized refused
     FAIL lef/size: SIZE 190.0 x 129.6 um, the database's die is 192.866 x 129.6 um
   handoff_bad: lef_supply_layer refused
     FAIL lef/supply: VDD is on M8, not on M9 alone
     FAIL lef/access: 1 pins lie under an obstruction of their own layer: VDD on M8
   handoff_bad: lef_covered refused
     FAIL lef/access: 186 pins lie under an obstruction of their own layer: clk on M4, ring_clk on M4, ring_in_data[0] on M4, ring_in_data[10] on M4 and 182 more
   handoff_bad: gds_outline refused
     FAIL gds/outline: shapes span (0.0, 0.0, 100.0, 129.6), the die is (0, 0, 192.866, 129.6) um
   handoff_bad: lib_port_removed refused
     FAIL liberty/slow/ports: missing trig_source
     FAIL liberty/slow/arcs: trig_source has no Reg Clk to Q arc to clk
   handoff_bad: lib_arc_removed refused
     FAIL liberty/slow/arcs: tick_valid has no setup arc to clk
   handoff_bad: lib_late_output refused
     FAIL timing/slow/budgets: trig_valid setup -202.7 ps
   handoff_bad: lib_early_output refused
     FAIL timing/slow/model: the model overstates 1 of 366 port slacks by more than 1 ps, worst trig_valid setup 597.3 ps against 297.3 ps flat; model less flat slack, setup from -0.0 ps (ring_in_data
   handoff_bad: libearly_late_output refused
     FAIL timing/slow/model: the model overstates 1 of 366 port slacks by more than 1 ps, worst trig_valid hold 391.8 ps against 191.8 ps flat; model less flat slack, setup from -0.0 ps (ring_in_data[
   handoff_bad: sdc_changed_output refused
     FAIL sdc/func/constraints: 1 commands differ from the block's own constraints, for example 'set_output_delay 300.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_tick.pro
     FAIL sdc/func/timing: trig_valid setup at slow differs by 76.00 ps from the block's own constraints
     FAIL timing/slow/signoff: trig_valid setup is 373.3 ps on the flat views, 297.5 ps at sign-off (output_setup/func/SS)
     FAIL timing/fast/signoff: trig_valid setup is 488.0 ps on the flat views, 412.7 ps at sign-off (output_setup/func/FF)
   handoff_bad: sdc_unknown_port refused
     FAIL sdc/func/read: 1 warnings or errors: Warning 366: nutmeg_fre_func.sdc line 607, port 'tick_spare' not found.
   handoff_bad: every bad view was refused, as it must be

Lines above are cut at 200 characters. The timing cases read the flat
figures of the read-back above.

Sign-off again
--------------

``make signoff SIGNOFF_JOBS=12`` in the same checkout at commit 2078de6,
beside the read-back: make rebuilt no flow stage, and the whole sign-off
and the project's own checks ran on run 14's results again in 39 min 30 s,
with no make error.

.. code-block:: text

   SIGNOFF PASS nutmeg_fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: PASS chains 737/738/738/737/738/738/738/288 flops, 5452 of 5452 scan flops
   four_state: PASS 0 unknown samples in 2285 clk and 217 ring_clk edges after reset
   power_ratios: PASS idle 6.3% of full load, limit 15%
   power_ratios: PASS quarter 52.3% of full load, limit 60%
   operand_toggles: PASS 0 operand bit changes at idle edges, 313730 at work edges, over 14 multipliers
      in the quarter window (projection lanes idle at 75.0% and loading lanes at 25.0% of 5280 clk edges)
   gated_share: PASS 95.76% of flops gated (5221 of 5452), limit 92%
   slvt_share: PASS SLVT 13.0% of 57994 cells, limit 35%

The sign-off's record check passed 28 of 28 items against runs/signoff.csv,
run 14's record, so every recorded figure came out as run 14's (setup
+12.8 ps, hold +4.9 ps at FF and +26.5 ps at SS). The run was not given
``--record`` or ``--release``; ``signoff run --release`` passed on run 14's
results before (run14_rebuild.rst).

Not run
-------

* A ``git clone`` of commit 2078de6 into an empty folder followed by
  ``make signoff`` and ``make handoff``: the flow part of that would be
  run 14's (4 h 55 min to GDS), since no file that the flow stages read
  changed after commit 707982e (the Makefile's one change sets the CI
  suite's placement variant). The checkout above is run 14's own, brought
  forward.
* The views were not committed; they are build products of ``make
  handoff``.
