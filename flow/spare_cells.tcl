# Spare clusters for metal-only fixes, placed on a regular grid and, more
# densely, beside the registers that the ring writes and the trigger unit.
# They are created here, ahead of the scan stitch, so that the spare flops
# join the chains and the clock tree is built to them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the block's scan flop, the SDFH master that most flops use
set flop_count [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        dict incr flop_count $name
    }
}
if {![dict size $flop_count]} {
    utl::error FLW 960 "no SDFH flops in the block to take the spare flop type from"
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_count] 0]

# cluster contents, west to east, and the tie that holds each cell's inputs
# Inputs of the NAND and AND types sit on the tie-high cell and all others
# on the tie-low cell, so that the two share the cluster's 35 tied inputs.
set contents [list \
    tie_low  TIELOx1_ASAP7_75t_R {} \
    tie_high TIEHIx1_ASAP7_75t_R {} \
    inv_0    INVx1_ASAP7_75t_R   low \
    inv_1    INVx1_ASAP7_75t_R   low \
    buf      BUFx2_ASAP7_75t_R   low \
    nand2_0  NAND2x1_ASAP7_75t_R high \
    nand2_1  NAND2x1_ASAP7_75t_R high \
    nor2_0   NOR2x1_ASAP7_75t_R  low \
    nor2_1   NOR2x1_ASAP7_75t_R  low \
    and2     AND2x2_ASAP7_75t_R  high \
    or2      OR2x2_ASAP7_75t_R   low \
    aoi21    AOI21x1_ASAP7_75t_R high \
    oai21    OAI21x1_ASAP7_75t_R low \
    aoi22    AOI22x1_ASAP7_75t_R high \
    oai22    OAI22x1_ASAP7_75t_R low \
    xor2     XOR2x1_ASAP7_75t_R  low \
    xnor2    XNOR2x1_ASAP7_75t_R low \
    flop_0   $flop_master        low \
    flop_1   $flop_master        low]
set cluster_width 0
foreach {role master_name tie} $contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 961 "spare master $master_name is not in the library"
    }
    dict set masters $role $master
    incr cluster_width [$master getWidth]
}

# nets that the spare flops share with the block's flops
# A port with an input buffer hands its load to the buffer's output.
proc port_load_net {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        utl::error FLW 962 "no port $port_name for the spare flops"
    }
    set net [$port getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst getFirstOutput] getNet]
        }
    }
    return $net
}
set clock_net [port_load_net clk]
set scan_enable_net [port_load_net scan_en]

# keep-outs: the hard blockages and the screens that adjoin them, which are
# the macro halos and the strips in front of the pin edges
set hard {}
set screens {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        lappend screens $area
    } else {
        lappend hard $area
    }
}
set keepouts $hard
foreach screen $screens {
    lassign $screen x1 y1 x2 y2
    foreach area $hard {
        lassign $area u1 v1 u2 v2
        if {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
            lappend keepouts $screen
            break
        }
    }
}

# rows and what already occupies them: fixed cells and keep-outs
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach area $keepouts {
        lassign $area x1 y1 x2 y2
        if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
            lappend taken [list $x1 $x2]
        }
    }
    lappend rows [list $row $taken]
}
set rows_at [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
    dict lappend rows_at [[[lindex [lindex $rows $index] 0] getBBox] yMin] $index
}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} {
        continue
    }
    foreach index [dict get $rows_at [$box yMin]] {
        lassign [lindex $rows $index] row taken
        lappend taken [list [$box xMin] [$box xMax]]
        lset rows $index [list $row $taken]
    }
}

# the free span of cluster_width nearest a point, as row index and x
proc nearest_span {rows x y width} {
    set best {}
    set best_distance {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] row taken
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$best_distance ne {} && abs($row_y - $y) >= $best_distance} {
            continue
        }
        set step [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set start [$box xMin]
        foreach interval [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
            lassign $interval taken_start taken_end
            set end [expr {min($taken_start, [$box xMax])}]
            set left [expr {$origin + int(ceil(double($start - $origin) / $step)) * $step}]
            set right [expr {$origin + int(floor(double($end - $width - $origin) / $step)) * $step}]
            if {$right >= $left} {
                set want [expr {$x - $width / 2}]
                set place [expr {$origin + round(double($want - $origin) / $step) * $step}]
                set place [expr {max($left, min($right, $place))}]
                set distance [expr {hypot($place + $width / 2 - $x, $row_y - $y)}]
                if {$best_distance eq {} || $distance < $best_distance} {
                    set best [list $index $place]
                    set best_distance $distance
                }
            }
            set start [expr {max($start, $taken_end)}]
        }
    }
    return $best
}

