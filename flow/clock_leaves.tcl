# Clock net split, run on the built tree before timing repair.
#
# The tree builder clusters the sinks of a large clock net into leaves of at
# most 12 sinks within 20 um, but a small net (a gated branch of a few dozen
# registers, or the ring_clk registers) is built as a bare H-tree with no
# leaf level, so that one buffer can drive 17 registers spread over 56 x 98 um
# (run 6: ring_clk_regs, 159 ps slew at the slow corner with placement
# parasitics; a clk_product leaf of 8 registers over 53 um read 131 ps at
# global route, its eight registers within 30 um of each other but 40 to 50 um
# from their buffer).
#
# Leaf level: every net whose loads are all register or clock-gate clock pins
# (besides the tree builder's dummy loads, which stay on the driver), and
# whose driver and sinks spread over more than 45 um (half perimeter), is
# split: the sinks are grouped, farthest from the driver first, with each
# group's nearest neighbours within 10 um of its first sink, and each group
# that stands more than 10 um from the driver gets a buffer of its own at its
# centre. Where a buffer drives the leaf and a buffer of the tree drives that
# buffer, the new one is its clone, fed from the same net, so that the group
# stays on the same level of the tree; otherwise (behind a clock gate, whose
# ICGx1 would have to drive every clone) it is one BUFx8 more. Sinks near the
# driver stay on it.
#
# Upper level: then every buffer-driven net of the tree with at least four
# loads (the tree's buffers or clock pins) spread over more than 60 um is
# split the same way, with groups of 30 um, for groups more than 20 um from
# the driver; where the driver is fed from a clock gate, each group gets a
# BUFx12f fed from the net itself (one level more). Without that, the root
# buffer behind a clock gate kept the leaf clones of its own subtree: 21 loads
# across the die and 176 ps of slew at the far ones (run 7's second tree). In run 7 the level-1 buffer of the free-running
# branch drove 13 leaf buffers over the west half of the die, and the leaves
# at the west edge, which hold the tick capture registers, saw 66 ps of wire
# delay and 200 ps of slew at their inputs; those registers came 62 to 74 ps
# after the mean clock arrival.

namespace eval nutmeg_leaves {
    variable group_max 12
    variable buffer BUFx8_ASAP7_75t_L
    variable upper_buffer BUFx12f_ASAP7_75t_L
    variable prefix clk
    variable only {}
}

proc nutmeg_leaves::pin_xy {iterm} {
    set xy [$iterm getAvgXY]
    if {[lindex $xy 0] == 0} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [lrange $xy 1 2]
}

