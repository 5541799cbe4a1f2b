# Each mode's constraints as the sign-off reads them on the final database, with the port budgets
# counted from this layout's mean clock arrival
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
read_sdc $::env(FLOW_DIR)/sdc/csid_$::env(SDC_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(RESULTS_DIR)/csid_$::env(SDC_MODE).sdc
puts "views: csid_$::env(SDC_MODE).sdc written"
