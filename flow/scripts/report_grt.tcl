source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/scripts/closure.tcl
read_tree_constraints
estimate_parasitics -global_routing
report_slack "global route"
report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_1_grt_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_1_grt_hold.rpt
source $::env(FLOW_DIR)/scripts/local_density.tcl
report_local_density grt
