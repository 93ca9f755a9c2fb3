# Top session of the hand-off, one corner, in sta: the written timing model
# under a top that only wires its ports out, with the block's func
# constraints as written for the hand-off at its corner on the top's
# ports and without their derates, as the read-back's top times it. It
# records the delay of each driver of the constraints into the model's
# lumped pin, which model_derate.py takes in place of the flat netlist's
# driver delay (model_derate.tcl).
source $::env(FLOW_VARS)
if {[info commands utl::error] eq ""} {
    namespace eval utl {}
    proc utl::error {tool id message} {
        puts "\[ERROR $tool-$id\] $message"
        exit 1
    }
}
set corner $env(HANDOFF_CORNER)
set out $env(HANDOFF_OUT)/nutmeg_fre
source $env(NUTMEG_ROOT)/flow/model_derate.tcl

define_corners $corner
foreach library $env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_liberty -corner $corner ${out}_$corner.lib

# the top: every port of the model, wired out under its own name
set cell [get_lib_cells -quiet nutmeg_fre_$corner/nutmeg_fre]
if {$cell eq ""} {
    utl::error FLW 960 "${out}_$corner.lib has no cell nutmeg_fre"
}
set names {}
set declarations {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set name [get_name $port]
    set width ""
    if {[$port is_bus]} {
        set indices {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [get_name [$members next]]
            if {![regexp {\[(\d+)\]$} $member -> index]} {
                utl::error FLW 961 "unparsed bus member $member of $name"
            }
            lappend indices $index
        }
        $members finish
        set width " \[[lindex $indices 0]:[lindex $indices end]\]"
    }
    lappend names $name
    lappend declarations "  $direction$width $name;"
}
$ports finish
set top [file tempfile top_path .v]
puts $top "module nutmeg_fre_top ([join $names {, }]);"
puts $top [join $declarations "\n"]
puts $top "  nutmeg_fre u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_path
file delete $top_path
link_design nutmeg_fre_top

# the func constraints, on the top's ports: the port delays lose their
# reference pins, which lie inside the block, since the input delays are set
# to zero below and the outputs' are not read here
set stream [open ${out}_func_$corner.sdc r]
set text [string map [list "\\\n" ""] [read $stream]]
close $stream
set sdc [file tempfile sdc_path .sdc]
foreach line [split $text "\n"] {
    if {[string match "current_design *" $line]} {
        continue
    }
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    if {[string match "*get_pins*" $line] || [string match "*get_cells*" $line] || [string match "*get_nets*" $line]} {
        utl::error FLW 962 "a constraint on the block's inside: $line"
    }
    puts $sdc $line
}
close $sdc
read_sdc $sdc_path
file delete $sdc_path
unset_timing_derate

nutmeg_model::zero_input_delays $corner
nutmeg_model::write ${out}_${corner}_top.tsv $corner top [nutmeg_model::top_drivers $corner]
