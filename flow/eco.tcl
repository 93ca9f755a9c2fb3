# ECO rounds on the routed database, against parasitics extracted from its
# routing with the rules and via resistances of the final report (its slack
# matched the sign-off's to 0.1 ps on run 8).
#
# One round: port registers to the mean clock arrival (eco_clock.tcl), then
# data slew, setup and hold (eco_repair.tcl), and a detailed route of the
# changed nets (ECO_ROUTE). ECO_TRIAL stops the round before routing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_load.tcl
eco_load $::env(ECO_IN).odb
source $::env(FLOW_DIR)/final_setup.tcl

# The input's parasitics come from a session of its own (eco_extract.tcl),
# so that this one keeps the router's patch wires.
proc eco_extract {db name} {
    set ::env(ECO_EXTRACT) $db
    set ::env(ECO_SPEF) $name
    exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 $::env(FLOW_DIR)/eco_extract.tcl \
        >@ stdout 2>@ stderr
    read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
    read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

set ::nutmeg_ports_no_trim 1
source $::env(FLOW_DIR)/clock_ports.tcl
proc eco_report {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_check_slack]
    utl::info FLW 980 [format "%s: setup %.1f ps, hold %.1f ps, worst slew slack %.1f ps" $label $setup $hold $slew]

    # port registers against the mean at the slow corner
    set names [nutmeg_ports::registers]
    set mean [mean_clock_arrival clk slow]
    set offsets {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {$name in $names} {
            lappend offsets [list $name [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]]
        }
    }
    set offsets [lsort -real -index 1 $offsets]
    lassign [lindex $offsets 0] early_name early
    lassign [lindex $offsets end] late_name late
    utl::info FLW 979 [format "%s: port registers %.1f ps (%s) to %.1f ps (%s) off the mean at the slow corner" \
        $label $early $early_name $late $late_name]
}

eco_extract $::env(ECO_IN) $::env(ECO_IN)
eco_constraints
eco_report "before the ECO"

# every cell's master, place and orientation, and every net's pins, to find
# what the round changed
set block [ord::get_db_block]
proc eco_cell {inst} {
    set box [$inst getBBox]
    return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
proc eco_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [eco_cell $inst]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins [$net getName] [eco_pins $net]
    }
}

# new nets, nets whose pins changed, and every net of a new, resized or
# moved cell
proc eco_changed_nets {} {
    global block cells pins
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [eco_pins $net]} {
            dict set changed $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [eco_cell $inst]} {
            continue
        }
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
    }
    return [dict keys $changed]
}

# The changed nets take placement estimates (clock wires on M5, as at the
# tree) and every other net keeps the input's extraction. read_spef drops
# every parasitic that its file does not hold, so the estimates are written
# out and merged into the extraction a corner at a time. Run 14's round read
# the extraction after estimating, and its repair saw no wire on the nets
# that it had changed.
proc eco_parasitics {label} {
    set results $::env(RESULTS_DIR)
    set changed [eco_changed_nets]
    set listing [open $results/eco_changed_nets.txt w]
    puts $listing [join $changed "\n"]
    close $listing
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $results/eco_estimate.spef
    foreach corner {slow fast} {
        set merge [exec python3 $::env(FLOW_DIR)/spef_nets.py merge $results/$::env(ECO_IN).spef \
            $results/eco_estimate_$corner.spef $results/eco_changed_nets.txt $results/eco_merged_$corner.spef]
        utl::info FLW 976 "$label, $corner: [lindex [split $merge "\n"] 0]"
        read_spef -corner $corner $results/eco_merged_$corner.spef
    }
    eco_report "$label, [llength $changed] nets estimated"
}

# Cells that the round neither added, resized nor moved are locked while the
# new and resized ones are legalised, so that the extraction of the nets
# around them still holds.
proc eco_legalise {label} {
    global block cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [eco_cell $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 984 "$label: [llength $locked] unchanged cells held in place while the rest were legalised"
}

remove_fillers

# The global router takes the base run's guides, so that it holds a route
# for every net while the resizer works. Without them repair_timing stopped
# on GRT-0703 (run 8), and a fresh global route after the edits routed only
# the nets without wires.
source $::env(FASTROUTE_TCL)
read_guides $::env(RESULTS_DIR)/eco_start.guide
global_route -start_incremental

source $::env(FLOW_DIR)/eco_clock.tcl
eco_legalise "clock step"

# The SDC is read again, since the port budgets count from the registers'
# mean clock arrival.
eco_parasitics "after the clock step"
read_sdc $::env(NUTMEG_SDC)
set_propagated_clock [all_clocks]
eco_report "after the clock step, constraints read again"
set worst 0.0
foreach pin [sta::all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
utl::info FLW 986 [format "after the clock step: worst register clock pin slew %.1f ps at the slow corner" $worst]
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) eq "clock"} {
    report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 3 -endpoint_path_count 1
    report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 3 -endpoint_path_count 1
    exit
}

