# Port arcs under the constraints' derates
# write_timing_model times the block without the constraints' OCV derates
# (set_timing_derate): with its hand-off model, a port's slack at the top was
# up to 110 ps higher than the flat netlist's (run 13's hand-off, SS). The
# hand-off session therefore measures every port's arcs twice, with the
# derates and without them, writes the model without them, and
# model_derate.py shifts each of the model's tables: an input's constraint
# by the difference, an output's clock-to-output to the derated figure.
#
# For each port, transition (rise, fall at the port) and delay (max, min) the
# worst path gives one figure, in ps:
#   input, max   S' = -(arrival at the port) - slack   setup constraint less (T - uncertainty)
#   input, min   H' = (arrival at the port) - slack    hold constraint plus uncertainty
#   output       arrival at the port                   clock to output, from the clock port's edge
# An input's figure differs from the model's constraint by a constant of the
# clock (period and uncertainty), which drops out of the difference between
# the two sessions. An output's derated figure is what the model's arc
# should give: model_derate.py reads the model's own table at the port's
# load, since write_timing_model's arc is the late one for min analysis too
# and its table counts the pin's own capacitance again at the top.

namespace eval nutmeg_model {}

proc nutmeg_model::clock_sources {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    return $sources
}

proc nutmeg_model::measure {corner} {
    set sources [clock_sources]
    set values {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $sources} {
            continue
        }
        set direction [get_property $port direction]
        foreach rf {rise fall} {
            foreach delay {max min} {
                if {$direction eq "input"} {
                    set side -${rf}_from
                } else {
                    set side -${rf}_to
                }
                set paths [find_timing_paths $side $port -path_delay $delay -scenes $corner \
                    -group_path_count 1 -endpoint_path_count 1]
                if {[llength $paths] == 0} {
                    continue
                }
                set path [lindex $paths 0]
                set slack [get_property $path slack]
                set points [get_property $path points]
                if {$direction eq "input"} {
                    set end [get_full_name [get_property $path endpoint]]
                    if {[llength [get_ports -quiet $end]] != 0} {
                        utl::error FLW 940 "$name reaches the output $end without a register; a model arc of that kind is not shifted"
                    }
                    set at [get_property [lindex $points 0] arrival]
                    set value [expr {$delay eq "max" ? -$at - $slack : $at - $slack}]
                } else {
                    set value [get_property [lindex $points end] arrival]
                }
                lappend values [list $name $direction $delay $rf $value]
            }
        }
    }
    if {[llength $values] == 0} {
        utl::error FLW 941 "no port paths at $corner"
    }
    return $values
}

# Each output's external load, from the constraints as written out.
proc nutmeg_model::output_loads {} {
    set path /tmp/nutmeg_model_loads.[pid].sdc
    write_sdc -no_timestamp $path
    set stream [open $path r]
    set text [read $stream]
    close $stream
    file delete $path
    set loads [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^set_load\s+(?:-pin_load\s+)?([-0-9.eE]+)\s+\[get_ports \{?([^{}]+?)\}?\]$} $line -> load name]} {
            dict set loads $name $load
        } elseif {[string match "set_load*" $line]} {
            utl::error FLW 945 "unparsed load: $line"
        }
    }
    return $loads
}

# Writes one row per port, transition and delay: the figure with the
# derates and without them, and an output's external load, from which
# model_derate.py finds the model's own figure.
proc nutmeg_model::write {path corner derated nominal loads} {
    set base [dict create]
    foreach row $nominal {
        lassign $row name direction delay rf value
        dict set base "$name $delay $rf" $value
    }
    if {[llength $derated] != [llength $nominal]} {
        utl::error FLW 942 "[llength $derated] port arcs with the derates, [llength $nominal] without"
    }
    set stream [open $path w]
    puts $stream "# Port arcs at $corner with the constraints' derates and without them, in ps,"
    puts $stream "# and outputs' loads in fF; written by flow/model_derate.tcl, read by flow/model_derate.py."
    puts $stream "port\tdirection\tdelay\ttransition\tderated_ps\tnominal_ps\tload_ff"
    foreach row $derated {
        lassign $row name direction delay rf value
        if {![dict exists $base "$name $delay $rf"]} {
            utl::error FLW 943 "$name $delay $rf has a path with the derates only"
        }
        set load -
        if {$direction eq "output"} {
            if {![dict exists $loads $name]} {
                utl::error FLW 946 "the output $name has no load in the constraints"
            }
            set load [dict get $loads $name]
        }
        puts $stream [join [list $name $direction $delay $rf [format %.3f $value] \
            [format %.3f [dict get $base "$name $delay $rf"]] $load] "\t"]
    }
    close $stream
}
