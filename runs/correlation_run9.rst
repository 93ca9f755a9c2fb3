Global-route estimates against extraction, run 9
================================================

Run 9's flow read -3.6 ps of setup after its global-route repair, and
sign-off read -10.1 ps on the same routed block. flow/correlate.tcl times
every setup endpoint under 200 ps of slack at the slow corner on two views
of run 9's base variant: a fresh global route of the repaired database
(5_1_grt.odb) with the platform's layer RC, as the flow's repair saw it, and
the final report's extraction of the routed block (6_final.spef, the rules
sign-off's parasitics match). flow/correlate.py compares the two per
endpoint. Both SDCs (the flow's and func) gave the same slacks on the
estimates, so the constraints play no part.

.. code-block:: text

   [INFO FLW-0990] global-route estimates, func.sdc: worst setup slack -20.3 ps, 2121 endpoints under 200 ps
   [INFO FLW-0990] extracted, func.sdc: worst setup slack -10.1 ps, 2000 endpoints under 200 ps
   correlate: all common endpoints (1990): extracted minus estimated slack mean +15.7 ps, median +16.8 ps, 10th percentile -11.6 ps, worst -49.4 ps
   correlate: 200 worst extracted (200): extracted minus estimated slack mean -2.8 ps, median -4.1 ps, 10th percentile -25.8 ps, worst -31.8 ps

On most endpoints the estimates are pessimistic by about 16 ps, but on the
200 endpoints that are worst once extracted they are optimistic by 2.8 ps
on average, and by up to 31.8 ps on single endpoints. A fresh global route
of the repaired database also reads 16.7 ps worse than the flow's own
incremental route did (-20.3 against -3.6 ps), so the estimate of a given
path moves with the route that the router happens to take.

The flow's repairs now keep a 10 ps setup margin (SETUP_SLACK_MARGIN in
flow/config.mk, commit fb35c63) in place of 0, which covers the mean shift
of the critical endpoints and run 9's 6.5 ps gap between the flow and
sign-off. The tails, up to 32 ps on single endpoints, are left to the ECO
round, which repairs against the extraction itself. The rebuild of that
commit is the first run with the margin; its figures are in its own record.

Not done: the shift was not split into data and clock parts, and the layer
RC values were not fitted to the extraction, since the per-endpoint spread
is larger than the mean shift that a fit could remove.
