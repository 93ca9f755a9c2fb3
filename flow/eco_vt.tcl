# Same-footprint repair on the routed block: cells only change threshold
# voltage, so no cell moves, no wire changes and the extracted parasitics
# stay valid. It takes what the reroute of the ECO round leaves over, and
# lists the swaps for eco_vt_apply.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
source $::env(FLOW_DIR)/final_setup.tcl

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

set ::clock_tree_built 1
read_sdc $::env(NUTMEG_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_IN).spef
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO_IN).spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO_IN).spef

proc vt_report {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_check_slack]
    utl::info FLW 970 [format "%s: setup %.1f ps, hold %.1f ps, worst slew slack %.1f ps, %d slew misses" \
        $label $setup $hold $slew [sta::max_slew_violation_count]]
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
# GlobalRouter::addDirtyNet here with placement parasitics too.
set margin 3.0
set faster 0
for {set round 0} {$round < 30} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} {
        break
    }
    set changed 0
    foreach end $ends {
        foreach point [get_property $end points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regsub {_(L|R)$} $master {_SL} name]} {
                $inst swapMaster [[ord::get_db] findMaster $name]
                incr changed
            }
        }
    }
    incr faster $changed
    if {$changed == 0} {
        break
    }
}
utl::info FLW 973 "$faster cells on paths short of $margin ps of setup swapped to SLVT"
vt_report "after the swaps"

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
