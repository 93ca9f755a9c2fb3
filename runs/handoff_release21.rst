Hand-off of release 2.1
=======================

``make handoff FLOW_THREADS=4`` in run 25's checkout (commit e5ead52),
right after its ``make signoff``, rebuilt no flow stage and built every
view in 6 min 3 s. ``make handoff-check FLOW_THREADS=4`` then read them
back against run 25's sign-off (build/signoff/nutmeg_fre) in 9 min 22 s,
beside the ``--release`` sign-off of the same results: every item passes,
42 of 42 judged. The SDCs of both modes count their port delays from
sign-off's reference registers at SS and at FF. The flat views and the
models give the sign-off's worst output slacks exactly. ``make
handoff-check-bad FLOW_THREADS=8`` on the same views, after the
``--release`` run and beside the first stages of run 26, refused all thirteen broken
views in 14 min 32 s:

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

The read-back's output:

.. code-block:: text

   PASS lef/read: one block master nutmeg_fre, read by OpenROAD without warnings
   PASS lef/size: SIZE 192.866 x 129.6 um, as the database's die
   PASS lef/pins: 186 signal pins with the database's directions, layers (M4) and shapes
   PASS lef/order: west 103 and east 83 pins in the order of pins_west.txt and pins_east.txt from north to south, none north or south
   PASS lef/supply: VDD, VSS on M9 alone, the database's straps (VDD 18, VSS 18)
   PASS lef/access: no obstruction covers any of the 188 pins on its layer
   INFO lef/obstructions: rectangles and share of the die by layer: LVTN 1 (98.3%), LVTP 1 (98.3%), RVTN 1 (98.3%), RVTP 1 (98.3%), SLVTN 1 (98.3%), SLVTP 1 (98.3%), M1 1 (98.3%), M2 1 (98.3%), M3 1 (98.3%), M4 365 (98.3%), M5 1 (98.3%), M6 1 (98.3%), M7 1 (98.3%), M8 1 (98.3%), M9 39 (66.5%)
   PASS gds/read: one top cell nutmeg_fre, 240 cells
   PASS gds/outline: shapes span the die, 192.866 x 129.6 um
   INFO gds/empty: cells without layout: fakeram7_256x34, fakeram_256x128, fakeram_256x64, fakeregfile_128x64
   PASS liberty/slow/read: one cell nutmeg_fre, read by OpenSTA without warnings
   PASS liberty/slow/ports: 188 ports with the database's directions, VDD, VSS as supply pins
   PASS liberty/slow/arcs: setup and hold on inputs, clock to output on outputs: 81 inputs on clk, 19 inputs on ring_clk, 65 outputs on clk, 18 outputs on ring_clk
   PASS liberty/slow_early/read: one cell nutmeg_fre, read by OpenSTA without warnings
   PASS liberty/slow_early/ports: 188 ports with the database's directions, VDD, VSS as supply pins
   PASS liberty/slow_early/arcs: setup and hold on inputs, clock to output on outputs: 81 inputs on clk, 19 inputs on ring_clk, 65 outputs on clk, 18 outputs on ring_clk
   PASS liberty/fast/read: one cell nutmeg_fre, read by OpenSTA without warnings
   PASS liberty/fast/ports: 188 ports with the database's directions, VDD, VSS as supply pins
   PASS liberty/fast/arcs: setup and hold on inputs, clock to output on outputs: 81 inputs on clk, 19 inputs on ring_clk, 65 outputs on clk, 18 outputs on ring_clk
   PASS liberty/fast_early/read: one cell nutmeg_fre, read by OpenSTA without warnings
   PASS liberty/fast_early/ports: 188 ports with the database's directions, VDD, VSS as supply pins
   PASS liberty/fast_early/arcs: setup and hold on inputs, clock to output on outputs: 81 inputs on clk, 19 inputs on ring_clk, 65 outputs on clk, 18 outputs on ring_clk
   PASS sdc/func/slow/read: nutmeg_fre_func_slow.sdc loads in sta on the netlist and SPEF without warnings
   INFO sdc/func/slow/spef: 1288 drivers without parasitics in the SPEF view (492 clkloadN, 104 spare_N_aoiN, 104 spare_N_inv_N)
   PASS sdc/func/slow/constraints: read back and written again, 578 commands (368 port delays) as the block's own constraints write them
   PASS sdc/func/slow/timing: 366 port slacks within 0.01 ps of the block's own constraints
   PASS sdc/func/slow/reference: port delays count from sign-off's registers at SS: clk from u_residual.pipe[16].item[73]$_DFFE_PP_/CLK; ring_clk from u_ring.request_payload_q[0]$_DFFE_PP_/CLK
   PASS sdc/func/fast/read: nutmeg_fre_func_fast.sdc loads in sta on the netlist and SPEF without warnings
   INFO sdc/func/fast/spef: 1288 drivers without parasitics in the SPEF view (492 clkloadN, 104 spare_N_aoiN, 104 spare_N_inv_N)
   PASS sdc/func/fast/constraints: read back and written again, 578 commands (368 port delays) as the block's own constraints write them
   PASS sdc/func/fast/timing: 366 port slacks within 0.01 ps of the block's own constraints
   PASS sdc/func/fast/reference: port delays count from sign-off's registers at FF: clk from u_residual.pipe[18].item[40]$_DFFE_PP_/CLK; ring_clk from u_ring.run_length[2]$_SDFFE_PP1P_/CLK
   PASS sdc/shift/slow/read: nutmeg_fre_shift_slow.sdc loads in sta on the netlist and SPEF without warnings
   INFO sdc/shift/slow/spef: 1288 drivers without parasitics in the SPEF view (492 clkloadN, 104 spare_N_aoiN, 104 spare_N_inv_N)
   PASS sdc/shift/slow/constraints: read back and written again, 6234 commands (368 port delays) as the block's own constraints write them
   PASS sdc/shift/slow/timing: 368 port slacks within 0.01 ps of the block's own constraints
   PASS sdc/shift/slow/reference: port delays count from sign-off's registers at SS: clk from u_residual.pipe[16].item[73]$_DFFE_PP_/CLK; ring_clk from u_ring.request_payload_q[0]$_DFFE_PP_/CLK
   PASS sdc/shift/fast/read: nutmeg_fre_shift_fast.sdc loads in sta on the netlist and SPEF without warnings
   INFO sdc/shift/fast/spef: 1288 drivers without parasitics in the SPEF view (492 clkloadN, 104 spare_N_aoiN, 104 spare_N_inv_N)
   PASS sdc/shift/fast/constraints: read back and written again, 6234 commands (368 port delays) as the block's own constraints write them
   PASS sdc/shift/fast/timing: 368 port slacks within 0.01 ps of the block's own constraints
   PASS sdc/shift/fast/reference: port delays count from sign-off's registers at FF: clk from u_residual.pipe[18].item[40]$_DFFE_PP_/CLK; ring_clk from u_ring.run_length[2]$_SDFFE_PP1P_/CLK
   PASS timing/slow/budgets: 183 ports meet the specification's budgets from the model, worst setup 26.1 ps (rst_n), worst hold 30.7 ps (ring_rst_n); without arcs in the model: scan_en
   INFO timing/slow/ports: worst setup/hold ps by port group: ring_in_data 4772.0/50.7, ring_in_valid 4661.5/63.1, ring_out_data 4767.8/116.7, ring_out_valid 4804.3/132.6, ring_rst_n 4785.2/30.7, rst_n 26.1/40.8, scan_in 310.5/42.0, scan_out 347.1/107.8, tick_* 295.8/40.4, trig_* 287.1/77.5
   PASS timing/slow/model: no port slack overstated by more than 1 ps; model less flat slack, setup from -0.0 ps (ring_in_data[4]) to +0.0 ps (ring_out_data[4]), hold from -0.0 ps (tick_price[20]) to +0.0 ps (tick_seq[21])
   PASS timing/slow/signoff: the flat views give the sign-off's worst output slacks within 1 ps: trig_valid setup 287.1 ps at sign-off, 287.1 flat, 287.1 from the model; trig_seq[1] hold 77.5 ps at sign-off, 77.5 flat, 77.5 from the model
   PASS timing/fast/budgets: 183 ports meet the specification's budgets from the model, worst setup 289.9 ps (rst_n), worst hold 13.5 ps (scan_in[7]); without arcs in the model: scan_en
   INFO timing/fast/ports: worst setup/hold ps by port group: ring_in_data 4872.2/16.8, ring_in_valid 4807.0/31.2, ring_out_data 4867.8/60.6, ring_out_valid 4884.9/64.7, ring_rst_n 4871.8/20.6, rst_n 289.9/14.5, scan_in 451.6/13.5, scan_out 411.9/56.2, tick_* 447.3/14.5, trig_* 401.8/35.9
   PASS timing/fast/model: no port slack overstated by more than 1 ps; model less flat slack, setup from -0.0 ps (ring_in_data[3]) to +0.0 ps (ring_in_data[8]), hold from -0.0 ps (ring_out_data[10]) to +0.0 ps (rst_n)
   PASS timing/fast/signoff: the flat views give the sign-off's worst output slacks within 1 ps: trig_valid setup 401.8 ps at sign-off, 401.8 flat, 401.8 from the model; trig_seq[1] hold 35.9 ps at sign-off, 35.9 flat, 35.9 from the model
   handoff_check: every check passed