source $::env(FLOW_DIR)/eco_repair.tcl
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/eco_repaired.odb

# a trial stops here, before any routing
if {[info exists ::env(ECO_TRIAL)]} {
    exit
}

# routing
# ECO_ROUTE=incremental destroys only the changed nets' wires and routes
# around the kept ones, whose patches survive because the round extracts in
# a session of its own. A net whose pin the router then finds without access
# point (DRT-1231, run 9, on a net that the round had not touched) loses its
# wires too and the route runs again. Where that does not converge, the
# whole block is routed again from the guides. ECO_ROUTE=whole goes there
# at once.
proc eco_destroy_wires {names} {
    set block [ord::get_db_block]
    if {$names eq "all"} {
        set nets [$block getNets]
    } else {
        set nets [lmap name $names {$block findNet $name}]
    }
    set count 0
    foreach net $nets {
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# The router's error carries only its code, so the pin is read from its
# own log of the attempt.
proc eco_route_attempt {args} {
    set log $::env(REPORTS_DIR)/eco_route_attempt.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route {*}$args}]
    utl::teeFileEnd
    if {!$failed} {
        return ""
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
        return "failed"
    }
    return $pin
}

set mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
if {$mode ni {incremental whole}} {
    utl::error FLW 974 "ECO_ROUTE is $mode, neither incremental nor whole"
}
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
set drt_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
set rerouted [eco_changed_nets]
set destroyed [eco_destroy_wires [expr {$mode eq "whole" ? "all" : $rerouted}]]
utl::info FLW 981 "[llength $rerouted] nets changed; wires of $destroyed routed signal nets destroyed ($mode route)"
global_route -end_incremental

# The tree's root nets carry its double-spacing rule (CTS_ARGS -apply_ndr
# root_only), and the base route spaced them so. A detailed router that reads
# the routed database back in a session of its own flags those nets' pin
# connections against the M1 and M2 rails, which the base route's own session
# had passed: on run 24's unchanged base database, 687 Metal Spacing
# violations, every one on a net with the rule, constant over the
# iterations, so that the round's route stopped at 1,257. With the rule taken
# off, the same database routed with no violation in one iteration. So the
# rule comes off before the round's route: the kept wires keep the spacing
# that they were routed with, and a root net that the round reroutes is
# routed at the default spacing.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
utl::info FLW 955 "non-default rule taken off $ndr_nets nets ahead of the detailed route"

set converged 0
set attempts 0
while {$attempts < 5} {
    incr attempts
    file delete -force $drc_report
    set pin [eco_route_attempt {*}$drt_args]
    if {$pin eq ""} {
        set converged [expr {[file exists $drc_report] && [file size $drc_report] == 0}]
        break
    }
    if {$mode eq "whole" || $pin eq "failed"} {
        break
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        break
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [lsearch -exact $rerouted [$net getName]] >= 0} {
        break
    }
    utl::warn FLW 952 "detailed route stopped on $pin (DRT-1231); net [$net getName] is rerouted too"
    lappend rerouted [$net getName]
    eco_destroy_wires [list [$net getName]]
}
if {!$converged && $mode eq "incremental"} {
    utl::warn FLW 987 "incremental route did not converge in $attempts attempts; routing the whole block again"
    if {[file exists $drc_report]} {
        file rename -force $drc_report $::env(REPORTS_DIR)/eco_drc_incremental.rpt
    }
    set mode whole
    utl::info FLW 981 "wires of all [eco_destroy_wires all] routed signal nets destroyed for rerouting"
    file delete -force $drc_report
    set pin [eco_route_attempt {*}$drt_args]
    set converged [expr {$pin eq "" && [file exists $drc_report] && [file size $drc_report] == 0}]
}
if {!$converged} {
    utl::error FLW 975 "the $mode route of the ECO round left violations or stopped, see $drc_report"
}
set listing [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
puts $listing [join [lsort -unique $rerouted] "\n"]
close $listing
utl::info FLW 989 "$mode route ended with no violation, [llength [lsort -unique $rerouted]] changed nets"

# antennas as in the flow's own detailed route
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$drt_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction drops the router's patch wires, so the database is written
# first. Run 11 wrote it after, and sign-off read 15,847 M2 minimum-area
# misses.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc

eco_extract $::env(ECO_OUT) $::env(ECO_OUT)_check
eco_report "after the ECO, extracted"
