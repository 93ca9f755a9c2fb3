Hand-off of release 2.0
=======================

Run 23 (release 2.0's build)
----------------------------

``make handoff FLOW_THREADS=14`` in run 23's checkout (clean clone of commit
aea71b7), right after its ``make signoff`` (the checkout was brought
forward to commit 593b62d, records only, in its first minute), rebuilt no
flow stage and built
every view in 7 min 21 s. ``make handoff-check FLOW_THREADS=14`` then read
them back against run 23's sign-off (build/signoff/nutmeg_fre) in 10 min
51 s, beside the ``--release`` sign-off of the same results: every item
passes, 42 of 42 judged. The output equals, line for line, that of run
21's views written with the same constraints (handoff_shift_sdc.rst), and
the shift SDCs are the same files. ``make handoff-check-bad FLOW_THREADS=4`` on run 23's views, after the
``--release`` run, refused all thirteen broken views in 16 min (last line:
``handoff_bad: every bad view was refused, as it must be``).

.. code-block:: text

   PASS lef/read: one block master nutmeg_fre, read by OpenROAD without warnings
   PASS lef/size: SIZE 192.866 x 129.6 um, as the database's die
   PASS lef/pins: 186 signal pins with the database's directions, layers (M4) and shapes
   PASS lef/order: west 103 and east 83 pins in the order of pins_west.txt and pins_east.txt from north to south, none north or south
   PASS lef/supply: VDD, VSS on M9 alone, the database's straps (VDD 18, VSS 18)
   PASS lef/access: no obstruction covers any of the 188 pins on its layer
   INFO lef/obstructions: rectangles and share of the die by layer: LVTN 1 (98.4%), LVTP 1 (98.4%), RVTN 1 (98.4%), RVTP 1 (98.4%), SLVTN 1 (98.4%), SLVTP 1 (98.4%), M1 1 (98.4%), M2 1 (98.4%), M3 1 (98.4%), M4 365 (98.3%), M5 1 (98.4%), M6 1 (98.4%), M7 1 (98.4%), M8 1 (98.4%), M9 39 (66.6%)
   PASS gds/read: one top cell nutmeg_fre, 235 cells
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
   INFO sdc/func/slow/spef: 1245 drivers without parasitics in the SPEF view (484 clkloadN, 100 spare_N_aoiN, 100 spare_N_inv_N)
   PASS sdc/func/slow/constraints: read back and written again, 578 commands (368 port delays) as the block's own constraints write them
   PASS sdc/func/slow/timing: 366 port slacks within 0.01 ps of the block's own constraints
   PASS sdc/func/slow/reference: port delays count from sign-off's registers at SS: clk from u_tick.price7[13]$_DFFE_PP_/CLK; ring_clk from u_ring.delay_data[20]$_DFF_P_/CLK
   PASS sdc/func/fast/read: nutmeg_fre_func_fast.sdc loads in sta on the netlist and SPEF without warnings
   INFO sdc/func/fast/spef: 1245 drivers without parasitics in the SPEF view (484 clkloadN, 100 spare_N_aoiN, 100 spare_N_inv_N)
   PASS sdc/func/fast/constraints: read back and written again, 578 commands (368 port delays) as the block's own constraints write them
   PASS sdc/func/fast/timing: 366 port slacks within 0.01 ps of the block's own constraints
   PASS sdc/func/fast/reference: port delays count from sign-off's registers at FF: clk from u_tick.base_cumulative6[9]$_DFFE_PP_/CLK; ring_clk from u_ring.delay_data[139]$_DFF_P_/CLK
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

Run 21 (the old shift constraints)
----------------------------------

