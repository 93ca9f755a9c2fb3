# The resizer's buffering of scan_en (about 5,500 scan-enable and clock-gate
# test pins) left 318 ps of slew at SS in release 1.1 against the 320 ps
# limit, so the net gets a planned tree instead. Any buffering below the port
# buffer is taken out first.
#
# Leaves of at most 48 pins within 40 um (width plus height) read 136 ps of
# worst slew at SS on run 14's placement, at placement estimates, where the
# resizer's tree read 224 ps there and 318 ps routed.
namespace eval scan_enable {
    variable leaf_sinks 48
    variable leaf_span_um 40.0
    variable trunk_loads 10
    variable trunk_span_um 80.0
    variable leaf_buffer BUFx6f_ASAP7_75t_L
    variable trunk_buffer BUFx12f_ASAP7_75t_L
    variable root_buffer BUFx16f_ASAP7_75t_L
}

proc scan_enable::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# every input pin below net through buffers, and the buffers passed
proc scan_enable::collect {net sinks_name buffers_name} {
    upvar $sinks_name sinks $buffers_name buffers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend buffers $inst
            collect [[$inst getFirstOutput] getNet] sinks buffers
        } elseif {[string match INV* $master]} {
            utl::error FLW 920 "scan_en passes an inverter ([$inst getName]); the tree takes buffers only"
        } else {
            lappend sinks $iterm
        }
    }
}

proc scan_enable::centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Members are {x y pin}. A group is halved across its longer side until it
# holds at most limit members within span (width plus height, dbu).
proc scan_enable::split {members limit span} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $limit && $width + $height <= $span} {
        return [list $members]
    }
    if {[llength $members] == 1} {
        return [list $members]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split [lrange $sorted $half end] $limit $span]]
}

# one buffer at the centre of each group, driving its members' pins; returns
# the buffers' input pins as members for the next level
proc scan_enable::drive {groups master kind} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 921 "no master $master"
    }
    set inputs {}
    set index 0
    foreach group $groups {
        set xs [lmap member $group {lindex $member 0}]
        set ys [lmap member $group {lindex $member 1}]
        set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
        set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
        set buffer [odb::dbInst_create $block $cell "scan_enable_${kind}_$index"]
        set net [odb::dbNet_create $block "scan_enable_${kind}_net_$index"]
        [$buffer findITerm Y] connect $net
        foreach member $group {
            set pin [lindex $member 2]
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
            $pin connect $net
        }
        $buffer setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend inputs [list $x $y [$buffer findITerm A]]
        incr index
    }
    return $inputs
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# root: the port buffer's output, or the port's own net where it has none
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
    utl::error FLW 922 "no port scan_en"
}
set root [$port getNet]
set loads [$root getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
}

# old buffering out
set sinks {}
set buffers {}
scan_enable::collect $root sinks buffers
set old_nets [lmap buffer $buffers {[[$buffer getFirstOutput] getNet] getName}]
foreach buffer $buffers {
    odb::dbInst_destroy $buffer
}
utl::info FLW 923 "scan_en: [llength $sinks] pins, [llength $buffers] buffers taken out"

# leaves
set members [lmap sink $sinks {list {*}[scan_enable::centre $sink] $sink}]
set groups [scan_enable::split $members $scan_enable::leaf_sinks [expr {round($scan_enable::leaf_span_um * $dbu)}]]
set members [scan_enable::drive $groups $scan_enable::leaf_buffer leaf]
utl::info FLW 924 "scan_en: [llength $groups] leaf buffers, at most [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] pins each"

# trunk, level by level
set level 0
while {[llength $members] > $scan_enable::trunk_loads} {
    set groups [scan_enable::split $members $scan_enable::trunk_loads [expr {round($scan_enable::trunk_span_um * $dbu)}]]
    set members [scan_enable::drive $groups $scan_enable::trunk_buffer trunk${level}]
    utl::info FLW 925 "scan_en: [llength $groups] trunk buffers at level $level"
    incr level
}
# One root buffer at the trunk's centre takes the long wire from the port
# buffer on the west edge. Fed straight from the port buffer, the last trunk
# level read up to 797 ps of slew at placement.
set members [scan_enable::drive [list $members] $scan_enable::root_buffer root]
[lindex $members 0 2] connect $root

# nets of the old buffers, left empty
foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
