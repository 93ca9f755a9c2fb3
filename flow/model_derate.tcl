# Port arcs of the timing models at the block's own conditions
# write_timing_model times the block without the constraints' OCV derates
# (set_timing_derate) and with ideal slews at its pins: with its hand-off
# model, a port's slack at the top was up to 110 ps higher than the flat
# netlist's (run 13's hand-off, SS). The hand-off sessions therefore measure
# every port's arcs twice:
#   - in the abstract session, as the model is written (no derates, no
#     drivers): the nominal figures;
#   - in the func session, under the block's constraints (derates, BUFx2
#     drivers on every input, clocks included) with the input delays set to
#     zero: the target figures, which count from the clock edge and hold the
#     drivers' delay into the block's own wires;
# and the top session (handoff_top.tcl) times the drivers of the
# constraints into the written model's pins, as a top-level timer sees them:
# each clock port's driver delay to the model's clock pin, and each input's to
# its pin. The model's pin capacitance is lumped, so the top's driver delay
# is not the flat netlist's (ring_clk, 21.3 fF: 70.2 ps at the top against
# 72.4 ps flat to the pins it drives, run 14's hand-off at SS), which
# run 14's read-back showed as up to 3.5 ps of overstated port slack.
# model_derate.py then shifts each of the model's tables (runs/handoff_models.rst).
#
# For each port, transition (rise, fall at the port) and delay (max, min) the
# worst path gives one figure, in ps:
#   input, max   S = -(input delay) - slack    setup constraint less (T - uncertainty)
#   input, min   H = (input delay) - slack     hold constraint plus uncertainty
#   output       arrival at the port            clock to output, from the clock port's edge
# With no driver (abstract session) the input delay is the arrival at the
# port. An input's figure differs from the model's constraint by a constant
# of the clock (period and uncertainty), which drops out of the difference
# between the sessions. An output's target is what the model's arc should
# give after the top's clock driver: model_derate.py reads the model's own
# table at the port's load, since write_timing_model's arc is the late one for
# min analysis too and its table counts the pin's own capacitance again at the
# top.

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
# An input's figure counts from the arrival at the port (from port), which is
# the input delay in a session without input drivers, or from the clock edge
# (from edge) in a session whose input delays zero_input_delays set to zero.
proc nutmeg_model::measure {corner {from port}} {
    if {$from ni {port edge}} {
        utl::error FLW 953 "port figures count from the port or the edge, not $from"
    }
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
                    set at [expr {$from eq "port" ? [get_property [lindex $points 0] arrival] : 0.0}]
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

# Sets every timed input's delay to zero, min and max, against the clocks
# that it has now, so that arrivals past it count from the clock edge. An
# input delay from a falling edge is an error, since the model's arcs start
# at the rising one. The clocks are those of the arrivals at corner.
proc nutmeg_model::zero_input_delays {corner} {
    sta::find_timing_cmd 1
    set sources [clock_sources]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $sources} {
            continue
        }
        sta::redirect_string_begin
        report_arrival -scene $corner $port
        set report [sta::redirect_string_end]
        foreach {match clock edge} [regexp -all -inline {\((\S+) ([\^v])\)} $report] {
            if {$edge eq "v"} {
                utl::error FLW 954 "$name has an input delay from the falling edge of $clock"
            }
        }
        foreach {match clock} [regexp -all -inline {\((\S+) \^\)} $report] {
            set_input_delay 0 -clock $clock $port
        }
    }
    sta::find_timing_cmd 1
}

# The top's driver delays, in a session whose top instantiates the model as
# u_block: each clock's rising delay to the model's clock pin, and each
# input's to the model's pin for each transition, late (max) and early (min),
# with the input delays at zero. Rows as measure gives them, of direction
# clock and drive.
proc nutmeg_model::top_drivers {corner} {
    sta::find_timing_cmd 1
    set sources [clock_sources]
    set rows {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach source [get_property $clock sources] {
            set pin [get_pins -quiet u_block/[get_full_name $source]]
            if {$pin eq ""} {
                utl::error FLW 947 "the model has no clock pin [get_full_name $source]"
            }
            sta::redirect_string_begin
            report_arrival -scene $corner -digits 3 $pin
            set report [sta::redirect_string_end]
            if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
                utl::error FLW 948 "no rising $name arrival at [get_full_name $pin]: $report"
            }
            lappend rows [list [get_full_name $source] clock max rise $name $late]
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $sources} {
            continue
        }
        set pin [get_pins -quiet u_block/$name]
        if {$pin eq ""} {
            utl::error FLW 950 "the model has no pin $name"
        }
        sta::redirect_string_begin
        report_arrival -scene $corner $pin
        set report [sta::redirect_string_end]
        foreach {match clock} [regexp -all -inline {\((\S+) \^\)} $report] {
            foreach rf {rise fall} {
                foreach delay {max min} {
                    lappend rows [list $name drive $delay $rf $clock [arrival_of $pin $clock $corner $delay $rf]]
                }
            }
        }
    }
    return $rows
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

# Writes the figures of one session: the port rows of measure, or the clock
# and drive rows of top_drivers.
proc nutmeg_model::write {path corner kind values {loads {}}} {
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
    close $stream
}