# kind leaf: nets whose loads are all clock pins; kind upper: nets of the
# tree whose loads are the tree's own buffers (or clock pins), driven by a
# buffer, with at least min_loads loads
proc nutmeg_leaves::split {kind span_um radius_um near_um min_loads} {
    variable group_max
    variable buffer
    variable upper_buffer
    variable prefix
    variable only
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set span [expr {$span_um * $dbu}]
    set radius [expr {$radius_um * $dbu}]
    set near [expr {$near_um * $dbu}]
    set leaf_master [[ord::get_db] findMaster $buffer]
    set upper_master [[ord::get_db] findMaster $upper_buffer]

    # collect the leaf nets first, since splitting adds nets
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength $only] && [$net getName] ni $only} {
            continue
        }
        set driver ""
        set sinks {}
        set pure 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set master [[$iterm getInst] getMaster]
            # the tree builder's dummy loads stay on the driver
            if {[string match clkload* [[$iterm getInst] getName]]} {
                continue
            }
            set tree_buffer [expr {[[$iterm getMTerm] getName] eq "A"
                && [string match BUF* [$master getName]]
                && [string match clk* [[$iterm getInst] getName]]}]
            if {[$master isBlock] || !([[$iterm getMTerm] getName] eq "CLK" || ($kind eq "upper" && $tree_buffer))} {
                set pure 0
                break
            }
            lappend sinks $iterm
        }
        if {!$pure || $driver eq "" || [llength $sinks] < $min_loads || [llength [$net getBTerms]] > 0} {
            continue
        }
        if {$kind eq "upper" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [pin_xy $driver] x y
        set xs [list $x]
        set ys [list $y]
        foreach iterm $sinks {
            lassign [pin_xy $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set hp [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$hp > $span} {
            lappend leaves [list [$net getName] $driver $sinks]
        }
    }

    set count 0
    set nets 0
    set clones 0
    foreach leaf [lsort -index 0 $leaves] {
        lassign $leaf name driver sinks
        lassign [pin_xy $driver] dx dy
        # sinks with their positions, farthest from the driver first
        set items {}
        set by_label {}
        foreach iterm $sinks {
            lassign [pin_xy $iterm] x y
            set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            dict set by_label $label $iterm
            lappend items [list $label $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
        }
        set items [lsort -index 0 $items]
        set items [lsort -integer -decreasing -index 3 $items]
        set group_index 0
        while {[llength $items] > 0} {
            lassign [lindex $items 0] seed sx sy
            set candidates {}
            foreach item $items {
                lassign $item label x y
                set d [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$d <= $radius} {
                    lappend candidates [list $label $x $y $d]
                }
            }
            set candidates [lrange [lsort -integer -index 3 $candidates] 0 [expr {$group_max - 1}]]
            set labels {}
            set cx 0
            set cy 0
            foreach item $candidates {
                lappend labels [lindex $item 0]
                incr cx [lindex $item 1]
                incr cy [lindex $item 2]
            }
            set n [llength $candidates]
            set cx [expr {$cx / $n}]
            set cy [expr {$cy / $n}]
            set rest {}
            foreach item $items {
                if {[lindex $item 0] ni $labels} {
                    lappend rest $item
                }
            }
            set items $rest
            if {abs($cx - $dx) + abs($cy - $dy) <= $near} {
                continue
            }
            set iterms {}
            foreach label $labels {
                lappend iterms [dict get $by_label $label]
            }
            set buffer_name "${prefix}${kind}_${group_index}_[regsub -all {[^A-Za-z0-9_]} $name _]"
            set driver_inst [$driver getInst]
            # A clone loads the net above the driver, so that net must be
            # driven by a buffer of the tree: a clock gate (ICGx1) there
            # would drive every clone (tried: 900 ps of slew).
            set clonable 0
            if {[string match BUF* [[$driver_inst getMaster] getName]]} {
                set feed [[$driver_inst findITerm A] getNet]
                foreach other [$feed getITerms] {
                    if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
                        set clonable 1
                    }
                }
            }
            if {$clonable} {
                # a clone of the driving buffer, on the same level of the tree
                set new [odb::dbInst_create $block [$driver_inst getMaster] $buffer_name]
                [$new findITerm A] connect [[$driver_inst findITerm A] getNet]
                incr clones
            } else {
                # behind or below a clock gate, one level more
                set new [odb::dbInst_create $block [expr {$kind eq "upper" ? $upper_master : $leaf_master}] $buffer_name]
                [$new findITerm A] connect [$driver getNet]
            }
            set new_net [odb::dbNet_create $block "${buffer_name}_net"]
            $new_net setSigType CLOCK
            [$new findITerm Y] connect $new_net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $new_net
            }
            $new setLocation [expr {$cx - [[$new getMaster] getWidth] / 2}] $cy
            $new setPlacementStatus PLACED
            $new setSourceType TIMING
            incr group_index
            incr count
        }
        if {$group_index > 0} {
            incr nets
        }
    }
    utl::info FLW 960 "$kind level: [llength $leaves] clock nets spread over $span_um um; $nets split by $count buffers ($clones clones of the driving buffer)"
}

if {![info exists ::nutmeg_leaves_no_split]} {
    nutmeg_leaves::split leaf 45.0 10.0 10.0 2
    nutmeg_leaves::split upper 60.0 30.0 20.0 4
}
