# Port arcs of the timing models at the block's own conditions
# write_timing_model times the block without the constraints' OCV derates
# (set_timing_derate) and with ideal slews at its pins: with its hand-off
# model, a port's slack at the top was up to 110 ps higher than the flat
# netlist's (run 13's hand-off, SS). The hand-off sessions therefore measure
# every port's arcs twice:
#   - in the abstract session, as the model is written (no derates, no
#     drivers): the nominal figures;
#   - in the func session, under the block's constraints (derates, BUFx2
#     drivers on every input, clocks included): the target figures, and the
#     clock driver's delay without derates, which the top adds in front of
#     the model's clock pin.
# model_derate.py then shifts each of the model's tables (runs/handoff_models.rst).
#
# For each port, transition (rise, fall at the port) and delay (max, min) the
# worst path gives one figure, in ps:
#   input, max   S' = -(arrival at the port) - slack   setup constraint less (T - uncertainty)
#   input, min   H' = (arrival at the port) - slack    hold constraint plus uncertainty
#   output       arrival at the port                   clock to output, from the clock port's edge
# An input's figure differs from the model's constraint by a constant of the
# clock (period and uncertainty), which drops out of the difference between
# the sessions. An output's target is what the model's arc should give after
# the clock driver: model_derate.py reads the model's own table at the port's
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

# One row per port, transition and delay: name direction delay rf clock value.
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
                    set clock [get_property $path endpoint_clock]
                    set at [get_property [lindex $points 0] arrival]
                    set value [expr {$delay eq "max" ? -$at - $slack : $at - $slack}]
                } else {
                    set clock [get_property $path startpoint_clock]
                    set value [get_property [lindex $points end] arrival]
                }
                lappend values [list $name $direction $delay $rf [get_name $clock] $value]
            }
        }
    }
    if {[llength $values] == 0} {
        utl::error FLW 941 "no port paths at $corner"
    }
    return $values
}

# The rising delay from each clock port to the pins it drives, without the
# derates (the mean over those pins), as the driving cell of the constraints
# gives it.
proc nutmeg_model::clock_drivers {corner} {
    sta::find_timing_cmd 1
    set delays {}
    foreach clock [all_clocks] {
        set sum 0.0
        set count 0
        foreach source [get_property $clock sources] {
            # a clock port's net carries the port's name
            set net [get_nets -quiet [get_full_name $source]]
            if {$net eq ""} {
                utl::error FLW 949 "no net named as the clock source [get_full_name $source]"
            }
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                sta::redirect_string_begin
                report_arrival -scene $corner -digits 3 $pin
                set report [sta::redirect_string_end]
                set name [get_name $clock]
                if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
                    utl::error FLW 947 "no rising $name arrival at [get_full_name $pin]: $report"
                }
                set sum [expr {$sum + ($early + $late) / 2.0}]
                incr count
            }
        }
        if {$count == 0} {
            utl::error FLW 948 "the clock [get_name $clock] drives no pin"
        }
        lappend delays [get_name $clock] [expr {$sum / $count}]
    }
    return $delays
}

# The part of each input's driver delay that lies between the port and the
# pins it drives, without the derates, for each transition, late (max) and
# early (min): the model's own pin carries the whole driver delay at the
# top, while the port's figures here count from the port.
proc nutmeg_model::input_drives {corner values} {
    # report_arrival reads arrivals as they stand, without a timing update
    sta::find_timing_cmd 1
    set drives {}
    foreach row $values {
        lassign $row name direction delay rf clock value
        if {$direction ne "input"} {
            continue
        }
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            utl::error FLW 950 "no net named as the input $name"
        }
        set at_port [arrival_of [get_ports $name] $clock $corner $delay $rf]
        set sum 0.0
        set count 0
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set sum [expr {$sum + [arrival_of $pin $clock $corner $delay $rf] - $at_port}]
            incr count
        }
        if {$count == 0} {
            utl::error FLW 951 "the input $name drives no pin"
        }
        lappend drives [list $name drive $delay $rf $clock [expr {$sum / $count}]]
    }
    return $drives
}

# A pin's arrival from the rising edge of a clock, early for min and late for max.
proc nutmeg_model::arrival_of {pin clock corner delay rf} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set report [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) f (\[-0-9.\]+):(\[-0-9.\]+)" $report -> rise_early rise_late fall_early fall_late]} {
        utl::error FLW 952 "no $clock arrival at [get_full_name $pin]: $report"
    }
    return [set ${rf}_[expr {$delay eq "max" ? "late" : "early"}]]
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

# Writes the figures of one session. The target file holds each clock's
# driver delay as rows of direction "clock", and each input's driver delay
# past the port (input_drives) as rows of direction "drive".
proc nutmeg_model::write {path corner kind values {drivers {}} {loads {}} {drives {}}} {
    set stream [open $path w]
    puts $stream "# Port arcs at $corner, $kind figures in ps, outputs' loads in fF;"
    puts $stream "# written by flow/model_derate.tcl, read by flow/model_derate.py."
    puts $stream "port\tdirection\tdelay\ttransition\tclock\tvalue_ps\tload_ff"
    foreach row $values {
        lassign $row name direction delay rf clock value
        set load -
        if {$direction eq "output" && $loads ne {}} {
            if {![dict exists $loads $name]} {
                utl::error FLW 946 "the output $name has no load in the constraints"
            }
            set load [dict get $loads $name]
        }
        puts $stream [join [list $name $direction $delay $rf $clock [format %.3f $value] $load] "\t"]
    }
    foreach row $drives {
        lassign $row name direction delay rf clock value
        puts $stream [join [list $name $direction $delay $rf $clock [format %.3f $value] -] "\t"]
    }
    foreach {clock delay} $drivers {
        puts $stream [join [list $clock clock - rise $clock [format %.3f $delay] -] "\t"]
    }
    close $stream
}
