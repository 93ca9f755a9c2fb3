# The routed database with the project's constraints read once.
#
# ORFS's load_design reads the constraints that the last stage wrote, and
# the ECO stages then read the project's constraints again for the mean
# clock arrival of the block as it stands. Where that second read picks
# another register as the reference pin of the port delays, OpenSTA deletes
# the first input delays but keeps them in its index by reference pin, and
# the next arrival search reads freed memory: run 12's threshold-voltage
# stage stopped on ORD-2018 and run 13's ECO round on signal 11, both in
# ArrivalVisitor::enqueueRefPinInputDelays, where run 12's round had passed
# the same steps. (Sign-off's own script, which the project's constraints
# source, turns a later replacement into an added delay, but it cannot see
# delays that were set before it was first sourced.) So the database is read
# without constraints, as load_design does it otherwise, and the project's
# are read once the parasitics are in, so that the reference pin is the
# register nearest the mean arrival as extracted.
proc eco_load {odb} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/$odb
    if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
        log_cmd source $::env(PLATFORM_DIR)/derate.tcl
    }
    log_cmd source $::env(PLATFORM_DIR)/setRC.tcl

    # The flow's stages apply the dont-use list themselves, and a session
    # that reads the database directly must do it too. Release 1.1's round
    # did not, so its repair could take any cell of the kit.
    if {![env_var_exists_and_non_empty DONT_USE_CELLS]} {
        utl::error FLW 977 "DONT_USE_CELLS is not set"
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_constraints {} {
    set ::clock_tree_built 1
    log_cmd read_sdc $::env(NUTMEG_SDC)
    set_propagated_clock [all_clocks]
}
