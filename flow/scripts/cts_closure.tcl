source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/scripts/closure.tcl
source $::env(FLOW_DIR)/scripts/eco_fixes.tcl
read_tree_constraints
estimate_parasitics -placement

report_slack "after the tree"
set before [instance_state]
# leaf buffers that the tree left far from their registers, as the routed ECO also does (run 015: the
# formatter's output leaf 50 um from its registers, with 119 ps of slew at their clock pins)
relocate_leaf_drivers 30
split_spread_leaves 45
estimate_parasitics -placement
balance_port_registers BUFx4f_ASAP7_75t_L 20 4
close_timing
legalize_changed $before
estimate_parasitics -placement
report_slack "after closure"
report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/4_3_cts_closure_setup.rpt
orfs_write_db $::env(RESULTS_DIR)/4_3_cts_closure.odb
