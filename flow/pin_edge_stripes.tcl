# An M5 stripe that lands within 0.1 um of a macro's pin edge leaves the
# router no way up from the M4 pins there. On u_weight_hi the VDD stripe
# stood 20 nm outside the pin edge, and detailed routing stopped on twelve of
# its nets (DRT-0255). Such a stripe is removed with its vias over the whole
# height of the core, with the vias and landing pads of its stacks; the neighbouring stripes still feed those
# rows and the macro.
set block [ord::get_db_block]
set reach [expr {round(0.1 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend edges [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
}

set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set spans {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} {
                continue
            }
            foreach edge $edges {
                if {[$shape xMin] - $reach <= $edge && $edge <= [$shape xMax] + $reach} {
                    lappend spans [list [$shape xMin] [$shape xMax]]
                }
            }
        }
    }
    foreach span [lsort -unique $spans] {
        lassign $span x1 x2
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape xMin] < $x1 - $reach || [$shape xMax] > $x2 + $reach} {
                    continue
                }
                odb::dbSBox_destroy $shape
                incr removed
            }
        }
        utl::info FLW 950 "[$net getName] M5 stripe at x [expr {$x1 / 1000.0}] um removed at a macro pin edge"
    }
}
utl::info FLW 951 "$removed stripe and via shapes removed at macro pin edges"

# A macro whose signal pins straddle an M5 track but meet no M4 track had no
# access point that the detailed router could use (u_weight_hi, DRT-0255).
# Such a macro moves 24 nm, half an M5 pitch, away from its pins' side, off
# the M5 track. Its M4 supply straps run the whole width, so their vias stay
# on them.
set tech [ord::get_db_tech]
set m4 [$block findTrackGrid [$tech findLayer M4]]
set m5 [$block findTrackGrid [$tech findLayer M5]]
set nudge [expr {round(0.024 * [$tech getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            break
        }
    }
    set box [$iterm getBBox]
    set across [llength [lmap x [$m5 getGridX] {expr {$x >= [$box xMin] && $x <= [$box xMax] ? 1 : [continue]}}]]
    set along [llength [lmap y [$m4 getGridY] {expr {$y >= [$box yMin] && $y <= [$box yMax] ? 1 : [continue]}}]]
    if {$across == 0 || $along > 0} {
        continue
    }
    set step [expr {[$inst getOrient] in {R0 MX} ? -$nudge : $nudge}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus FIRM
    utl::info FLW 952 "[$inst getName] moved [expr {$step / 1000.0}] um off the M5 track through its pins"
}
