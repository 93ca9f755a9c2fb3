# Parasitics of the database ECO_EXTRACT, extracted with the final report's
# rules. This runs in a session of its own because extract_parasitics drops
# the router's patch wires from the database in memory, and the ECO round
# routes on from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT).odb $::env(ECO_EXTRACT).sdc
source $::env(FLOW_DIR)/final_setup.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF).spef
