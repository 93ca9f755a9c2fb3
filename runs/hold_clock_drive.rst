Hold at FF under other clock drivers
====================================

Hold at FF passes with 4.9 ps in release 1.1 (run 14's layout). A chip's
clock tree drives the block's clock ports with another cell and slew than
the block's constraints do (BUFx2_ASAP7_75t_R from an ideal edge), which
could move the block's internal hold. scripts/hold_clock_drive.tcl reads
release 1.1's hand-off views (build/handoff of handoff_release11.rst:
netlist, FF SPEF, func SDC) in sta at FF and reports the worst hold slack
and each clock's arrival at the first pin of its net, first under the
constraints, then with each driver and input slew below:

.. code-block:: text

   FLOW_VARS=<ORFS vars.tcl> HANDOFF=<release 1.1 views> sta -no_init -exit -threads 4 scripts/hold_clock_drive.tcl

.. code-block:: text

   hold_clock_drive: BUFx2_ASAP7_75t_R, 0 ps (the constraints): worst hold 4.86 ps at 
   u_trigger.trig_zscore_q[8]$_SDFF_PP0_/D, clk 4.28:5.15 ps at wire7571/A, ring_clk 24.38:28.46 ps at 
   delaybuf_3_ring_clk/A
   hold_clock_drive: BUFx2_ASAP7_75t_R, 10 ps: worst hold 4.86 ps at 
   u_trigger.trig_zscore_q[8]$_SDFF_PP0_/D, clk 4.26:5.13 ps at wire7571/A, ring_clk 24.33:28.47 ps at 
   delaybuf_3_ring_clk/A
   hold_clock_drive: BUFx2_ASAP7_75t_R, 40 ps: worst hold 4.86 ps at 
   u_trigger.trig_zscore_q[8]$_SDFF_PP0_/D, clk 4.38:5.28 ps at wire7571/A, ring_clk 24.60:28.77 ps at 
   delaybuf_3_ring_clk/A
   hold_clock_drive: BUFx12f_ASAP7_75t_R, 10 ps: worst hold 4.86 ps at 
   u_trigger.trig_zscore_q[8]$_SDFF_PP0_/D, clk 1.35:1.64 ps at wire7571/A, ring_clk 6.94:8.13 ps at 
   delaybuf_3_ring_clk/A
   hold_clock_drive: BUFx12f_ASAP7_75t_R, 40 ps: worst hold 4.86 ps at 
   u_trigger.trig_zscore_q[8]$_SDFF_PP0_/D, clk 1.39:1.69 ps at wire7571/A, ring_clk 7.21:8.43 ps at 
   delaybuf_3_ring_clk/A
   hold_clock_drive: BUFx16f_ASAP7_75t_R, 10 ps: worst hold 4.86 ps at 
   u_trigger.trig_zscore_q[8]$_SDFF_PP0_/D, clk 1.19:1.44 ps at wire7571/A, ring_clk 6.32:7.40 ps at 
   delaybuf_3_ring_clk/A
   hold_clock_drive: BUFx16f_ASAP7_75t_R, 40 ps: worst hold 4.86 ps at 
   u_trigger.trig_zscore_q[8]$_SDFF_PP0_/D, clk 1.21:1.47 ps at wire7571/A, ring_clk 6.56:7.67 ps at 
   delaybuf_3_ring_clk/A

The worst hold stays at 4.86 ps, on ``u_trigger.trig_zscore_q[8]`` from
``u_trigger.score3[28]``, with every driver: the clock's arrival at the
first pin moves by up to 21 ps on ``ring_clk`` and 4 ps on ``clk``, and
the whole tree below it moves alike, so a register-to-register hold check
inside the block does not see the driver. Ports' hold is held to the
specification's budgets by the read-back (handoff_release11.rst, worst
12.2 ps at FF on ``rst_n``). What this does not cover: a chip-level flat
analysis with the chip's own parasitics at the block's edge and another
OCV setting, which the block cannot run; 4.9 ps is the whole margin left
for those.
