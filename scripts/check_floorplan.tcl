# Holds a floorplanned or placed database and the flow's settings to the
# floorplan and scan targets. Run by openroad with CHECK_DB, CHECK_STAGE
# (floorplan or place) and FLOW_VARS (ORFS's vars.tcl) in the environment.
# CHECK_EDIT names a script that alters the database first, to show that a
# bad floorplan fails.
set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS: $text"
}

foreach name {CHECK_DB CHECK_STAGE FLOW_VARS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_floorplan: $name is not set"
        exit 2
    }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place}} {
    puts "check_floorplan: CHECK_STAGE is floorplan or place, not $stage"
    exit 2
}
source $::env(FLOW_VARS)
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {$value / $::dbu}]
}

# settings
if {![info exists env(CORE_AREA)] || ![info exists env(DIE_AREA)]} {
    miss "the outline is not fixed by DIE_AREA and CORE_AREA"
}
if {$env(MIN_ROUTING_LAYER) ni {M1 M2}} {
    miss "signal routing starts at $env(MIN_ROUTING_LAYER), not M1 or M2"
}
if {$env(MAX_ROUTING_LAYER) ne "M7"} {
    miss "signal routing tops out at $env(MAX_ROUTING_LAYER), not M7"
}

# outline
set width [um [$core dx]]
set height [um [$core dy]]
set ratio [expr {$width / $height}]
puts [format "core %.1f x %.1f um, %.3f:1" $width $height $ratio]
if {abs($ratio / 1.5 - 1) > 0.03} {
    miss [format "core outline is %.3f:1, not 1.5:1 east-west within 3%%" $ratio]
}

# utilization, cells, taps and macros over the core
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $area / ($width * $height)}]
puts [format "utilization %.1f%% at %s" $utilization $stage]
if {$stage eq "floorplan" && abs($utilization - 52) > 2.5} {
    miss [format "utilization at floorplan is %.1f%%, not about 52%%" $utilization]
}

# macros: wrapper, master, edge, orientation
set plan {
    u_scale      fakeram7_256x34    north R0
    u_state_even fakeregfile_128x64 north MY
    u_state_odd  fakeregfile_128x64 south MY
    u_weight_hi  fakeram_256x128    north MY
    u_weight_lo  fakeram_256x64     south MY
    u_loading_hi fakeram_256x128    south R0
    u_loading_lo fakeram_256x64     north R0
}
set macros {}
foreach {wrapper master edge orientation} $plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        miss "$wrapper holds [llength $found] macros, not one"
        continue
    }
    set inst [lindex $found 0]
    dict set macros $wrapper $inst
    if {[[$inst getMaster] getName] ne $master} {
        miss "$wrapper holds a [[$inst getMaster] getName], not a $master"
    }
    if {![$inst isFixed]} {
        miss "$wrapper is not fixed"
    }
    if {[$inst getOrient] ne $orientation} {
        miss "$wrapper is [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    if {($edge eq "north" && [$box yMax] != [$core yMax]) || ($edge eq "south" && [$box yMin] != [$core yMin])} {
        miss "$wrapper is not flush with the $edge core edge"
    }
}
if {[dict size $macros] != 7} {
    puts "FLOORPLAN CHECK FAIL ([llength $misses] misses)"
    exit 1
}
# every macro signal pin on an M4 track
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
dict for {wrapper inst} $macros {
    set off 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set hit 0
        foreach y $tracks {
            if {$y >= [$box yMin] && $y <= [$box yMax]} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            incr off
        }
    }
    if {$off > 0} {
        miss "$off signal pins of $wrapper meet no M4 track"
    }
}

proc box_of {wrapper} {
    return [[dict get $::macros $wrapper] getBBox]
}

# zoning, west to east
if {[[box_of u_scale] xMax] != [[box_of u_state_even] xMin]} {
    miss "u_scale and u_state_even do not stand back to back"
}
if {[[box_of u_state_odd] xMin] != [[box_of u_state_even] xMin]} {
    miss "u_state_odd is not in u_state_even's column"
}
set order {u_state_even u_weight_lo u_weight_hi u_loading_hi u_loading_lo}
foreach west [lrange $order 0 end-1] east [lrange $order 1 end] {
    if {[[box_of $west] xMax] > [[box_of $east] xMin]} {
        miss "$west does not lie west of $east"
    }
}

