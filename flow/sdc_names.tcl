# Reads one SDC on a netlist in a session of its own and fails if any name
# in it matches nothing.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(SDC_CHECK_DB)

set unmatched {}
rename sta::sta_warn sta::sta_warn_reported
proc sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        lappend ::unmatched "STA-$id $message"
    }
    sta::sta_warn_reported $id $message
}
read_sdc $::env(SDC_CHECK_FILE)

if {[llength $unmatched]} {
    puts "SDC NAMES FAIL $::env(SDC_CHECK_FILE)"
    foreach line $unmatched {
        puts "  $line"
    }
    exit 1
}
puts "SDC NAMES PASS $::env(SDC_CHECK_FILE)"
