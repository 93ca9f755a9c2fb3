# Clock arrival and slew at the sinks of a database with its tree built:
# REPORT_DB, REPORT_SDC, REPORT_OUT and FLOW_VARS in, REPORT_PARASITICS
# (placement or global_routing) optional. Late arrivals are the slow corner's,
# early ones the fast corner's.
source [file join [file dirname [info script]] report_load.tcl]
set parasitics placement
if {[info exists env(REPORT_PARASITICS)] && $env(REPORT_PARASITICS) ne ""} {
    set parasitics $env(REPORT_PARASITICS)
}
if {$parasitics eq "global_routing"} {
    global_route -allow_congestion
}
estimate_parasitics -$parasitics
set out [open $env(REPORT_OUT) w]

proc summary {label pins} {
    if {[llength $pins] == 0} {
        return [format "%-22s %6d" $label 0]
    }
    set late {}
    set early {}
    set slews {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
        lappend slews [get_property $pin slew_max_rise]
    }
    set late [lsort -real $late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    return [format "%-22s %6d  late %6.1f %6.1f %6.1f  early %6.1f %6.1f  slew %5.1f" $label [llength $pins] \
        [lindex $late 0] $mean [lindex $late end] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [tcl::mathfunc::max {*}$slews]]
}

# sinks by kind
puts $out [format "%-22s %6s  %-26s  %-20s  %s" sinks count "late min mean max (ps)" "early min max" "worst slew"]
foreach clock {clk ring_clk} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    puts $out [summary "$clock flops" $flops]
    puts $out [summary "$clock macros" $macros]
    foreach pin $macros {
        puts $out [summary "  [get_full_name [get_cells -of_objects $pin]]" [list $pin]]
    }
}

# port registers, offset from the mean as the port budgets measure it
foreach clock {clk ring_clk} {
    set inputs [get_ports [expr {$clock eq "clk" ? {tick_* rst_n} : {ring_in_* ring_rst_n}}]]
    set outputs [get_ports [expr {$clock eq "clk" ? {trig_*} : {ring_out_*}}]]
    set names {}
    foreach path [find_timing_paths -from $inputs -group_path_count 10000 -endpoint_path_count 1] {
        lappend names [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -to $outputs -group_path_count 10000 -endpoint_path_count 1] {
        lappend names [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
    set names [lsort -unique $names]
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set offsets {}
    set port_pins {}
    dict for {pin corners} $latencies {
        if {[get_full_name [get_cells -of_objects $pin]] ni $names} {
            continue
        }
        lappend port_pins $pin
        dict for {corner time} $corners {
            if {![info exists mean($clock,$corner)]} {
                set mean($clock,$corner) [mean_clock_arrival $clock $corner]
            }
            lappend offsets [expr {[sta::time_sta_ui $time] - $mean($clock,$corner)}]
        }
    }
    puts $out [summary "$clock port registers" $port_pins]
    set offsets [lsort -real $offsets]
    puts $out [format "%s port registers: %d, offset from the mean latency %.1f to %.1f ps over both corners" \
        $clock [llength $port_pins] [lindex $offsets 0] [lindex $offsets end]]
}

# clock gates
set icg_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
    lappend icg_pins $pin
}
puts $out [summary "clock gates" $icg_pins]

report_clock_skew -setup
close $out