# channels, pin edges and columns
set channel 12.0
foreach {low high} {u_weight_lo u_weight_hi u_loading_hi u_loading_lo} {
    set gap [um [expr {[[box_of $high] xMin] - [[box_of $low] xMax]}]]
    if {$gap < $channel} {
        miss [format "the channel between %s and %s is %.2f um, under %.0f" $low $high $gap $channel]
    }
    dict for {other inst} $macros {
        set box [$inst getBBox]
        if {[$box xMax] > [[box_of $low] xMax] && [$box xMin] < [[box_of $high] xMin]} {
            miss "$other stands in the channel between $low and $high"
        }
    }
}
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set x1 [expr {[$box xMin] - round($channel * $dbu)}]
        set x2 [$box xMin]
    } else {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + round($channel * $dbu)}]
    }
    if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
        miss "the 12 um in front of $wrapper's pins leave the core"
    }
    dict for {other neighbour} $macros {
        set near [$neighbour getBBox]
        if {$other ne $wrapper && [$near xMin] < $x2 && [$near xMax] > $x1
                && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
            miss "$other stands within 12 um of $wrapper's pin edge"
        }
    }
    dict for {other neighbour} $macros {
        set near [$neighbour getBBox]
        set tall [list [um [$box getDY]] [um [$near getDY]]]
        if {[lsort -real $tall] eq {42.0 84.0} && [$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]} {
            miss "$wrapper and $other, an 84 um and a 42 um macro, share a column"
        }
    }
}

# keep-outs
proc covered {x1 y1 x2 y2 {soft 0}} {
    foreach blockage [$::block getBlockages] {
        set area [$blockage getBBox]
        set partial [expr {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100}]
        if {$partial != $soft} {
            continue
        }
        if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
            return 1
        }
    }
    return 0
}
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    set halo [expr {round(1.0 * $dbu)}]
    set x1 [expr {max([$core xMin], [$box xMin] - $halo)}]
    set x2 [expr {min([$core xMax], [$box xMax] + $halo)}]
    set y1 [expr {max([$core yMin], [$box yMin] - $halo)}]
    set y2 [expr {min([$core yMax], [$box yMax] + $halo)}]
    if {![covered $x1 $y1 $x2 $y2]} {
        miss "$wrapper has no hard halo of at least 1 um"
    }
    if {[$inst getOrient] in {R0 MX}} {
        set screen [list [expr {[$box xMin] - round(10 * $dbu)}] [$box yMin] [expr {[$box xMin] - 2 * $halo}] [$box yMax]]
    } else {
        set screen [list [expr {[$box xMax] + 2 * $halo}] [$box yMin] [expr {[$box xMax] + round(10 * $dbu)}] [$box yMax]]
    }
    if {![covered {*}$screen 1]} {
        miss "$wrapper has no screen in front of its pin edge"
    }
}
set centre_x1 [expr {[[box_of u_weight_hi] xMax] + round($channel * $dbu)}]
set centre_x2 [expr {[[box_of u_loading_hi] xMin] - round($channel * $dbu)}]
if {$centre_x2 > $centre_x1 && ![covered $centre_x1 [$core yMin] $centre_x2 [$core yMax] 1]} {
    miss "the centre has no density screen"
}

# pins, in the pin-order files' order from north to south
set on_west {}
set on_east {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
        miss "pin $name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        lappend on_west [list $y $name]
    } elseif {[$box xMax] == [$die xMax]} {
        lappend on_east [list $y $name]
    } elseif {[$box yMax] == [$die yMax]} {
        miss "pin $name is on the north edge"
    } elseif {[$box yMin] == [$die yMin]} {
        miss "pin $name is on the south edge"
    } else {
        miss "pin $name is on no edge"
    }
}
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
foreach {side placed} [list west $on_west east $on_east] {
    set stream [open $flow_dir/pins_$side.txt r]
    set wanted [lsearch -all -inline -not [lmap line [split [read $stream] "\n"] {string trim $line}] {}]
    close $stream
    set seen [lmap pin [lsort -integer -decreasing -index 0 $placed] {lindex $pin 1}]
    if {$seen ne $wanted} {
        miss "the $side pins differ from pins_$side.txt in set or order"
    }
}

