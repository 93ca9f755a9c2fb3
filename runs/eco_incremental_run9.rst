Incremental ECO route, trial on run 9
=====================================

The ECO round had routed the whole block again on every pass (1 hour 32
minutes in run 11), because run 9's partial reroutes read about 725,000
violations at 30% of the router's first pass. Those attempts had extracted
parasitics in the same session before routing, and extraction drops the
router's patch wires, so every kept wire came to the router without them.
The round now extracts in a session of its own (flow/eco_extract.tcl), and
ECO_ROUTE=changed destroys only the wires of the nets that the round
changed.

The trial ran the round of commit fb35c63's scripts on run 9's routed
database at 8 threads (variant inc, `ECO_ROUTE=changed`):

.. code-block:: text

   [INFO FLW-0980] after repair, estimated where changed: setup 16.2 ps, hold 12.0 ps, worst slew slack 16.3 ps
   [INFO FLW-0981] 512 nets changed; wires of 293 routed signal nets destroyed for rerouting
   [INFO DRT-0199]   Number of violations = 1584.
   [INFO DRT-0267] cpu time = 03:39:15, elapsed time = 00:28:57, memory = 19886.86 (MB), peak = 22039.61 (MB)
   [INFO DRT-0199]   Number of violations = 582.
   [INFO DRT-0267] cpu time = 04:08:01, elapsed time = 00:34:31, memory = 20270.72 (MB), peak = 22404.60 (MB)
   [ERROR DRT-1231] Pin u_residual.pipe\[10\].item\[54\]$_DFFE_PP_/SI does not have access point

With the patches kept, the first pass read 0 violations at 20% and 549 at
30%, against 724,758 at 30% before, so the lost patches were the cause of
the earlier explosion. But the first pass still worked over the whole die
and took 29 minutes, as long as a first pass of the whole block, and the
second 35 minutes. The third pass stopped on DRT-1231 at a scan input of a
register that the round had not touched. The trial was not repeated with
that net's wires destroyed as well, so its slack was never extracted.

Decision
--------

The incremental route saves little time on this block, since each pass
covers the whole die, and it can stop on pins of untouched nets. The round
keeps the route of the whole block from the guides as its default (commit
after fb35c63). ECO_ROUTE=changed stays as an option, and falls back to the
whole block when the router stops or leaves violations.
