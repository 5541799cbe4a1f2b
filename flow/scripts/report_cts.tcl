source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(FLOW_DIR)/scripts/local_density.tcl
report_local_density cts
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/scripts/report_clock.tcl

# endpoint classes, failing and within 5% of the period
source $::env(FLOW_DIR)/scripts/endpoint_classes.tcl
report_endpoint_classes cts [expr {0.05 * [get_property [get_clocks clk] period]}]

