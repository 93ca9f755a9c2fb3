# The threshold-voltage swaps that eco_vt.tcl listed, on the routed database
# as the round wrote it. Every net must keep its wires: with an incremental
# global route open, swaps took the wires of the swapped cells' nets away
# (9 open nets on run 10).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc

set block [ord::get_db_block]
set wired {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        lappend wired $net
    }
}

set listing [open $::env(ECO_SWAPS)]
set swapped 0
foreach line [split [read $listing] "\n"] {
    # names keep their escapes, so the fields are split as plain text
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 2} {
        continue
    }
    lassign $fields name master
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
        utl::error FLW 968 "cannot swap $name to $master"
    }
    $inst swapMaster $cell
    incr swapped
}
close $listing
utl::info FLW 967 "$swapped cells swapped"

set lost {}
foreach net $wired {
    if {[$net getWire] eq "NULL"} {
        lappend lost [$net getName]
    }
}
if {[llength $lost] > 0} {
    utl::error FLW 972 "[llength $lost] nets lost their wires: [lrange $lost 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
