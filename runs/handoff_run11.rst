Hand-off of run 11
==================

Run 11's released database (build/flow/results/asap7/nutmeg_fre/rel, the
layout that the whole sign-off run in build/sig11 read) was handed off with
``make handoff-views`` and read back with ``make handoff-check``, at 2
threads. Every figure below comes from these runs. The views took 5 minutes,
the read-back 10 and the bad views 12.

.. code-block:: text

   make handoff-views HANDOFF_RESULTS=build/flow/results/asap7/nutmeg_fre/rel HANDOFF=build/handoff_run11 FLOW_THREADS=2
   make handoff-check HANDOFF_RESULTS=build/flow/results/asap7/nutmeg_fre/rel HANDOFF=build/handoff_run11 \
       HANDOFF_WORK=build/handoff_work HANDOFF_SIGNOFF=build/sig11/report.json FLOW_THREADS=2
   make handoff-check-bad (the same settings)

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - nutmeg_fre.gds
     - the routed layout as streamed by the flow
   * - LEF abstract
     - nutmeg_fre.lef
     - 192.866 x 129.6 um, 186 signal pins on M4 (103 west, 83 east),
       ``VDD`` and ``VSS`` as nine M9 straps each, obstructions on M1 to M9
       and the threshold-voltage layers
   * - netlist
     - nutmeg_fre.v
     - the final netlist, 5,452 scan flops included, without fill, tap or
       supply ports
   * - timing models
     - nutmeg_fre_slow.lib, nutmeg_fre_fast.lib
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), from the ``abstract`` mode,
       one session per corner
   * - SPEF
     - nutmeg_fre_slow.spef, nutmeg_fre_fast.spef
     - the final report's extraction, the same file under both names
   * - SDC
     - nutmeg_fre_func.sdc, nutmeg_fre_shift.sdc
     - the block's constraints of each mode, resolved, 586 commands each
   * - insertion delay
     - nutmeg_fre_func_arrival.tsv, nutmeg_fre_shift_arrival.tsv
     - the register that the port budgets count from, and its early and
       late clock arrival at each corner
   * - pin orders
     - pins_west.txt, pins_east.txt
     - the flow's two pin-order files

Supply pins and obstructions
----------------------------

``write_abstract_lef`` gave the supply pins on M9 without any change. They
are the block terminals that the grid script makes from its M9 straps
(``-pins M9``), and the abstract writes block terminals only, so the M8
straps stay inside the obstructions. The read-back holds them to the
database's straps and to the sign-off's top supply layer.

