# Macros stand flush with the north or south core edge, in columns from west
# to east that follow the data flow. Pins are on each macro's west edge in
# R0, and MY turns them east.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]

proc find_macro {wrapper master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 930 "expected one macro inside $wrapper, found [llength $found]"
    }
    set inst [lindex $found 0]
    if {[[$inst getMaster] getName] ne $master} {
        utl::error FLW 931 "[$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

# the next placement site at or east of x
proc on_site {x} {
    return [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
}

proc place_column {wrapper master x edge orientation} {
    set inst [find_macro $wrapper $master]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$edge eq "north"} {
        set y [expr {[$core yMax] / double($dbu) - $height}]
    } else {
        set y [expr {[$core yMin] / double($dbu)}]
    }
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    return [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
}

# Every pin edge gets this much clear space, and so does the channel
# between the two columns of a pair, which is also the clearance in front
# of the low macro's pins. The east zone keeps 10% of the width for the
# trigger unit and the output registers.
set clearance 12.0
set channel 12.0
set east_zone [expr {0.10 * ($right - $left)}]
set wide [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]

# west: scale and even state back to back on the north edge, odd state below
set state_x [place_column u_scale fakeram7_256x34 [on_site [expr {$left + $clearance}]] north R0]
set state_pins [place_column u_state_even fakeregfile_128x64 $state_x north MY]
place_column u_state_odd fakeregfile_128x64 $state_x south MY

# centre west: weights, pins east, the low half one column further west
set weight_x [place_column u_weight_lo fakeram_256x64 [on_site [expr {$state_pins + $clearance}]] south MY]
set weight_pins [place_column u_weight_hi fakeram_256x128 [on_site [expr {$weight_x + $channel}]] north MY]

# centre east: loadings, pins west, the low half one column further east
set loading_lo_x [on_site [expr {$right - $east_zone - $wide}]]
set loading_hi_x [on_site [expr {$loading_lo_x - $channel - $wide - 0.054}]]
place_column u_loading_lo fakeram_256x64 $loading_lo_x north R0
place_column u_loading_hi fakeram_256x128 $loading_hi_x south R0

if {$loading_hi_x - $weight_pins < $clearance} {
    utl::error FLW 932 "the core is too narrow for the centre: [format %.1f [expr {$loading_hi_x - $weight_pins}]] um between the weight and loading pin edges"
}
