# Paths from the ring bridge's captured frame at the slow corner: every
# endpoint must be a decode flop or a write-data input (CAPTURED_ENDS, a list
# of instance name patterns) or a scan input, and no such path may rank among the
# CAPTURED_WORST worst endpoints of the block; the write-data registers
# (CAPTURED_DATA_ENDS) take paths from the frame's data field alone. REPORT_DB, REPORT_SDC,
# REPORT_TREE, REPORT_OUT and FLOW_VARS as for report_timing.tcl; REPORT_SPEF
# reads extracted parasitics in place of the placement estimate.
source [file join [file dirname [info script]] report_load.tcl]
if {[info exists env(REPORT_SPEF)] && $env(REPORT_SPEF) ne ""} {
    foreach corner $env(CORNERS) {
        read_spef -corner $corner $env(REPORT_SPEF)
    }
} else {
    estimate_parasitics -placement
}
set out [open $env(REPORT_OUT) w]
set failures 0

# the block's worst endpoints
set worst_count $env(CAPTURED_WORST)
set worst [find_timing_paths -scenes slow -path_delay max -group_path_count $worst_count \
    -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst] < $worst_count} {
    puts "report_captured: FAIL only [llength $worst] endpoints timed"
    exit 1
}
set slacks [lsort -real [lmap path $worst {get_property $path slack}]]
set bound [lindex $slacks [expr {$worst_count - 1}]]
puts $out [format "worst endpoint %.1f ps, endpoint %d of the block %.1f ps" \
    [lindex $slacks 0] $worst_count $bound]

# every endpoint of the captured frame
set captured [get_cells u_bridge.captured*]
if {[llength $captured] == 0} {
    puts "report_captured: FAIL no u_bridge.captured register in the design"
    exit 1
}
set paths [find_timing_paths -scenes slow -path_delay max -from $captured -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    puts "report_captured: FAIL no timed path from u_bridge.captured"
    exit 1
}
puts $out [format "%d endpoints from u_bridge.captured\n" [llength $paths]]
puts $out [format "%9s  %-10s %s" "slack ps" verdict endpoint]
foreach path $paths {
    set end_pin [get_property $path endpoint]
    set end [get_full_name $end_pin]
    set slack [get_property $path slack]
    set verdict ok
    if {[$end_pin is_top_level_port]} {
        set verdict "not decode"
    } elseif {[string match */SI $end]} {
        # the scan chain's next link, timed here because scan_en is left free
        set verdict scan
    } else {
        set cell [get_full_name [get_cells -of_objects $end_pin]]
        set verdict "not decode"
        foreach pattern $env(CAPTURED_ENDS) {
            if {[string match $pattern $cell]} {
                set verdict ok
                break
            }
        }
    }
    if {$verdict ne "not decode" && $slack <= $bound} {
        set verdict "in worst"
    }
    if {$verdict ne "ok" && $verdict ne "scan"} {
        incr failures
    }
    puts $out [format "%9.1f  %-10s %s" $slack $verdict $end]
}

# write data from the frame's data field alone
# A name pattern takes a write-data register's every input as write data, so
# a select or compare of the address or command bits into it would pass the
# list above. Paths into the write-data registers (CAPTURED_DATA_ENDS) may
# start only at the frame's data bits (CAPTURED_DATA_BITS, the highest bit
# index of the field that starts at 0).
set data_top $env(CAPTURED_DATA_BITS)
set other_bits {}
foreach cell $captured {
    if {![regexp {^u_bridge\.captured\[([0-9]+)\]} [get_full_name $cell] -> bit]} {
        puts "report_captured: FAIL [get_full_name $cell] is no bit of u_bridge.captured"
        exit 1
    }
    if {$bit > $data_top} {
        lappend other_bits $cell
    }
}
set data_ends {}
foreach pattern $env(CAPTURED_DATA_ENDS) {
    set matched [get_cells -quiet $pattern]
    if {[llength $matched] == 0} {
        puts "report_captured: FAIL no write-data register matches $pattern"
        exit 1
    }
    lappend data_ends {*}$matched
}
if {[llength $other_bits] == 0} {
    puts "report_captured: FAIL no bit of u_bridge.captured above bit $data_top"
    exit 1
}
set selects [find_timing_paths -scenes slow -path_delay max -from $other_bits -to $data_ends \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
puts $out [format "\n%d write-data registers, %d frame bits above the data field (bit %d): %d endpoints reached from them, scan inputs included" \
    [llength $data_ends] [llength $other_bits] $data_top [llength $selects]]
foreach path $selects {
    if {[string match */SI [get_full_name [get_property $path endpoint]]]} {
        # the scan chain's next link
        continue
    }
    puts $out [format "%9.1f  %-10s %s from %s" [get_property $path slack] select \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    incr failures
}
close $out

if {$failures > 0} {
    puts "report_captured: FAIL $failures endpoints from u_bridge.captured are not decode flops or write data, rank among the $worst_count worst, or take write data from outside the data field (see $env(REPORT_OUT))"
    exit 1
}
puts "report_captured: PASS [llength $paths] endpoints from u_bridge.captured, all decode flops or write data, none among the $worst_count worst; write data from the data field alone"
