# Standard-cell power of each activity window, and the idle and quarter-load
# ratios against full load. Run by openroad with POWER_ACTIVITY, POWER_LIBS,
# POWER_SDC, POWER_SPEF (empty for a placement estimate), POWER_SCOPE and
# POWER_OUT (a folder for the reports) in the environment. The activity list
# names the database that the simulation netlist came from and each window's
# VCD, relative to the list's folder.
proc fail {text} {
    puts "power_ratios: FAIL $text"
    exit 1
}

foreach name {POWER_ACTIVITY POWER_LIBS POWER_SDC POWER_SPEF POWER_SCOPE POWER_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_SDC) $::env(POWER_SPEF) $::env(POWER_ACTIVITY)] {
    if {$file ne "" && ![file isfile $file]} {
        fail "missing file $file"
    }
}

# activity list
set activity [dict create]
set folder [file dirname $::env(POWER_ACTIVITY)]
set list [open $::env(POWER_ACTIVITY)]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
        continue
    }
    if {[llength $line] != 2} {
        fail "cannot read activity line: $line"
    }
    lassign $line window file
    dict set activity $window [file join $folder $file]
}
close $list
foreach window {database workload idle quarter} {
    if {![dict exists $activity $window]} {
        fail "no $window in $::env(POWER_ACTIVITY)"
    }
    if {![file isfile [dict get $activity $window]]} {
        fail "missing file [dict get $activity $window]"
    }
}

# VCD headers and activity
# A window must declare wires and regs only. read_vcd warns about other types
# and goes on, but takes the identifier after a real value for a time or a
# value change. A window without value changes must fail as well, since its
# clock power still comes from the SDC.
foreach window {workload idle quarter} {
    set vcd [dict get $activity $window]
    set types [dict create]
    set stream [open $vcd]
    while {[gets $stream line] >= 0 && ![regexp {^\s*\$enddefinitions\M} $line]} {
        if {[regexp {^\s*\$var\s+(\S+)} $line -> type]} {
            dict incr types $type
        }
    }
    if {[eof $stream]} {
        fail "no \$enddefinitions in $vcd"
    }
    dict for {type count} $types {
        if {$type ni {wire reg}} {
            fail "$vcd declares $count $type variables, which read_vcd cannot read"
        }
    }
    if {[dict size $types] == 0} {
        fail "$vcd declares no variables"
    }

    set times 0
    set changed 0
    while {!$changed && [gets $stream line] >= 0} {
        if {[string match "#*" $line]} {
            incr times
        } elseif {$times > 1 && [string trim $line] ne ""} {
            set changed 1
        }
    }
    close $stream
    if {!$changed} {
        fail "no value changes in $vcd after its first values"
    }
}

file mkdir $::env(POWER_OUT)

# design at the typical corner
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
read_db [dict get $activity database]
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "power_ratios: note: parasitics estimated from placement, no SPEF given"
}

# Instances take the names under which the simulation netlist was written,
# since the flow's escaped names do not survive a VCD scope. The SPEF is
# read before, as it names nets and instances as the database does. The old
# names are kept in instances.txt for the operand toggle count.
set names [open [file join $::env(POWER_OUT) instances.txt] w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $names "cell_[$inst getId] [$inst getName]"
    $inst rename "cell_[$inst getId]"
}
close $names

set pins [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]
set results [dict create]
foreach window {workload idle quarter} {
    set log [file join $::env(POWER_OUT) $window.power.txt]
    set annotation_log [file join $::env(POWER_OUT) $window.annotation.txt]
    if {[catch {read_vcd -scope $::env(POWER_SCOPE) [dict get $activity $window]} message]} {
        fail "read_vcd cannot read [dict get $activity $window]: $message"
    }
    report_activity_annotation > $annotation_log
    report_power -digits 6 > $log

    set power [dict create]
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
            dict set power $group $total
        }
    }
    close $stream
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![dict exists $power $group]} {
            fail "report_power for $window has no $group line, see $log"
        }
    }

    set stream [open $annotation_log]
    set annotation [read $stream]
    close $stream
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated]} {
        fail "no VCD annotation for $window, see $annotation_log"
    }
    set cells [expr {1000.0 * ([dict get $power Sequential] + [dict get $power Combinational] + [dict get $power Clock])}]
    set macros [expr {1000.0 * [dict get $power Macro]}]
    puts [format "power_ratios: %-8s standard cells %.3f mW, macros %.3f mW, %d of %d pins annotated" \
        $window $cells $macros $annotated $pins]
    if {$annotated < 0.95 * $pins} {
        fail "the $window activity annotates only $annotated of $pins pins"
    }
    dict set results $window $cells
}

# ratios against full load
set full [dict get $results workload]
if {$full <= 0} {
    fail "no standard-cell power at full load"
}
puts [format "power_ratios: full load %.3f mW of standard-cell power (workload window)" $full]
set misses 0
foreach {window limit} {idle 15.0 quarter 60.0} {
    set ratio [expr {100.0 * [dict get $results $window] / $full}]
    set verdict PASS
    if {$ratio > $limit} {
        set verdict FAIL
        incr misses
    }
    puts [format "power_ratios: %s %s %.1f%% of full load, limit %g%%" $verdict $window $ratio $limit]
}
if {$misses} {
    exit 1
}
