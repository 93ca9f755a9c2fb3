# Checks that stop the flow. Each ends in utl::error, so the step exits non-zero.

proc check_constraints_match {database constraints} {
    foreach sdc $constraints {
        set log $::env(LOG_DIR)/sdc_names_[file rootname [file tail $sdc]].log
        set ::env(SDC_CHECK_DB) $database
        set ::env(SDC_CHECK_FILE) $sdc
        if {[catch {exec [info nameofexecutable] -exit -no_init -threads 1 \
                $::env(FLOW_DIR)/sdc_names.tcl >& $log}]} {
            utl::error FLW 910 "$sdc names objects that match nothing, or could not be read (see $log)"
        }
        utl::info FLW 911 "every name in $sdc matches"
    }
}

proc check_timing_constraints {} {
    if {![check_setup -verbose]} {
        utl::error FLW 912 "check_setup is not clean: unconstrained endpoints, unclocked registers or missing port delays (see above)"
    }
    utl::info FLW 913 "check_setup is clean"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                    && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults]} {
        utl::error FLW 914 "illegal macro placement: [join $faults {; }]"
    }
    utl::info FLW 915 "[llength $macros] macros placed legally"
}

proc check_supplies {{stage placed}} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        utl::error FLW 916 "[llength $open] supply pins are unconnected: [lrange $open 0 9]"
    }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} {
            utl::error FLW 917 "supply net $net is missing"
        }
        set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            utl::error FLW 918 "$net does not pass check_power_grid: $message"
        }
    }
    utl::info FLW 919 "every supply pin is connected and the grid passes"
}