The abstract had another fault. With ``-bloat_occupied_layers`` it covers
every layer that holds a shape with one rectangle over the block, and that
rectangle lay over the block's own M4 pins and M9 straps. A pin under an
obstruction of its own layer leaves the integrator's router no access point
(OpenROAD's pin access stops on it with DRT-0073), so handoff.tcl now cuts
each pin shape, widened by its layer's pitch (48 nm on M4, 80 nm on M9), out
of the cover on its layer. Pin access itself was not run on the abstract.

.. list-table::
   :header-rows: 1

   * - layer
     - before
     - after
   * - M4
     - 1 rectangle over all 186 signal pins
     - 365 rectangles, 99.6% of the die, no pin covered
   * - M9
     - 1 rectangle over all 18 straps
     - 21 rectangles, 83.7% of the die, no strap covered
   * - other layers
     - 1 rectangle each, 99.6% of the die
     - unchanged

The timing models had a smaller fault. ``write_timing_model``
lists ``VDD`` and ``VSS`` as signal inputs, which a top-level netlist leaves
floating. handoff.tcl turns them into ``pg_pin`` groups with a
``voltage_map`` at the library's nominal voltage.

Extraction corners
------------------

ASAP7 in this flow has one set of extraction rules (``RCX_RULES``, a single
density model in the platform's rule file) and one table of layer RC for
estimates. There is no slow or fast RC corner to extract, so
nutmeg_fre_slow.spef and nutmeg_fre_fast.spef are the same extraction of the
routed block, byte for byte, and the two corners differ in their cell
libraries only. The sign-off extracts once for SS, TT and FF in the same
way.

Constraints
-----------

The block's constraints count the port budgets from the clock arrival at the
register nearest the mean, which the sign-off's own SDC helper finds. An
integrator has no such helper, so handoff.tcl sources the constraints of
each mode on the routed database with both corners loaded and writes them
with ``write_sdc``. The result holds numbers, clocks, ports and the reference
register's clock pin only. The sign-off, which loads the typical corner as
well, chose ``u_trigger.residual1[7]`` for ``clk``, and its worst output
slacks differ from the hand-off's by 0.6 ps at most.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - reference register
     - SS early, late (ps)
     - FF early, late (ps)
   * - func
     - clk
     - u_trigger.residual1[10]
     - 296.8, 351.0
     - 183.3, 214.1
   * - func
     - ring_clk
     - u_ring.delay_data[99]
     - 284.7, 337.4
     - 166.7, 195.9
   * - shift
     - clk
     - u_tick.enable5
     - 313.2, 359.5
     - 197.2, 225.7
   * - shift
     - ring_clk
     - u_ring.u_acknowledge_sync.first_stage
     - 282.4, 324.7
     - 160.2, 184.1

OpenSTA takes the reference register's late arrival for setup and its early
arrival for hold, for inputs and outputs alike. A top level that times the
models counts each input budget from the late or early arrival and each
output budget back from it.

Read-back
---------

``make handoff-check`` reads the LEF with OpenROAD's reader, the GDS with
KLayout, and the models, netlist, SPEF and SDC in fresh sta sessions that
read the platform's libraries and no other file of the flow or the
sign-off. It ends with two checks failed.

.. code-block:: text

   PASS lef/size: SIZE 192.866 x 129.6 um, as the database's die
   PASS lef/pins: 186 signal pins with the database's directions, layers (M4) and shapes
   PASS lef/order: west 103 and east 83 pins in the order of pins_west.txt and pins_east.txt from north to south, none north or south
   PASS lef/supply: VDD, VSS on M9 alone, the database's straps (VDD 9, VSS 9)
   PASS lef/access: no obstruction covers any of the 188 pins on its layer
   PASS gds/outline: shapes span the die, 192.866 x 129.6 um
   PASS liberty/slow/ports: 188 ports with the database's directions, VDD, VSS as supply pins
   PASS liberty/slow/arcs: setup and hold on inputs, clock to output on outputs: 81 inputs on clk, 19 inputs on ring_clk, 65 outputs on clk, 18 outputs on ring_clk
   PASS sdc/func/read: nutmeg_fre_func.sdc loads in sta on the netlist and SPEF without warnings
   PASS sdc/func/constraints: read back and written again, 586 commands (368 port delays) as the block's own constraints write them
   PASS sdc/func/timing: 732 port slacks at slow and fast within 0.01 ps of the block's own constraints
   PASS sdc/shift/timing: 392 port slacks at slow and fast within 0.01 ps of the block's own constraints
   PASS timing/slow/budgets: 183 ports meet the specification's budgets from the model, worst setup 73.5 ps (rst_n), worst hold 70.3 ps (tick_seq[9]); without arcs in the model: scan_en
   FAIL timing/slow/model: the model overstates 329 of 366 port slacks by more than 1 ps, worst ring_in_data[8] hold 179.6 ps against 74.9 ps flat; ...
   PASS timing/slow/signoff: the flat views give the sign-off's worst output slacks within 1 ps: trig_valid setup 296.1 ps at sign-off, 296.0 flat, 312.2 from the model; scan_out[6] hold 76.9 ps at sign-off, 77.0 flat, 132.8 from the model
   PASS timing/fast/budgets: 183 ports meet the specification's budgets from the model, worst setup 314.5 ps (rst_n), worst hold 28.7 ps (tick_seq[9]); without arcs in the model: scan_en
   FAIL timing/fast/model: the model overstates 347 of 366 port slacks by more than 1 ps, worst ring_in_data[8] hold 67.2 ps against 28.0 ps flat; ...
   PASS timing/fast/signoff: the flat views give the sign-off's worst output slacks within 1 ps: trig_valid setup 408.8 ps at sign-off, 408.2 flat, 418.8 from the model; scan_out[6] hold 41.0 ps at sign-off, 40.5 flat, 72.7 from the model

The SDC is read back on the hand-off netlist and SPEF and written again, and
compared with the block's own constraints sourced on the database: every
command and every port slack agree. The ports are then timed from each model
in a small top level that instantiates it, with the sign-off configuration's
budgets (``tick_*`` 330 ps, ``trig_*`` 376 ps, ring ports 5 ns, the other
ports 35% and 40% of their clock), a BUFx2_ASAP7_75t_R driver, a 10 fF load
and the clock uncertainties. The sign-off report gives port slack for outputs
only (its worst output setup and hold at SS and FF), so the inputs were
compared with the flat timing of the hand-off netlist, SPEF and SDC, which
matches the sign-off's output figures within 0.6 ps.

Timing from the models
----------------------

Timed from the models, every port meets its budget at both corners, but the
models overstate the port slack. The worst slack of each port group:

.. list-table::
   :header-rows: 1

   * - ports
     - SS setup, flat / model (ps)
     - SS hold, flat / model (ps)
     - FF setup, flat / model (ps)
     - FF hold, flat / model (ps)
   * - ``tick_*``
     - 243.0 / 264.4
     - 37.8 / 70.3
     - 423.2 / 435.9
     - 11.1 / 28.7
   * - ``rst_n``
     - 46.4 / 73.5
     - 61.3 / 95.1
     - 298.4 / 314.5
     - 14.2 / 32.7
   * - ``trig_*``
     - 296.0 / 312.2
     - 84.3 / 139.0
     - 408.2 / 418.8
     - 40.7 / 71.6
   * - ``scan_in``
     - 248.8 / 271.0
     - 64.7 / 99.8
     - 424.3 / 437.2
     - 14.3 / 32.4
   * - ``scan_out``
     - 355.2 / 368.8
     - 77.0 / 101.7
     - 423.9 / 433.9
     - 40.5 / 70.3
   * - ``ring_in_*``, ``ring_rst_n``
     - 4671.2 / 4624.1
     - 47.8 / 148.8
     - 4799.5 / 4786.4
     - 16.8 / 55.4
   * - ``ring_out_*``
     - 4747.6 / 4828.7
     - 112.5 / 100.3
     - 4858.2 / 4888.4
     - 56.5 / 65.7

The ``scan_in`` and ``scan_out`` rows include chain 7 on ``ring_clk``. Port
by port, on the ``clk`` ports the models state setup up to 27.2 ps higher at
SS (``rst_n``) and 16.1 ps at FF, and hold up to 64.7 ps higher at SS
(``trig_symbol[1]``) and 35.8 ps at FF. On the ``ring_clk`` ports the
figures are 81.3 ps (setup, ``ring_out_data[9]``) and 104.7 ps (hold,
``ring_in_data[8]``) at SS, 30.2 and 39.2 ps at FF.

Two causes are known. OpenSTA's ``write_timing_model`` sets the session's
OCV derates aside while it builds a model (a model written with the derates
and one written without them were identical), and it writes one
clock-to-output table per arc, from the late path, which a top level uses
for hold as well. How much of each difference they explain was not traced.

The models are therefore no sign-off view of the ports. Timed from the
hand-off netlist, SPEF and SDC, the ports give the block's own figures to
0.01 ps, and that is the view to close the interface on. A top level that
times the models needs propagated clocks: with ideal ones sta takes the
model's clock tree delay off every arc, and ``trig_valid`` then leaves the
block 162 ps after the clock instead of 576 ps.

Bad views
---------

``make handoff-check-bad`` links the good views into a folder per case,
breaks one view and runs the check that reads it. Every case was refused.

.. list-table::
   :header-rows: 1

   * - case
     - failure reported
   * - two west pins swapped in the LEF
     - ``lef/order: ... pin 4 from the north is tick_symbol[1], not tick_symbol[0]``, and ``lef/pins``
   * - LEF SIZE 190.0 wide
     - ``lef/size: SIZE 190.0 x 129.6 um, the database's die is 192.866 x 129.6 um``
   * - ``VDD`` on M8 in the LEF
     - ``lef/supply: VDD is on M8, not on M9 alone``
   * - the M4 cover of the raw abstract
     - ``lef/access: 186 pins lie under an obstruction of their own layer``
   * - a GDS 100 um wide
     - ``gds/outline: shapes span (0.0, 0.0, 100.0, 129.6), the die is (0, 0, 192.866, 129.6) um``
   * - ``trig_source`` removed from the SS model
     - ``liberty/slow/ports: missing trig_source``
   * - ``tick_valid``'s setup arc removed
     - ``liberty/slow/arcs: tick_valid has no setup arc to clk``
   * - ``trig_valid`` 500 ps later in the SS model
     - ``timing/slow/budgets: trig_valid setup -187.8 ps``
   * - ``trig_valid`` 300 ps earlier in the SS model
     - ``timing/slow/model: ... worst trig_valid setup 612.2 ps against 296.0 ps flat``
   * - ``trig_valid`` output budget 300 ps in the func SDC
     - ``sdc/func/constraints``, ``sdc/func/timing: trig_valid setup at slow differs by 76.00 ps``, ``timing/slow/signoff``
   * - a delay on an unknown port in the func SDC
     - ``sdc/func/read: ... port 'tick_spare' not found``

Failed or not checked
---------------------

* ``timing/slow/model`` and ``timing/fast/model`` fail, as above. No model
  that a top level can time safely at the ports is handed off.
* The layout is run 11's, which is not signed off: it fails the routing and
  DRC checks on the patch wires that extraction dropped (Run 11: released
  layout, Sign-off).
* The four SRAM masters have no layout in the platform, so their cells in the
  GDS are empty, as they are in the flow's GDS.
* The models are of the ``func`` mode only. ``scan_en`` has no arc in them,
  since the mode holds it at 0, and shift timing is in the shift SDC with the
  netlist and SPEF.
* The models' cell area is the cells' area, 12,764.8 um2, not the die's
  24,995.4 um2.
* 473 drivers have no parasitics in the SPEF: 457 clock-tree dummy loads and
  16 clock buffers whose outputs drive nothing.
* Not run on the views: pin access or routing at a top level (detailed
  routing is not run on this machine), LVS of the GDS against the netlist
  (the sign-off's LVS passed on the same database), the scan chains of the
  hand-off netlist (the project's own scan check passed on run 11's netlist)
  and any GDS content beyond its top cell, cell count and outline.
