Drop at full load, run 11
=========================

Sign-off's power and drop checks had taken the whole workload run as their
window, reset, table loading over the ring and the drain included, and read
13.7 mW and a 1.03% drop on run 11. The sign-off configuration now sets the
power window to the workload run's sustained window, from the bench's
``workload_start_ns`` to its ``workload_end_ns`` figure (91,024.8 to
94,036.0 ns). `signoff run --only power,ir` on run 11's released database
(build/sig11_power, commit e44156b with that window):

.. code-block:: text

   PASS  power   56.95 mW on the run test=workload, mode func, corner TT
         note: activity is counted from 91024.8 to 94036 ns of the run's 96183.4
   drop/VDD  1.8496 % (at most 3), 12.9 mV at clkbuf_4_9__f_u_tick.clk6 (66.42, 109.35)
   drop/VSS  1.714 % (at most 3), 12 mV at clkupper_0_clknet_0_slice__0___u_slice_clk_product (149.634, 36.18)

Of the 56.95 mW, 36.6 mW is standard-cell power and 20.3 mW the macros'
placeholder figures, so the drop is an estimate. The limit of 3% per rail
is shared with the chip's grid, and the specification gives the block at
most 1%, so run 11's grid missed its share.

Cause
-----

The drop map had two parts. About 6 mV stood everywhere, from the M7 to M9
straps at a 21.6 um pitch: each M7 strap gathered a 21.6 um band of rows
over 10.8 um runs. On top of that, the worst points sat where clock
buffers stand at a row's end beside a macro. On u_weight_hi's west side
the rows end at x = 67.12 um, the nearest M5 stripe (x = 67.28 um) misses
the rails, and the next one is 5 um back along the 18 nm M1 and M2 rails.

Fix
---

The grid's M7, M8 and M9 straps now stand at a 10.8 um pitch and the M5
stripes at 2.7 um (flow/pdn.tcl, commit fb35c63). To judge this before a
rebuild, run 11's database had its grid removed and built again with
pdngen, and the drop analysis that sign-off had generated for run 11
(its scripts in build/sig11_power/ir, the same instance powers and the
new M9 pins as sources) was run on it:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - VDD average
   * - run 11 (M5 5.4 um, M7 to M9 21.6 um), sign-off
     - 1.85%
     - 1.71%
     - 5.6 mV
   * - M7 to M9 at 10.8 um
     - 1.20%
     - 0.98%
     - 1.5 mV
   * - and M5 at 2.7 um
     - 0.58%
     - 0.46%
     - 1.0 mV

M5 carried 11% of its signal capacity after global routing in run 9 and M7
1.2%, so the denser stripes cost little routing. The re-gridded databases
have signal wires under the new straps and were not checked for DRC; the
rebuild with the new grid gives the figures that count, in its own record.