# one cluster at a free span, its cells abutted and fixed
# Spares are FIXED (FIRM in odb), so that legalisation and repair in every later stage
# leave them where the spare list records them for a metal-only change.
proc place_cluster {name x y} {
    upvar rows rows masters masters contents contents cluster_width width
    upvar clock_net clock_net scan_enable_net scan_enable_net centres centres
    set block [ord::get_db_block]
    set span [nearest_span $rows $x $y $width]
    if {$span eq {}} {
        utl::error FLW 963 "no free span of [expr {$width / 1000.0}] um left for $name"
    }
    lassign $span index place
    lassign [lindex $rows $index] row taken
    set row_y [[$row getBBox] yMin]
    set ties [dict create]
    set cursor $place
    foreach {role master_name tie} $contents {
        set master [dict get $masters $role]
        set inst [odb::dbInst_create $block $master ${name}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        if {[string match tie_* $role]} {
            set net [odb::dbNet_create $block ${name}_[string range $role 4 end]]
            [$inst getFirstOutput] connect $net
            dict set ties [string range $role 4 end] $net
            continue
        }
        if {[string match flop_* $role]} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable_net
            [$inst findITerm D] connect [dict get $ties $tie]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $ties $tie]
            }
        }
    }
    lappend taken [list $place $cursor]
    lset rows $index [list $row $taken]
    dict set centres $name [list [expr {($place + $cursor) / 2}] [expr {$row_y + [[$row getSite] getHeight] / 2}]]
}

# regular grid over the rows
# A grid point that lands in a macro or keep-out gets the nearest free span
# only if one lies within a quarter of the pitch, so that no cluster piles up
# at a macro's edge.
set pitch [expr {24 * $dbu}]
set reach [expr {$pitch / 4}]
set core [$block getCoreArea]
set centres [dict create]
set cluster 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set span [nearest_span $rows $x $y $cluster_width]
        if {$span eq {}} {
            continue
        }
        lassign $span index place
        set row_box [[lindex [lindex $rows $index] 0] getBBox]
        set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
        if {hypot($place + $cluster_width / 2 - $x, $row_y - $y) > $reach} {
            continue
        }
        place_cluster spare_$cluster $x $y
        incr cluster
    }
}
set grid_clusters $cluster

# ring-written banks and the trigger unit
# Each bank register gets a cluster within the radius, a grid cluster where
# one reaches, otherwise a new cluster at the mean place of the uncovered
# registers around the westmost uncovered one. The radius of 9 um, well
# inside the 15 um aim, survives the moves of legalisation and leaves most
# bank registers two to five clusters within 15 um.
set bank_patterns $::env(SPARE_BANKS)
set radius [expr {9 * $dbu}]
set uncovered {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    foreach pattern $bank_patterns {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend uncovered [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
}
if {![llength $uncovered]} {
    utl::error FLW 964 "no flops match the bank patterns $bank_patterns"
}
set bank_registers [llength $uncovered]

proc within_reach {point centres radius} {
    lassign $point x y
    dict for {name centre} $centres {
        if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $radius} {
            return 1
        }
    }
    return 0
}

set waiting {}
foreach point $uncovered {
    if {![within_reach $point $centres $radius]} {
        lappend waiting $point
    }
}
set uncovered [lsort -integer -index 0 $waiting]
while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] seed_x seed_y
    set sum_x 0
    set sum_y 0
    set group 0
    foreach point $uncovered {
        lassign $point x y
        if {hypot($x - $seed_x, $y - $seed_y) <= $radius} {
            incr sum_x $x
            incr sum_y $y
            incr group
        }
    }
    set name spare_$cluster
    place_cluster $name [expr {$sum_x / $group}] [expr {$sum_y / $group}]
    incr cluster

    # The seed's group leaves the list with its cluster, also where a
    # keep-out pushed the cluster out of reach. Otherwise registers inside a
    # pin-edge strip would stack one cluster after another at its edge.
    set waiting {}
    set seed [dict create seed [list $seed_x $seed_y]]
    set landed [dict create $name [dict get $centres $name]]
    foreach point $uncovered {
        if {![within_reach $point $seed $radius] && ![within_reach $point $landed $radius]} {
            lappend waiting $point
        }
    }
    set uncovered $waiting
}

# supplies, then dont_touch on the gates, ties and tie nets, which global
# connection would otherwise skip
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

set row_height [[[lindex [lindex $rows 0] 0] getSite] getHeight]
set area [expr {$cluster * $cluster_width * $row_height / double($dbu * $dbu)}]
utl::info FLW 965 "$cluster spare clusters ($grid_clusters on the grid, [expr {$cluster - $grid_clusters}] beside $bank_registers bank registers), [expr {$cluster * [llength $contents] / 3}] cells, [format %.1f $area] um2, flops $flop_master"
