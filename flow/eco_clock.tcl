# Port registers to the mean clock arrival, from extracted parasitics.
#
# Run 8's tree met the port-register skew at placement estimates (-48 to
# +40 ps), but extracted, the tick capture registers at the west edge came
# 5 to 82 ps after the mean at the slow corner and the trigger output
# registers, behind their clock gate at the east edge, 53 to 68 ps before
# it. Only the leaves that drive port registers change, since moving a whole
# branch moved the internal registers on it too (taking the delay buffers
# above the tick registers' branch out cost 112 ps of setup on paths into
# it). Where a leaf also clocks other registers, its port registers move to
# a clone of the leaf buffer, placed at their centre, and the clone is what
# changes. The leaf buffer of a late leaf is fed from the net as many levels up
# as brings its port registers' middle nearest the mean, never past a clock
# gate, and an early leaf gets buffers in series ahead of its leaf buffer,
# each step only while every register of the leaf stays within bound_ps of
# the mean. A level counts as the slow-corner delay of its buffer, and an
# inserted buffer as the leaf buffer's own, both as timed before any change.
# A leaf is fed only from a net that already reaches within reach_um of it:
# run 12 hung nine west-edge leaves on the root net, whose one load stood at
# the die's centre, and the root's long new wires made every other register
# later (estimated -101.4 ps at a tick capture register, -8.3 ps predicted).
# Leaves whose port registers' middle lies within near_ps of the mean stay:
# the changed nets are timed on placement estimates until they are routed,
# and on run 9 such a step moved u_tick.capture_valid from +19.9 ps
# (extracted) to -44.0 ps (estimated), for 47 ps allowed.
namespace eval nutmeg_eco {
    variable bound_ps 30.0
    variable near_ps 25.0
    variable reach_um 20.0
    variable buffer BUFx8_ASAP7_75t_L
}

# slow-corner clock arrival at a pin of the tree, in ps
proc nutmeg_eco::arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    return [sta::time_sta_ui [dict get $times clk slow]]
}

# the cells above a register's clock pin, nearest first
proc nutmeg_eco::chain {name} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
    set cells {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend cells [$inst getName]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            break
        }
    }
    return $cells
}