# supply layers: rails M1 M2, stripes M5 M6, via-landing straps M7,
# straps M8 M9, pins on M9 (the via stacks' own fill patches aside)
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        miss "supply net $name is missing"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    if {[lsort [dict keys $layers]] ne {M1 M2 M5 M6 M7 M8 M9}} {
        miss "$name has wires on [lsort [dict keys $layers]], not on M1 M2 M5 M6 M7 M8 M9"
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    if {[dict keys $pin_layers] ne {M9}} {
        miss "$name has block pins on [dict keys $pin_layers], not on M9 alone"
    }
}

# scan chains
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}
proc buffer_like {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}
proc clock_source {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst getFirstInput]}]
        if {$pin eq "NULL"} {
            return ""
        }
    }
    return ""
}
# the scan flops and scan outputs that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal]} {
            continue
        }
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[buffer_like $inst] || [inverter $inst]} {
            set next [[$inst getFirstOutput] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[scan_loads $next]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found "port [$bterm getName]"
        }
    }
    return $found
}

if {$stage eq "place"} {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set scan_flops $inst [clock_source [$inst findITerm CLK]]
        }
        if {[regexp {^DFF} [[$inst getMaster] getName]]} {
            miss "[$inst getName] is a [[$inst getMaster] getName] without scan"
        }
    }
    set scan_enable [$block findBTerm scan_en]
    set enabled {}
    foreach flop [dict keys $scan_flops] {
        set pin [$flop findITerm SE]
        set net [$pin getNet]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} {
                set net NULL
                break
            }
            set net [[[$driver getInst] getFirstInput] getNet]
        }
        if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
            miss "[$flop getName] has SE off scan_en"
        }
    }
    set chained {}
    set first_stages 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set loads [scan_loads [$port getNet]]
        set length 0
        set last ""
        set clocks {}
        while {[llength $loads] == 1 && ![string match port* [lindex $loads 0]] && $length <= [dict size $scan_flops]} {
            set flop [lindex $loads 0]
            if {[dict exists $chained $flop]} {
                miss "[$flop getName] stands in two chains"
                break
            }
            dict set chained $flop $chain
            dict set clocks [dict get $scan_flops $flop] 1
            incr length
            set last $flop
            set loads [scan_loads [[$flop findITerm QN] getNet]]
        }
        if {[llength $loads] != 1 || [lindex $loads 0] ne "port scan_out\[$chain\]"} {
            miss "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] (stops after $length flops at {$loads})"
            continue
        }
        set wanted [expr {$chain == 7 ? "ring_clk" : "clk"}]
        if {[dict keys $clocks] ne [list $wanted]} {
            miss "scan chain $chain mixes clocks [dict keys $clocks], not $wanted alone"
        }
        if {[string match "*first_stage*" [$last getName]]} {
            miss "scan chain $chain ends on the synchronizer first stage [$last getName]"
        }
        puts "scan chain $chain: $length flops on [dict keys $clocks], ends on [$last getName]"
    }
    dict for {flop clock} $scan_flops {
        if {[string match "*first_stage*" [$flop getName]]} {
            incr first_stages
        }
        if {![dict exists $chained $flop]} {
            miss "[$flop getName] is in no scan chain"
        }
    }
    if {!$first_stages} {
        miss "no synchronizer first stage was found by name, so chain ends could not be judged"
    }
    puts "[dict size $chained] of [dict size $scan_flops] scan flops chained, $first_stages synchronizer first stages"
}

if {[llength $misses]} {
    puts "FLOORPLAN CHECK FAIL ([llength $misses] misses)"
    exit 1
}
puts "FLOORPLAN CHECK PASS ($stage)"
