# The flow's scan_replace fails on ASAP7, so each DFFHQN takes the SDFH of
# its size and flavour by odb. This runs ahead of initialize_floorplan, so
# that the core is sized from the scan netlist.
source $::env(FLOW_DIR)/checks.tcl

set constraints [file dirname $::env(NUTMEG_SDC)]
check_constraints_match $::env(RESULTS_DIR)/1_synth.odb \
    [list $::env(NUTMEG_SDC) $constraints/func.sdc $constraints/shift.sdc]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en has no net in the netlist"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 902 "no SDFH${size}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set pins {}
    foreach pin {CLK D QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set plain {}
foreach register [all_registers -edge_triggered] {
    set cell [get_property $register ref_name]
    if {![[[sta::sta_to_db_inst $register] getMaster] isBlock] && ![string match SDFH* $cell]} {
        lappend plain "[get_full_name $register] ($cell)"
    }
}
if {[llength $plain]} {
    utl::error FLW 903 "flops without a scan twin: [lrange $plain 0 9]"
}
utl::info FLW 904 "$swapped flops swapped to SDFH, SE on scan_en"
