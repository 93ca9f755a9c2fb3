# Worst hold at FF under other drivers of the clock ports
# Reads the hand-off views (netlist, FF SPEF, FF func SDC) in sta at the fast
# corner and reports the worst hold slack and the clock arrival at the
# first pin of each clock net, first with the constraints' own driver
# (BUFx2_ASAP7_75t_R, 0 ps input slew), then with stronger drivers and
# slower input slews such as a chip's clock tree would give.
# usage: FLOW_VARS=<ORFS vars.tcl> HANDOFF=<views> sta -no_init -exit scripts/hold_clock_drive.tcl
source $::env(FLOW_VARS)
set views $env(HANDOFF)
define_corners fast
foreach library $env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_verilog $views/nutmeg_fre.v
link_design nutmeg_fre
read_spef -corner fast $views/nutmeg_fre_fast.spef
read_sdc $views/nutmeg_fre_func_fast.sdc

proc show {label} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "hold_clock_drive: no hold path"
        exit 1
    }
    set path [lindex $paths 0]
    set line "hold_clock_drive: $label: worst hold [format %.2f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
    foreach clock {clk ring_clk} {
        set pin [lindex [get_pins -of_objects [get_nets $clock] -filter "direction==input"] 0]
        sta::redirect_string_begin
        report_arrival -digits 2 $pin
        set report [sta::redirect_string_end]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
            puts "hold_clock_drive: no rising $clock arrival at [get_full_name $pin]"
            exit 1
        }
        append line ", $clock $early:$late ps at [get_full_name $pin]"
    }
    puts $line
}

show "BUFx2_ASAP7_75t_R, 0 ps (the constraints)"
foreach cell {BUFx2_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} {
    foreach slew {10 40} {
        set_driving_cell -lib_cell $cell -pin Y -input_transition_rise $slew -input_transition_fall $slew [get_ports {clk ring_clk}]
        show "$cell, $slew ps"
    }
}