proc nutmeg_eco::ports {} {
    variable bound_ps
    variable near_ps
    variable reach_um
    variable buffer
    set block [ord::get_db_block]
    set names [nutmeg_ports::registers]
    set mean [mean_clock_arrival clk slow]
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]

    # port registers by the leaf buffer that drives them
    set offset {}
    set chains {}
    set leaves {}
    dict for {pin corners} $latencies {
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {$name ni $names} {
            continue
        }
        dict set offset $name [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
        set cells [chain $name]
        dict set chains $name $cells
        dict lappend leaves [lindex $cells 0] $name
    }

    # slow-corner delay of each buffer above a port register, before any change
    set delay {}
    dict for {name cells} $chains {
        foreach cell $cells {
            if {![dict exists $delay $cell] && [string match BUF* [[[$block findInst $cell] getMaster] getName]]} {
                dict set delay $cell [expr {[arrival $cell/Y] - [arrival $cell/A]}]
            }
        }
    }

    set moved 0
    set inserted 0
    set cloned 0
    dict for {leaf members} $leaves {
        set values {}
        foreach name $members {
            lappend values [dict get $offset $name]
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set middle [expr {($low + $high) / 2}]
        if {abs($middle) <= $near_ps || ![dict exists $delay $leaf]} {
            continue
        }
        set leaf_inst [$block findInst $leaf]
        set cells [dict get $chains [lindex $members 0]]

        # Other sinks on the leaf keep their clock: the port registers move
        # to a clone of the leaf buffer at their centre.
        set sinks [llength [[[$leaf_inst findITerm Y] getNet] getITerms]]
        if {$sinks - 1 > [llength $members]} {
            set clone [odb::dbInst_create $block [$leaf_inst getMaster] "eco_portleaf_[regsub -all {[^A-Za-z0-9_]} $leaf _]"]
            set clone_net [odb::dbNet_create $block "[$clone getName]_net"]
            $clone_net setSigType CLOCK
            [$clone findITerm A] connect [[$leaf_inst findITerm A] getNet]
            [$clone findITerm Y] connect $clone_net
            set x 0
            set y 0
            foreach name $members {
                set register [$block findInst $name]
                set clock [$register findITerm CLK]
                $clock disconnect
                $clock connect $clone_net
                set box [$register getBBox]
                incr x [$box xMin]
                incr y [$box yMin]
            }
            $clone setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            $clone setPlacementStatus PLACED
            $clone setSourceType TIMING
            set leaf_inst $clone
            incr cloned
        }

        if {$middle > 0} {
            # late: the leaf buffer is fed from a net higher up the tree,
            # never past a clock gate
            set best 0
            set best_step 0.0
            set step 0.0
            set leaf_box [$leaf_inst getBBox]
            for {set level 1} {$level < [llength $cells]} {incr level} {
                set cell [lindex $cells $level]
                if {![dict exists $delay $cell]} {
                    break
                }
                set box [[$block findInst $cell] getBBox]
                set distance [expr {(abs([$box xMin] - [$leaf_box xMin]) + abs([$box yMin] - [$leaf_box yMin])) / 1000.0}]
                if {$distance > $reach_um} {
                    break
                }
                set step [expr {$step + [dict get $delay $cell]}]
                if {abs($middle - $step) < abs($middle - $best_step) && $low - $step >= -$bound_ps} {
                    set best $level
                    set best_step $step
                }
            }
            if {!$best} {
                continue
            }
            set feed [[[$block findInst [lindex $cells $best]] findITerm A] getNet]
            set input [$leaf_inst findITerm A]
            $input disconnect
            $input connect $feed
            incr moved
            utl::info FLW 983 [format "%s fed from %s, %d levels up (%.1f ps); its %d port registers were at %.1f to %.1f ps" \
                [$leaf_inst getName] [$feed getName] $best $best_step [llength $members] $low $high]
        } else {
            # early: buffers in series ahead of the leaf buffer, each counted
            # as the leaf buffer's own delay
            set step [dict get $delay $leaf]
            set count 0
            while {abs($middle + ($count + 1) * $step) < abs($middle + $count * $step)
                   && $high + ($count + 1) * $step <= $bound_ps && $count < 6} {
                incr count
            }
            if {!$count} {
                continue
            }
            set input [$leaf_inst findITerm A]
            set feed [$input getNet]
            set box [$leaf_inst getBBox]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] \
                    "eco_portdelay_${index}_[regsub -all {[^A-Za-z0-9_]} [$leaf_inst getName] _]"]
                set out [odb::dbNet_create $block "[$inst getName]_net"]
                $out setSigType CLOCK
                [$inst findITerm A] connect $feed
                [$inst findITerm Y] connect $out
                $inst setLocation [$box xMin] [$box yMin]
                $inst setPlacementStatus PLACED
                $inst setSourceType TIMING
                set feed $out
            }
            $input disconnect
            $input connect $feed
            incr inserted $count
            utl::info FLW 985 [format "%d buffers of %.1f ps ahead of %s; its %d port registers were at %.1f to %.1f ps" \
                $count $step [$leaf_inst getName] [llength $members] $low $high]
        }
        foreach name $members {
            set shift [expr {$middle > 0 ? -$best_step : $count * $step}]
            dict set offset $name [expr {[dict get $offset $name] + $shift}]
        }
    }
    set values [dict values $offset]
    utl::info FLW 982 [format "%d leaf buffers cloned for their port registers, %d fed from higher up, %d delay buffers put in; port registers now %.1f to %.1f ps (predicted)" \
        $cloned $moved $inserted [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

nutmeg_eco::ports

# Clock leaves whose sinks see more than 55 ps of slew at the slow corner
# are only reported. Splitting them here by clones of their driver
# (clock_leaves.tcl) left the drivers' own pins without a global-route guide
# on run 9 (DRT-0222 at clkbuf_4_14__f_u_tick.clk4/Y and
# clkbuf_4_9__f_u_tick.clk5/Y), which stopped the detailed route.
set slow {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 55.0} {
        dict set slow [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
}
utl::info FLW 987 "[dict size $slow] clock leaves over 55 ps of slew at the slow corner: [lsort [dict keys $slow]]"

# Their drivers take the SLVT flavour of their own master instead: the same
# footprint, so no cell moves and the leaf's wires stay, and a stronger pull
# for the same load. On run 9 both leaves were driven by BUFx16f_ASAP7_75t_L,
# the largest clock buffer there is, and sign-off read 65.7 ps at 6 of their
# sinks at the typical corner (60 allowed).
set swapped 0
foreach name [lsort [dict keys $slow]] {
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regsub {_(L|R)$} $master {_SL} faster]} {
            continue
        }
        set new [[ord::get_db] findMaster $faster]
        if {$new eq "NULL"} {
            utl::warn FLW 989 "no $faster for [$inst getName]"
            continue
        }
        $inst swapMaster $new
        incr swapped
        utl::info FLW 988 "[$inst getName] on $name: $master to $faster"
    }
}
# A leaf driver that the tree left far from its sinks moves to their centre,
# since the leaf's own wire then sets their slew. On run 9 both slow leaves
# were driven from x = 66.7 um for sinks at x = 98 to 103 um.
set moved 0
foreach name [lsort [dict keys $slow]] {
    set net [[ord::get_db_block] findNet $name]
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$driver eq "" || [llength $xs] == 0} {
        continue
    }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set box [$driver getBBox]
    set from [format "%.1f %.1f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    $driver setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    incr moved
    utl::info FLW 991 [format "%s moved from %s um to the middle of its %d sinks (%.1f %.1f um)" \
        [$driver getName] $from [llength $xs] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

set worst 0.0
foreach pin [sta::all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
utl::info FLW 990 [format "%d leaf drivers swapped, %d moved; worst register clock pin slew %.1f ps at the slow corner, before the moved ones are estimated" $swapped $moved $worst]
