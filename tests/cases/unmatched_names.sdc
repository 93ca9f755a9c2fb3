source [file join [file dirname [info script]] .. .. constraints nutmeg_fre.sdc]

# a misspelt port, which the flow must refuse
set_false_path -from [get_ports tick_vaild]
