# Slew first, then setup and hold, each step legalised and timed again on
# the extraction with the changed nets estimated. The margins cover the
# route of the changed nets, which is extracted only afterwards. Run 8's
# fast-corner hold read 9 ps better here than at sign-off, and a hold margin
# of 18 ps took 1,837 buffers on run 9.
repair_design -slew_margin 5 -cap_margin 5 -verbose
eco_legalise "slew repair"
eco_parasitics "after slew repair"

# Buffer removal stays off: in run 12's round it removed a buffer whose net
# the incremental global router still held, and OpenROAD stopped on signal 11
# in GlobalRouter::removeNet.
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal -verbose
eco_legalise "setup repair"
eco_parasitics "after setup repair"

repair_timing -hold -hold_margin 12 -setup_margin 5 -verbose
eco_legalise "hold repair"
eco_parasitics "after repair"
