set sdc_mode shift
source [file join [file dirname [info script]] nutmeg_fre.sdc]
