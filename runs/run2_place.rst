Run 2: six lanes through placement
==================================

The full-size design at ``LANES`` = 6 was synthesized, given the designed
floorplan (seven macros placed by query, pins from the two pin-order files,
keep-outs and the centre's density screen, the M1 to M9 grid), swapped to
scan flops, placed with timing-driven global placement at both corners and
stitched into eight chains by location.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 193.0 x 130.0 um
   * - core
     - 188.9 x 125.8 um, 1.50:1
   * - utilization (cells, taps and macros over the core)
     - 52.6% at floorplan, 52.2% after placement
   * - placed cells (no taps, no macros)
     - 53,704
   * - flops, all scan
     - 5,446 in 8 chains (7 of 736 or 737 on ``clk``, 288 on ``ring_clk``)
   * - clock gates
     - 107
   * - SLVT cells
     - 7,054 (13.1%)
   * - setup at SS
     - WNS 0, worst slack +31.4 ps, TNS 0
   * - setup at FF
     - worst slack +296 ps
   * - hold before repair
     - -0.3 ps at SS, -6.3 ps at FF (TNS -16.6 ps)

The floorplan check (``make check-floorplan``) passed at floorplan and at
placement, and ``signoff run --early`` on run 1's placed database passed
its lock, placement, constrained, exceptions and sdc checks.

The worst setup path runs inside the trigger unit, from the re-registered
residual into the z-score carry-save stage. The residual bit fans out to ten
Booth selectors through an inverter and a buffer:

.. code-block:: text

   Path Group: clk
   Path Type: max
   Corner: slow
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ u_trigger.residual1[6]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
        3   32.1  269.6  177.2  177.2 ^ u_trigger.residual1[6]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
       10    8.6  154.9  137.8  314.9 v _073060_/Y (INVx1_ASAP7_75t_R)
       12   12.5   64.3   75.3  390.2 v place5789/Y (BUFx2_ASAP7_75t_L)
        1    0.6   14.9   41.9  432.1 v _073788_/Y (AND3x1_ASAP7_75t_R)
        1    0.5   18.2   45.1  477.2 v _073790_/Y (OR3x1_ASAP7_75t_R)
        2    2.0   32.4   51.7  528.9 v _073794_/Y (AO22x1_ASAP7_75t_R)
        1    1.1   17.4   57.6  586.5 ^ _073826_/Y (XOR2x2_ASAP7_75t_R)
        2    2.1   16.9   36.2  622.8 v _073827_/Y (XNOR2x2_ASAP7_75t_SL)
        3    3.3   28.9   53.9  676.7 v _073828_/Y (MAJx2_ASAP7_75t_R)
        1    1.0   16.6   50.5  727.2 ^ _073838_/Y (XNOR2x2_ASAP7_75t_R)
        2    2.0   16.7   35.9  763.1 v _073839_/Y (XNOR2x2_ASAP7_75t_SL)
        1    2.9   26.8   52.4  815.5 v _104263_/Y (MAJx2_ASAP7_75t_R)
        1    0.7   16.5   42.5  858.0 v _104265_/Y (OA21x2_ASAP7_75t_R)
                   16.5    0.0  858.0 v u_trigger.score_carry[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                858.0   data arrival time
   
                    0.0  941.0  941.0   clock clk (rise edge)
                           0.0  941.0   clock network delay (ideal)
                         -28.0  913.0   clock uncertainty
                           0.0  913.0   clock reconvergence pessimism
                                913.0 ^ u_trigger.score_carry[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         -23.6  889.4   library setup time
                                889.4   data required time
   -------------------------------------------------------------------------
                                889.4   data required time
                               -858.0   data arrival time
   -------------------------------------------------------------------------
                                 31.4   slack (MET)
   
   
   Startpoint: u_trigger.residual1[6]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_trigger.score_carry[20]$_DFFE_PP_

.. image:: images/run2_place.png
   :width: 600

Nothing was routed in this run, so overflow, DRC and post-route timing are
not known yet.
