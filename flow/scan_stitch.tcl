# Chains run from scan_in on the west edge to scan_out on the east edge.
# Chains 0 to 6 take the clk flops in seven bands of equal count, north to
# south, and chain 7 takes every ring_clk flop. Within a chain the order
# snakes through 8 um columns from west to east. Inside a column the flops of
# one clock gate follow each other, since a hop between gated branches of
# different latency needs hold buffers after the tree.
source $::env(FLOW_DIR)/checks.tcl

# spare clusters first, so that their flops join the chains
source $::env(FLOW_DIR)/spare_cells.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set source [driver_of $net]
        if {$source eq "NULL"} {
            return ""
        }
        set inst [$source getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set pin [$inst findITerm CLK]
        } else {
            set pin [$inst getFirstInput]
        }
        if {$pin eq "NULL"} {
            return ""
        }
    }
    return ""
}

# the instance that drives a data pin, through buffers and inverters
proc data_source {pin} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return NULL
        }
        set source [driver_of $net]
        if {$source eq "NULL"} {
            return NULL
        }
        set inst [$source getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set pin [$inst getFirstInput]
    }
    return NULL
}

proc location {inst axis} {
    set box [$inst getBBox]
    if {$axis eq "x"} {
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake {flops column} {
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {[location $flop x] / $column}] $flop
    }
    set order {}
    set upward 1
    foreach key [lsort -integer [dict keys $columns]] {
        set members [lmap flop [dict get $columns $key] {list [[[$flop findITerm CLK] getNet] getName] [location $flop y] $flop}]
        set sorted [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
        foreach member [lsort -index 0 $sorted] {
            lappend order [lindex $member 2]
        }
        set upward [expr {!$upward}]
    }
    return $order
}

# domains
set domains [dict create clk {} ring_clk {}]
set flop_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        utl::error FLW 940 "[$inst getName] is clocked from '$port', neither clk nor ring_clk"
    }
    dict lappend domains $port $inst
    dict set flop_clock $inst $port
}

# A synchronizer's first stage takes its D straight from a flop of the other
# clock. No chain may end on one, since scan_out would then read it.
set first_stages [dict create]
dict for {inst port} $flop_clock {
    set source [data_source [$inst findITerm D]]
    if {$source ne "NULL" && [dict exists $flop_clock $source] && [dict get $flop_clock $source] ne $port} {
        dict set first_stages $inst 1
    }
}

# chains
set column [expr {8 * $dbu}]
set core_flops [lmap flop [dict get $domains clk] {list [location $flop y] $flop}]
set core_flops [lmap member [lsort -integer -index 0 -decreasing $core_flops] {lindex $member 1}]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [snake [lrange $core_flops $first $last] $column]
}
lappend chains [snake [dict get $domains ring_clk] $column]

set stitched 0
set port_buffers 0
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} {
        utl::error FLW 941 "scan chain $chain has no flops"
    }

    # The chain ends on its flop nearest scan_out, so that the wire to the
    # pin loads no flop further in, and never on a synchronizer's first stage.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set end -1
    set nearest 0
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        set distance [expr {abs([location $flop x] - $pin_x) + abs([location $flop y] - $pin_y)}]
        if {![dict exists $first_stages $flop] && ($end < 0 || $distance < $nearest)} {
            set end $index
            set nearest $distance
        }
    }
    if {$end < 0} {
        utl::error FLW 942 "scan chain $chain holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

    # scan_in, through its port buffer where there is one
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach pin [$input getITerms] {
        if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
            set buffered [[[$pin getInst] getFirstOutput] getNet]
            if {$buffered ne "NULL"} {
                set input $buffered
            }
        }
    }
    set previous $input
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getName]"]
            $output connect $previous
        }
    }

    # scan_out, in place of the constant the RTL drives
    set net [$port getNet]
    set source [driver_of $net]
    if {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
        set load [[$source getInst] getFirstInput]
        set constant [$load getNet]
        $load disconnect
        $load connect $previous
    } else {
        # A port that the constant reached directly gets a buffer of its
        # own, as every other output port has, placed on the chain's last
        # flop for detailed placement to legalize.
        set constant $net
        $port disconnect
        set last [lindex $flops end]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        set buffered [odb::dbNet_create $block "scan_out_port_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $buffered
        $port connect $buffered
        set box [$last getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr port_buffers
    }
    set tie [driver_of $constant]
    if {$tie ne "NULL" && [llength [$constant getITerms]] == 1 && ![llength [$constant getBTerms]]} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $constant
    }

    utl::info FLW 943 "scan chain $chain: [llength $flops] flops on [dict get $flop_clock [lindex $flops 0]], ends on [[lindex $flops end] getName]"
    incr stitched [llength $flops]
}
utl::info FLW 944 "$stitched flops stitched, [dict size $first_stages] synchronizer first stages kept off the chain ends"
if {$port_buffers} {
    global_connect
}
utl::info FLW 945 "$port_buffers scan_out port buffers added"

source $::env(FLOW_DIR)/scan_enable_tree.tcl

estimate_parasitics -placement
check_timing_constraints
