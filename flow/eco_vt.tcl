# Same-footprint repair on the routed block: cells only change threshold
# voltage, so no cell moves, no wire changes and the extracted parasitics
# stay valid. It takes what the reroute of the ECO round leaves over, and
# lists the swaps for eco_vt_apply.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_load.tcl
eco_load $::env(ECO_IN).odb
source $::env(FLOW_DIR)/final_setup.tcl

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The parasitics come from a session of its own (eco_extract.tcl), as in
# the ECO round, and the constraints are read once, after them
# (eco_load.tcl tells why).
set ::env(ECO_EXTRACT) $::env(ECO_IN)
set ::env(ECO_SPEF) $::env(ECO_IN)
exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 $::env(FLOW_DIR)/eco_extract.tcl \
    >@ stdout 2>@ stderr
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO_IN).spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO_IN).spef
eco_constraints

# Worst slacks from the worst paths: after swaps made and taken back in
# this session, the worst-slack query read -4,443.6 ps on run 12 where the
# worst path and a fresh session with the same swaps read +10.5 ps.
proc vt_report {label} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
    set slew [sta::max_slew_check_slack]
    utl::info FLW 970 [format "%s: setup %.1f ps, hold %.1f ps, worst slew slack %.1f ps, %d slew misses" \
        $label $setup $hold $slew [sta::max_slew_violation_count]]
}

# the same cell in another threshold-voltage flavour, or "" where the
# library has none
proc vt_flavour {master flavour} {
    if {![regsub {_(SL|L|R)$} $master "_$flavour" name] || $name eq $master} {
        return ""
    }
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# A swap is kept only while the output pin keeps the other check's slack:
# a faster cell shortens hold paths through it, a slower one lengthens
# setup paths. Slacks in ps.
proc vt_try {inst flavour pin check floor} {
    set old [[$inst getMaster] getName]
    set new [vt_flavour $old $flavour]
    if {$new eq ""} {
        return 0
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    set slack [get_property $pin $check]
    if {$slack ne "" && $slack < $floor} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        return 0
    }
    return 1
}
# The cells' output pins on a list of paths, read out before any swap: a
# swap updates the timing graph under the paths, and reading a path after
# it stopped OpenSTA (an assertion in Path::prevArc).
proc vt_path_pins {ends} {
    set pins {}
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "" && $iterm ne "NULL" && [$iterm isOutputSignal]} {
                lappend pins [get_property $pin full_name]
            }
        }
    }
    return $pins
}
vt_report "before the swaps"

# drivers of pins over their slew limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set listing [sta::redirect_string_end]
set drivers {}
foreach line [split $listing "\n"] {
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-[0-9.]+)} $line -> name slack]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set drivers [[$iterm getInst] getName] 1
        }
    }
}
set swapped 0
foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regsub {_(L|R)$} $master {_SL} faster]} {
        $inst swapMaster [[ord::get_db] findMaster $faster]
        incr swapped
    }
}
utl::info FLW 971 "$swapped drivers of slew misses swapped to SLVT"

# Setup by threshold voltage alone: the driving cells of each path short
# of the margin take the SLVT flavour, path by path. repair_timing's own
# swaps go through the global router's callback, which crashed in
# GlobalRouter::addDirtyNet here with placement parasitics too. The margin
# is the release's setup target of 12 ps with 3 ps for sign-off's own
# extraction, and the hold floor the release's hold target of 4.5 ps with
# the same allowance.
set margin 15.0
set hold_floor 7.5
set faster 0
set tried {}
for {set round 0} {$round < 30} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} {
        break
    }
    set changed 0
    foreach name [vt_path_pins $ends] {
        set pin [sta::find_pin $name]
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[dict exists $tried [$inst getName]]} {
            continue
        }
        dict set tried [$inst getName] 1
        incr changed [vt_try $inst SL $pin slack_min $hold_floor]
    }
    incr faster $changed
    if {$changed == 0} {
        break
    }
}
utl::info FLW 973 "$faster cells on paths short of $margin ps of setup swapped to SLVT, each only while the hold slack through it stayed at $hold_floor ps or more"
vt_report "after the setup swaps"

# Hold by threshold voltage alone: the cells of each path short of the hold
# floor, the launching register included, take the next slower flavour
# (SLVT to LVT, LVT to RVT) while the setup slack through them stays at the
# setup margin or more. Clock cells are left alone.
set slower 0
set tried {}
for {set round 0} {$round < 10} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_floor]
    if {[llength $ends] == 0} {
        break
    }
    set changed 0
    foreach name [vt_path_pins $ends] {
        set pin [sta::find_pin $name]
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set flavour [expr {[string match *_SL $master] ? "L" : "R"}]
        if {[dict exists $tried "[$inst getName] $flavour"]} {
            continue
        }
        dict set tried "[$inst getName] $flavour" 1
        incr changed [vt_try $inst $flavour $pin slack_max $margin]
    }
    incr slower $changed
    if {$changed == 0} {
        break
    }
}
utl::info FLW 974 "$slower cells on paths short of $hold_floor ps of hold swapped to a slower flavour, each only while the setup slack through it stayed at $margin ps or more"
vt_report "after the swaps"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Extraction dropped the router's patch wires from this session's
# database, so it is not written. The swaps go to a list that
# eco_vt_apply.tcl makes on the database as routed.
set listing [open $::env(RESULTS_DIR)/$::env(ECO_OUT).swaps w]
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        puts $listing "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $listing
