# Slew first, then setup and hold. Margins cover the estimates on the nets
# that repair changes, which are not extracted until the next pass. Run 8's
# fast-corner hold read 9 ps better here than at sign-off.
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 18 -setup_margin 5 -verbose
