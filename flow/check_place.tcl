source $::env(FLOW_DIR)/checks.tcl

# placement's buffers and resized cells join the supplies here
global_connect

check_timing_constraints
check_supplies
