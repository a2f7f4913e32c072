source $::env(SCRIPTS_DIR)/load.tcl

# one mode's constraints on the routed partition, with the port delays
# counted from the registers' mean clock arrival written out as reference pins
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
write_sdc -no_timestamp $::env(HANDOFF_OUT)
