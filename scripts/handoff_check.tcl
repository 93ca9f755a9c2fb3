# The database, lef and original steps need openroad. The others run in sta,
# as the integrator's timer would.
source $::env(FLOW_VARS)
set step $env(HANDOFF_STEP)
set views $env(HANDOFF_VIEWS)
set out $env(HANDOFF_CHECK_OUT)

proc table {name header} {
    set stream [open $::out/$name w]
    puts $stream [join $header "\t"]
    return $stream
}

proc row {stream args} {
    puts $stream [join $args "\t"]
}

proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
}

# worst setup and hold slack of every port but the clocks, in ps
proc port_slacks {name corners} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set stream [table $name {port direction corner setup_ps hold_ps}]
    foreach port [concat [all_inputs] [all_outputs]] {
        set port_name [get_full_name $port]
        if {$port_name in $sources} {
            continue
        }
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach corner $corners {
            set slacks {}
            foreach delay {max min} {
                set worst none
                foreach path [find_timing_paths $side $port -path_delay $delay -scenes $corner \
                        -group_path_count 1 -endpoint_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "none" || $slack < $worst} {
                        set worst $slack
                    }
                }
                lappend slacks $worst
            }
            row $stream $port_name $direction $corner {*}$slacks
        }
    }
    close $stream
}

# Reads a file between marker lines, so that the caller can hold every
# warning of that read against it.
proc marked_read {label command} {
    puts "HANDOFF BEGIN $label"
    if {[catch {uplevel #0 $command} message]} {
        puts "HANDOFF ERROR $label: $message"
        exit 1
    }
    puts "HANDOFF END $label"
}

switch $step {
    database {
        read_db $env(HANDOFF_CHECK_DB)
        set block [ord::get_db_block]
        set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
        set stream [table database.tsv {kind name type direction layer x0 y0 x1 y1}]
        set die [$block getDieArea]
        row $stream die [$block getName] - - - 0 0 [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    row $stream pin [$bterm getName] [string tolower [$bterm getSigType]] \
                        [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
                        [expr {([$box xMin] - [$die xMin]) / $dbu}] [expr {([$box yMin] - [$die yMin]) / $dbu}] \
                        [expr {([$box xMax] - [$die xMin]) / $dbu}] [expr {([$box yMax] - [$die yMin]) / $dbu}]
                }
            }
        }
        close $stream
    }
    lef {
        read_lef $env(TECH_LEF)
        marked_read lef [list read_lef $views/nutmeg_fre.lef]
        set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
        set stream [table lef.tsv {kind name type direction layer x0 y0 x1 y1}]
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {![$master isBlock]} {
                    continue
                }
                row $stream size [$master getName] - - - 0 0 \
                    [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]
                foreach mterm [$master getMTerms] {
                    foreach mpin [$mterm getMPins] {
                        foreach box [$mpin getGeometry] {
                            row $stream pin [$mterm getName] [string tolower [$mterm getSigType]] \
                                [string tolower [$mterm getIoType]] [[$box getTechLayer] getName] \
                                [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                                [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
                        }
                    }
                }
                foreach box [$master getObstructions] {
                    row $stream obstruction - - - [[$box getTechLayer] getName] \
                        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
                }
            }
        }
        close $stream
    }
    liberty {
        set corner $env(HANDOFF_CORNER)
        marked_read liberty [list read_liberty $views/nutmeg_fre_$corner.lib]
        set stream [table liberty_$corner.tsv {kind cell name direction related role}]
        foreach cell [get_lib_cells */*] {
            set cell_name [get_name $cell]
            # the cell's own iterator, since get_lib_pins leaves out supply pins
            set ports [$cell liberty_port_iterator]
            while {[$ports has_next]} {
                set port [$ports next]
                set bits [list $port]
                if {[$port is_bus]} {
                    set bits {}
                    set members [$port member_iterator]
                    while {[$members has_next]} {
                        lappend bits [$members next]
                    }
                    $members finish
                }
                foreach bit $bits {
                    row $stream port $cell_name [get_name $bit] [get_property $bit direction] - -
                }
            }
            $ports finish
            foreach arc [lindex [get_timing_edges -of_objects $cell] 0] {
                set from [$arc from]
                set from_name [expr {$from eq "NULL" ? "-" : [get_name $from]}]
                row $stream arc $cell_name [get_name [$arc to]] - $from_name [$arc role]
            }
        }
        close $stream
    }
    model {
        set corner $env(HANDOFF_CORNER)
        read_corner_libraries $corner
        # the late model for max analysis, the early one for min
        marked_read liberty [list read_liberty -corner $corner -max $views/nutmeg_fre_$corner.lib]
        marked_read liberty_early [list read_liberty -corner $corner -min $views/nutmeg_fre_${corner}_early.lib]
        read_verilog $out/model_top.v
        link_design nutmeg_fre_top
        marked_read sdc [list read_sdc $out/model_top_$corner.sdc]
        port_slacks model_$corner.tsv $corner
    }
    flat {
        set mode $env(HANDOFF_MODE)
        set corner $env(HANDOFF_CORNER)
        read_corner_libraries $corner
        read_verilog $views/nutmeg_fre.v
        link_design nutmeg_fre
        read_spef -corner $corner $views/nutmeg_fre_$corner.spef
        report_parasitic_annotation -report_unannotated
        marked_read sdc [list read_sdc $views/nutmeg_fre_${mode}_$corner.sdc]
        write_sdc -digits 3 -no_timestamp $out/flat_${mode}_$corner.sdc
        port_slacks flat_${mode}_$corner.tsv $corner
    }
    original {
        set mode $env(HANDOFF_MODE)
        set corner $env(HANDOFF_CORNER)
        read_corner_libraries $corner
        read_db $env(HANDOFF_CHECK_DB)
        read_spef -corner $corner $env(HANDOFF_CHECK_SPEF)
        set ::clock_tree_built 1
        set ::sdc_mode $mode
        source $env(NUTMEG_ROOT)/constraints/nutmeg_fre.sdc
        write_sdc -digits 3 -no_timestamp $out/original_${mode}_$corner.sdc
        port_slacks original_${mode}_$corner.tsv $corner
    }
    default {
        puts "handoff_check: no step $step"
        exit 2
    }
}
