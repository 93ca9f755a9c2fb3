# the database of REPORT_DB under REPORT_SDC, both corners loaded
source $::env(FLOW_VARS)
define_corners {*}$env(CORNERS)
foreach corner $env(CORNERS) {
    foreach library $env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $env(REPORT_DB)

# after the tree, clocks propagate and port budgets count from the mean arrival
set ::clock_tree_built [expr {[info exists env(REPORT_TREE)] ? $env(REPORT_TREE) : 1}]
read_sdc $env(REPORT_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
