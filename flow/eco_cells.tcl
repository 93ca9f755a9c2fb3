# Lists a database's cells, name and master a line, for flow/eco_cone_patch.py:
# ECO_CELLS_DB=DB ECO_CELLS=FILE openroad -exit -no_init flow/eco_cells.tcl
read_db $::env(ECO_CELLS_DB)
set listing [open $::env(ECO_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing
