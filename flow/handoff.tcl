# Every view is written in a session of one corner. With both corners
# loaded, the fast timing model took the slow clock-to-output, and the
# constraints took another reference register for the port delays than
# sign-off's session at that corner (release 1.2's SS read-back, 0.2 ps over
# its bound).
source $::env(FLOW_VARS)
set corner $env(HANDOFF_CORNER)
set mode $env(HANDOFF_MODE)
define_corners $corner
foreach library $env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $env(HANDOFF_DB)
read_spef -corner $corner $env(HANDOFF_SPEF)

set ::clock_tree_built 1
set sdc_mode $mode
source $env(NUTMEG_ROOT)/constraints/nutmeg_fre.sdc
file mkdir $env(HANDOFF_OUT)
set out $env(HANDOFF_OUT)/nutmeg_fre

# timing model and abstract
if {$mode eq "abstract"} {
    set_clock_latency -source 0 [all_clocks]

    # The model's own figures, without the derates as write_timing_model
    # times it; model_derate.py shifts its tables to the func session's
    # figures (model_derate.tcl).
    source $env(NUTMEG_ROOT)/flow/model_derate.tcl
    unset_timing_derate
    nutmeg_model::write ${out}_${corner}_nominal.tsv $corner nominal [nutmeg_model::measure $corner] \
        [nutmeg_model::output_loads]

    set model ${out}_$corner.lib
    write_timing_model -library_name nutmeg_fre_$corner $model

    # supply pins
    # write_timing_model lists the supplies as signal inputs, which a
    # top-level netlist would leave floating, so they become pg_pins.
    set stream [open $model r]
    set text [read $stream]
    close $stream
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
        utl::error FLW 931 "$model has no nom_voltage"
    }
    set maps {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set type [$bterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set level [expr {$type eq "POWER" ? $voltage : 0.0}]
        set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
        append maps "  voltage_map ($name, $level);\n"
        set group "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $role;\n    \}"
        if {[regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $group text] != 1} {
            utl::error FLW 932 "$model has no single pin group for the supply $name"
        }
    }
    if {[regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$maps" text] != 1} {
        utl::error FLW 933 "no place for the voltage maps in $model"
    }
    set stream [open $model w]
    puts -nonewline $stream $text
    close $stream

    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $out.lef

        # pin cut-outs
        # write_abstract_lef covers each occupied layer whole, the block's own
        # pins included, which leaves the integrator's router no access to
        # them (DRT-0073). Each pin shape, widened by its layer's pitch, is
        # cut out of the cover on its layer. Coordinates are in nm, the
        # LEF's grid.
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set scale [expr {1000.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        set cuts [dict create]
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [$box getTechLayer]
                    set pitch [$layer getPitch]
                    set edges [list [expr {[$box xMin] - [$die xMin] - $pitch}] [expr {[$box yMin] - [$die yMin] - $pitch}] \
                        [expr {[$box xMax] - [$die xMin] + $pitch}] [expr {[$box yMax] - [$die yMin] + $pitch}]]
                    dict lappend cuts [$layer getName] [lmap value $edges {expr {round($value * $scale)}}]
                }
            }
        }

        proc subtract {box cuts} {
            lassign $box x0 y0 x1 y1
            set edges [list $y0 $y1]
            foreach cut $cuts {
                foreach y [list [lindex $cut 1] [lindex $cut 3]] {
                    if {$y > $y0 && $y < $y1} {
                        lappend edges $y
                    }
                }
            }
            set edges [lsort -integer -unique $edges]
            set pieces {}
            foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
                set spans {}
                foreach cut $cuts {
                    lassign $cut left low right high
                    if {$low <= $bottom && $high >= $top} {
                        lappend spans [list $left $right]
                    }
                }
                set x $x0
                foreach span [lsort -integer -index 0 $spans] {
                    lassign $span left right
                    if {$left > $x} {
                        lappend pieces [list $x $bottom [expr {min($left, $x1)}] $top]
                    }
                    set x [expr {max($x, $right)}]
                }
                if {$x < $x1} {
                    lappend pieces [list $x $bottom $x1 $top]
                }
            }
            return $pieces
        }

        set stream [open $out.lef r]
        set text [read $stream]
        close $stream
        if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> section]} {
            utl::error FLW 936 "$out.lef has no obstructions"
        }
        set rebuilt {}
        set layer ""
        foreach line [split [string range $text {*}$section] "\n"] {
            if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
                lappend rebuilt $line
            } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
                set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]
                if {[dict exists $cuts $layer]} {
                    set pieces [subtract $box [dict get $cuts $layer]]
                } else {
                    set pieces [list $box]
                }
                foreach piece $pieces {
                    lappend rebuilt "     RECT  [join [lmap value $piece {format %.3f [expr {$value / 1000.0}]}]] ;"
                }
            } else {
                lappend rebuilt $line
            }
        }
        set text [string replace $text {*}$section [join $rebuilt "\n"]]
        set stream [open $out.lef w]
        puts -nonewline $stream $text
        close $stream
    }
} else {
    # constraints of the mode, resolved
    write_sdc -digits 3 -no_timestamp ${out}_${mode}_$corner.sdc

    # insertion delay
    # The port budgets count from the clock arrival at a reference register
    # (the one nearest the mean), so the model's user needs that arrival.
    set stream [open ${out}_${mode}_${corner}_arrival.tsv w]
    puts $stream "clock\tcorner\treference_pin\tearly_ps\tlate_ps"
    foreach words [list $core $ring] {
        lassign $words -> clock -> pin
        if {$pin eq ""} {
            utl::error FLW 934 "the port budgets of $clock have no reference register"
        }
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 $pin
        set report [sta::redirect_string_end]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
            utl::error FLW 935 "no rising $clock arrival at [get_full_name $pin]: $report"
        }
        puts $stream [join [list $clock $corner [get_full_name $pin] $early $late] "\t"]
    }
    close $stream

    # targets of the timing models: the port arcs under the block's own
    # constraints, from the clock edge (model_derate.tcl)
    if {$mode eq "func"} {
        source $env(NUTMEG_ROOT)/flow/model_derate.tcl
        nutmeg_model::zero_input_delays $corner
        nutmeg_model::write ${out}_${corner}_target.tsv $corner target [nutmeg_model::measure $corner edge]
    }
}
