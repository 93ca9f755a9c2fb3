read_db $::env(ECO1_DB)
set listing [open $::env(ECO1_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing
