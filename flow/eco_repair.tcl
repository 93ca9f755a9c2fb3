# Slew first, then setup and hold. Margins cover the estimates on the nets
# that repair changes and the reroute of the whole block, which is extracted
# only afterwards. Run 8's fast-corner hold read 9 ps better here than at
# sign-off, and a hold margin of 18 ps took 1,837 buffers on run 9.
repair_design -slew_margin 5 -cap_margin 5 -verbose
# Buffer removal stays off: in run 12's round it removed a buffer whose net
# the incremental global router still held, and OpenROAD stopped on signal 11
# in GlobalRouter::removeNet.
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 12 -setup_margin 5 -verbose
