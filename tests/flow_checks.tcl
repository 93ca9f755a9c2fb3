# Runs each of the flow's stopping checks on a bad input and fails unless
# every one of them stops. FLOW_VARS and CHECK_DB come from flow/flow.mk.
source $::env(FLOW_VARS)
source $::env(FLOW_DIR)/checks.tcl
set cases [file join [file dirname [file normalize [info script]]] cases]
set failures 0

proc expect_stop {name code script} {
    if {![catch {uplevel #0 $script} message]} {
        puts "FLOW CHECK MISSED: $name passed a bad input"
        incr ::failures
    } elseif {![string match "*$code*" $message]} {
        puts "FLOW CHECK MISSED: $name stopped for another reason: $message"
        incr ::failures
    } else {
        puts "flow check stopped as it must: $name ($code)"
    }
}

define_corners {*}$env(CORNERS)
foreach corner $env(CORNERS) {
    foreach library $env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $env(CHECK_DB)
set block [ord::get_db_block]

expect_stop "SDC names" FLW-0910 {check_constraints_match $env(CHECK_DB) [list $cases/unmatched_names.sdc]}

read_sdc $cases/clocks_only.sdc
expect_stop "unconstrained endpoints" FLW-0912 {check_timing_constraints}

set moved [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
set other [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && $inst ne $moved ? $inst : [continue]}}] 0]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$other getLocation]
$moved setPlacementStatus FIRM
expect_stop "macro legality" FLW-0914 {check_macros}

set cell [lindex [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
[$cell findITerm VDD] disconnect
expect_stop "supply connection" FLW-0916 {check_supplies}

if {$failures} {
    puts "FLOW CHECKS FAIL ($failures)"
    exit 1
}
puts "FLOW CHECKS PASS: every check stopped on its bad input"
