# Each pin-order file lists one port bit a line, from the north end of its
# edge to the south. Pins sit on M4 tracks, evenly spread over the middle
# 90% of the edge.
proc read_pin_order {file} {
    set stream [open $file r]
    set names {}
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    close $stream
    return $names
}

proc place_edge {names x} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set track_pitch 0.048
    set track_offset 0.012
    set bottom [expr {[$die yMin] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set span [expr {0.9 * $height}]
    set steps [expr {int($span / $track_pitch / ([llength $names] - 1))}]
    set pitch [expr {$steps * $track_pitch}]
    set top_track [expr {int(($bottom + 0.95 * $height - $track_offset) / $track_pitch)}]
    set y [expr {$top_track * $track_pitch + $track_offset}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] \
            -pin_size {0.240 0.024} -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set west [read_pin_order $::env(FLOW_DIR)/pins_west.txt]
set east [read_pin_order $::env(FLOW_DIR)/pins_east.txt]

# every signal port exactly once
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set listed [concat $west $east]
set missing [lmap port $ports {expr {$port in $listed ? [continue] : $port}}]
set unknown [lmap name $listed {expr {$name in $ports ? [continue] : $name}}]
set twice [lmap name [lsort -unique $listed] {expr {[llength [lsearch -all -exact $listed $name]] > 1 ? $name : [continue]}}]
if {[llength $missing] || [llength $unknown] || [llength $twice]} {
    utl::error FLW 920 "pin order files: unlisted ports {$missing}, unknown names {$unknown}, listed twice {$twice}"
}

place_edge $west [expr {[$die xMin] / double($dbu)}]
place_edge $east [expr {[$die xMax] / double($dbu)}]
utl::info FLW 921 "[llength $west] pins placed west and [llength $east] east"