``make handoff FLOW_THREADS=4`` in run 21's checkout brought forward to
commit 9c61660 rebuilt no flow stage and built every view in 9 min 14 s
(each mode's SDC and arrival table, and each timing model, in a session of
its corner). ``make handoff-check FLOW_THREADS=4`` then read them back
against run 21's sign-off (build/signoff/nutmeg_fre) in 10 min 43 s, beside
the ``--release`` sign-off of the same results. Every item passes but the
two shift reference items, the listed miss of release 1.1's views
(handoff_corners_release11.rst, three attempts): with ``scan_en`` held at
1 a stock OpenSTA session clocks no register behind a clock gate, so the
shift SDCs' port budgets count from an ungated register, at FF from a spare
flop on the ungated register tree. The func SDCs take sign-off's registers
at both corners, and the flat views and the models give the sign-off's
worst output slacks exactly. ``make handoff-check-bad FLOW_THREADS=2`` on
the same views, beside the second ``--release`` run, refused all thirteen
broken views in 18 min:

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
   INFO lef/obstructions: rectangles and share of the die by layer: LVTN 1 (98.4%), LVTP 1 (98.4%), RVTN 1 (98.4%), RVTP 1 (98.4%), SLVTN 1 (98.4%), SLVTP 1 (98.4%), M1 1 (98.4%), M2 1 (98.4%), M3 1 (98.4%), M4 365 (98.3%), M5 1 (98.4%), M6 1 (98.4%), M7 1 (98.4%), M8 1 (98.4%), M9 39 (66.6%)
   PASS gds/read: one top cell nutmeg_fre, 235 cells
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
   INFO sdc/func/slow/spef: 1245 drivers without parasitics in the SPEF view (484 clkloadN, 100 spare_N_aoiN, 100 spare_N_inv_N)
   PASS sdc/func/slow/constraints: read back and written again, 578 commands (368 port delays) as the block's own constraints write them
   PASS sdc/func/slow/timing: 366 port slacks within 0.01 ps of the block's own constraints
   PASS sdc/func/slow/reference: port delays count from sign-off's registers at SS: clk from u_tick.price7[13]$_DFFE_PP_/CLK; ring_clk from u_ring.delay_data[20]$_DFF_P_/CLK
   PASS sdc/func/fast/read: nutmeg_fre_func_fast.sdc loads in sta on the netlist and SPEF without warnings
   INFO sdc/func/fast/spef: 1245 drivers without parasitics in the SPEF view (484 clkloadN, 100 spare_N_aoiN, 100 spare_N_inv_N)
   PASS sdc/func/fast/constraints: read back and written again, 578 commands (368 port delays) as the block's own constraints write them
   PASS sdc/func/fast/timing: 366 port slacks within 0.01 ps of the block's own constraints
   PASS sdc/func/fast/reference: port delays count from sign-off's registers at FF: clk from u_tick.base_cumulative6[9]$_DFFE_PP_/CLK; ring_clk from u_ring.delay_data[139]$_DFF_P_/CLK
   PASS sdc/shift/slow/read: nutmeg_fre_shift_slow.sdc loads in sta on the netlist and SPEF without warnings
   INFO sdc/shift/slow/spef: 1245 drivers without parasitics in the SPEF view (484 clkloadN, 100 spare_N_aoiN, 100 spare_N_inv_N)
   PASS sdc/shift/slow/constraints: read back and written again, 578 commands (368 port delays) as the block's own constraints write them
   PASS sdc/shift/slow/timing: 196 port slacks within 0.01 ps of the block's own constraints
   FAIL sdc/shift/slow/reference: port delays count clk from u_residual.valid_line[16]$_SDFF_PP0_/CLK where sign-off takes u_tick.price7[13]$_DFFE_PP_/CLK; ring_clk from u_ring.u_acknowledge_sync.first_stage$_DFF_P_/CLK where sign-off takes u_ring.delay_data[20]$_DFF_P_/CLK
   PASS sdc/shift/fast/read: nutmeg_fre_shift_fast.sdc loads in sta on the netlist and SPEF without warnings
   INFO sdc/shift/fast/spef: 1245 drivers without parasitics in the SPEF view (484 clkloadN, 100 spare_N_aoiN, 100 spare_N_inv_N)
   PASS sdc/shift/fast/constraints: read back and written again, 578 commands (368 port delays) as the block's own constraints write them
   PASS sdc/shift/fast/timing: 196 port slacks within 0.01 ps of the block's own constraints
   FAIL sdc/shift/fast/reference: port delays count clk from spare_39_flop_1/CLK where sign-off takes u_tick.base_cumulative6[9]$_DFFE_PP_/CLK; ring_clk from u_ring.input_data[9]$_DFF_P_/CLK where sign-off takes u_ring.delay_data[139]$_DFF_P_/CLK
   PASS timing/slow/budgets: 183 ports meet the specification's budgets from the model, worst setup 62.8 ps (rst_n), worst hold 37.7 ps (tick_valid); without arcs in the model: scan_en
   INFO timing/slow/ports: worst setup/hold ps by port group: ring_in_data 4749.7/53.7, ring_in_valid 4670.9/51.5, ring_out_data 4761.3/130.1, ring_out_valid 4809.0/128.3, ring_rst_n 4764.4/42.1, rst_n 62.8/82.0, scan_in 331.6/50.7, scan_out 341.8/94.2, tick_* 304.2/37.7, trig_* 323.8/79.9
   PASS timing/slow/model: no port slack overstated by more than 1 ps; model less flat slack, setup from -0.0 ps (ring_out_data[14]) to +0.0 ps (ring_in_data[6]), hold from -0.0 ps (ring_in_data[5]) to +0.0 ps (tick_seq[23])
   PASS timing/slow/signoff: the flat views give the sign-off's worst output slacks within 1 ps: trig_valid setup 323.8 ps at sign-off, 323.8 flat, 323.8 from the model; trig_seq[1] hold 79.9 ps at sign-off, 79.9 flat, 79.9 from the model
   PASS timing/fast/budgets: 183 ports meet the specification's budgets from the model, worst setup 279.9 ps (rst_n), worst hold 11.2 ps (scan_in[7]); without arcs in the model: scan_en
   INFO timing/fast/ports: worst setup/hold ps by port group: ring_in_data 4866.0/13.8, ring_in_valid 4814.0/17.0, ring_out_data 4871.4/67.0, ring_out_valid 4889.4/63.8, ring_rst_n 4868.7/15.6, rst_n 279.9/23.4, scan_in 458.6/11.2, scan_out 416.3/43.1, tick_* 450.5/16.7, trig_* 422.1/31.7
   PASS timing/fast/model: no port slack overstated by more than 1 ps; model less flat slack, setup from -0.0 ps (ring_in_data[0]) to +0.0 ps (ring_in_data[3]), hold from -0.0 ps (tick_price[7]) to +0.0 ps (tick_seq[17])
   PASS timing/fast/signoff: the flat views give the sign-off's worst output slacks within 1 ps: scan_out[0] setup 416.3 ps at sign-off, 416.3 flat, 416.3 from the model; trig_seq[1] hold 31.7 ps at sign-off, 31.7 flat, 31.7 from the model
   handoff_check: 2 failed
