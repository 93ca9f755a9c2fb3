set sdc_mode func
source [file join [file dirname [info script]] nutmeg_fre.sdc]
