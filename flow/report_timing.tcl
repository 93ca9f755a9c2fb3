# Worst paths of a placed or routed database at both corners: REPORT_DB,
# REPORT_SDC, REPORT_TREE (1 once the clock tree is built) and REPORT_OUT in,
# with FLOW_VARS for the libraries. Endpoints under REPORT_MARGIN ps of slack
# (default 0) are summed by start and end register, with bit indices
# dropped, so that each RTL stage shows once.
source [file join [file dirname [info script]] report_load.tcl]
estimate_parasitics -placement
set out [open $env(REPORT_OUT) w]

proc stage_name {pin} {
    set name [get_full_name [get_cells -of_objects [get_pins $pin]]]
    regsub -all {\\?\[[0-9]+\\?\]} $name {[]} name
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    return $name
}

foreach corner $env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts $out [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

set margin [expr {[info exists env(REPORT_MARGIN)] ? $env(REPORT_MARGIN) : 0}]
set failing [dict create]
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set key [list [expr {[$start_pin is_top_level_port] ? $start : [stage_name $start]}] \
        [expr {[$end_pin is_top_level_port] ? $end : [stage_name $end]}]]
    set slack [get_property $path slack]
    if {![dict exists $failing $key] || $slack < [lindex [dict get $failing $key] 0]} {
        dict set failing $key [list $slack [expr {[dict exists $failing $key] ? [lindex [dict get $failing $key] 1] + 1 : 1}]]
    } else {
        dict set failing $key [list [lindex [dict get $failing $key] 0] [expr {[lindex [dict get $failing $key] 1] + 1}]]
    }
}
puts $out "\nendpoints under $margin ps at slow, by start and end register"
puts $out [format "%9s %6s  %s" "worst ps" count "start -> end"]
set rows {}
dict for {key value} $failing {
    lappend rows [list {*}$value {*}$key]
}
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack count start end
    puts $out [format "%9.1f %6d  %s -> %s" $slack $count $start $end]
}

puts $out "\nworst paths at slow"
close $out
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $env(REPORT_OUT)
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1 >> $env(REPORT_OUT)
