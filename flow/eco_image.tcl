# Boxes of the ECO's layout for eco_image.py: cells that the released
# layout lacks are drawn as the patch, and the patch's extent is written as
# the zoom box.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set released {}
set listing [open $::env(IMAGE_RELEASED)]
foreach line [split [read $listing] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 2} {
        dict set released [lindex $fields 0] 1
    }
}
close $listing

set out [open $::env(IMAGE_BOXES) w]
proc emit {stream kind box dbu} {
    puts $stream [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
emit $out die [$block getDieArea] $dbu
emit $out core [$block getCoreArea] $dbu
set low_x 1e12
set low_y 1e12
set high_x -1e12
set high_y -1e12
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {![dict exists $released [$inst getName]]} {
        set kind patch
        incr count
        set low_x [expr {min($low_x, [$box xMin])}]
        set low_y [expr {min($low_y, [$box yMin])}]
        set high_x [expr {max($high_x, [$box xMax])}]
        set high_y [expr {max($high_y, [$box yMax])}]
    } elseif {[string match SDFH* [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    emit $out $kind $box $dbu
}
if {$count == 0} {
    error "no cell of the patch in $::env(IMAGE_DB)"
}
puts $out [format "zoom %.3f %.3f %.3f %.3f" [expr {$low_x / $dbu - 5}] [expr {$low_y / $dbu - 5}] \
    [expr {$high_x / $dbu + 5}] [expr {$high_y / $dbu + 5}]]
close $out
puts "eco_image: $count cells of the patch"
