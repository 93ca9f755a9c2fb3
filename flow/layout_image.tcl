# Writes the outline, cells, macros, keep-outs, pins and M9 straps of
# IMAGE_DB as boxes in um to IMAGE_BOXES, for layout_image.py to draw.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out [open $::env(IMAGE_BOXES) w]

proc emit {stream kind box dbu} {
    puts $stream [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

emit $out die [$block getDieArea] $dbu
emit $out core [$block getCoreArea] $dbu
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    emit $out [expr {$density > 0 && $density < 100 ? "screen" : "halo"}] [$blockage getBBox] $dbu
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isFiller]} {
        continue
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[string match SDFH* [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    emit $out $kind [$inst getBBox] $dbu
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            emit $out [expr {[$bterm getSigType] in {POWER GROUND} ? "strap" : "pin"}] $box $dbu
        }
    }
}
close $out
