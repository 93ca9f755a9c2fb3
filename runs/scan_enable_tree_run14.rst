Scan-enable tree, trials on run 14's placement
==============================================

Release 1.1 left the buffering of ``scan_en`` to the resizer: timing-driven
global placement kept 172 buffers on it, and routed, the worst scan-enable
pin read 318 ps of slew at SS (``u_control.staging_q[23]/SE``) against the
library's 320 ps. flow/scan_enable_tree.tcl now takes those buffers out and
builds a planned tree after global placement. It splits the 5,560 pins into
groups of at most a given count within a given span (width plus height),
halving a group across its longer side, and puts a BUFx6f at each group's
centre. The leaf buffers are grouped the same way, at most ten within
80 um, under BUFx12f trunk buffers, and one BUFx16f at the trunk's centre is
fed from the port buffer.

The trials read run 14's placed database (3_place.odb) in one session at
both corners, built the tree, legalised it with detailed_placement and read
the worst slew of every SE pin at placement estimates. Each took under two
minutes at one thread.

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - worst SE slew at SS, placement estimate
   * - resizer's (run 14)
     - 172
     - 223.6 ps (``u_tick.product_sum5[32]``)
   * - leaves of 32 pins within 24 um, top trunk level fed from the port buffer
     - 352
     - 70.2 ps at SE pins, and 797 ps at the top trunk buffers' inputs
   * - leaves of 32 pins within 24 um, with the root buffer
     - 353
     - 70.2 ps
   * - leaves of 48 pins within 40 um, with the root buffer
     - 190
     - 136.0 ps (``u_trigger.tag3[8]``)

The first tree fed its eight top trunk buffers straight from the port
buffer, across the die, and their inputs broke the limit, so the root
buffer was added. The last setting is the flow's: it keeps the buffer count
of the resizer's tree and halves the distance to the limit. Run 14's
resizer tree read 318 ps routed for 224 ps placed. If the tree's slews grow
in that proportion, 136 ps becomes about 195 ps, within 300 ps.

The tree was then built as the flow builds it, in the hook after global
placement, on a copy of run 14's 3_3_place_gp.odb, and the flow's own resize
and detailed placement steps followed (variant sepl, 2 threads, 8 min 32 s).
The resizer found the same 3 slew violations as in run 14, none on the
tree, and the floorplan and scan check passed on the result (5,452 of
5,452 scan flops chained).

.. code-block:: text

   [INFO FLW-0923] scan_en: 5560 pins, 172 buffers taken out
   [INFO FLW-0924] scan_en: 158 leaf buffers, at most 44 pins each
   [INFO FLW-0925] scan_en: 17 trunk buffers at level 0
   [INFO FLW-0925] scan_en: 8 trunk buffers at level 1
   [INFO RSZ-0034] Found 3 slew violations.

Read as in the trials above, the worst scan-enable slew at SS was 137.0 ps,
at ``u_residual.factor_sum[14]/SE``, and no pin of the block broke a slew
or capacitance limit.

A whole ``make flow-place FLOW_VARIANT=sepl`` at 2 threads (28 min 35 s,
synthesis to placement of this checkout) then ran the hook in place. It took
out 170 buffers and built 159 leaves (at most 44 pins), 21 and 8 trunk
buffers and the root. The worst scan-enable slew at SS read 139.0 ps at
placement estimates (``u_tick.capture_seq[25]/SE``), no pin broke a slew or
capacitance limit, and the floorplan and scan check passed. That run had
HB4xp67 off the dont-use list, which left the tree alone but is why the
list keeps it (runs/eco_round_trial_run14.rst). Run again with the list as
it stands (variant sepl2, 29 min 47 s), the hook took out 174 buffers and
put in 185, the worst scan-enable slew at SS read 136.0 ps
(``slice[1].u_slice.factor[0].snapshot[14]/SE``), the resize step found no
slew violation, no HB cell was placed, and the floorplan and scan check
passed.

The routed slew of the planned tree, and the hold repair that the clock
tree stage may put in front of scan-enable pins, are not known until a full
run. These trials judged placement estimates only.
