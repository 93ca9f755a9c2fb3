source $::env(FLOW_DIR)/checks.tcl
check_macros

# keep-outs
# These come after the macro placer, which counts blockages against the
# room for cells and stops (MPL-0065) although every macro is fixed.
# A 2 um hard halo rings each macro. In front of each pin edge a screen
# thins the logic to leave room for pin access and hold buffers, and the
# centre, where the accumulators and their snapshot meet, is screened too.
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set left [expr {[$core xMin] / $dbu}]
set right [expr {[$core xMax] / $dbu}]
set bottom [expr {[$core yMin] / $dbu}]
set top [expr {[$core yMax] / $dbu}]
set clearance 12.0
set halo 2.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / $dbu}]
    set y1 [expr {[$box yMin] / $dbu}]
    set x2 [expr {[$box xMax] / $dbu}]
    set y2 [expr {[$box yMax] / $dbu}]
    create_blockage -region [list [expr {max($left, $x1 - $halo)}] [expr {max($bottom, $y1 - $halo)}] \
        [expr {min($right, $x2 + $halo)}] [expr {min($top, $y2 + $halo)}]]
    if {[$inst getOrient] in {R0 MX}} {
        create_blockage -region [list [expr {$x1 - $clearance}] $y1 [expr {$x1 - $halo}] $y2] -max_density 40
    } else {
        create_blockage -region [list [expr {$x2 + $halo}] $y1 [expr {$x2 + $clearance}] $y2] -max_density 40
    }
    dict set edges [lindex [split [$inst getName] ./] 0] [list $x1 $x2]
}

# centre, between the weight and loading pin edges and their clearances
set centre_west [expr {[lindex [dict get $edges u_weight_hi] 1] + $clearance}]
set centre_east [expr {[lindex [dict get $edges u_loading_hi] 0] - $clearance}]
if {$centre_east > $centre_west} {
    create_blockage -region [list $centre_west $bottom $centre_east $top] -max_density 50
}
