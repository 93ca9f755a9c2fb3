# Setup slack of every endpoint of a routed database at the slow corner, on
# one of two parasitic views: the global route's estimates with the
# platform's layer RC, as the flow's last repair saw them (CORR_GRT, a fresh
# global route of the repaired database, since guides read back give no
# estimates), or
# the SPEF of the final report's extraction (CORR_SPEF). CORR_SDC picks the
# constraints; CORR_OUT gets one line per endpoint.
source $::env(FLOW_VARS)
define_corners slow
foreach library $env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $env(CORR_DB)
set ::clock_tree_built 1
read_sdc $env(CORR_SDC)
set_propagated_clock [all_clocks]

if {[info exists env(CORR_GRT)]} {
    source $env(PLATFORM_DIR)/setRC.tcl
    source $env(FASTROUTE_TCL)
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    set view "global-route estimates"
} else {
    read_spef $env(CORR_SPEF)
    set view "extracted"
}

set out [open $env(CORR_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200] {
    puts $out [format "%s %.2f" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    incr count
}
close $out
utl::info FLW 990 [format "%s, %s: worst setup slack %.1f ps, %d endpoints under 200 ps" $view \
    [file tail $env(CORR_SDC)] [sta::time_sta_ui [sta::worst_slack_cmd max]] $count]
