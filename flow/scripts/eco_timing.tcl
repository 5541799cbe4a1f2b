source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/scripts/closure.tcl
source $::env(FLOW_DIR)/scripts/eco_fixes.tcl
set ::closure_estimates 0
read_tree_constraints

define_process_corner -ext_model_index 0 X

# read_spef without -corner annotates the slow corner alone, and the fast corner's hold repair
# then works on estimated parasitics: the one extraction is read for each corner
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

extract_routed 5_4_eco_routed
report_slack "routed"
report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_4_eco_routed_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_4_eco_routed_hold.rpt

remove_fillers
global_route -start_incremental
set before [instance_state]

remove_dangling_ties
buffer_bare_inputs BUFx2_ASAP7_75t_L
relocate_leaf_drivers 30
split_spread_leaves 45

# slew and capacitance on the routed wires
repair_design_helper

balance_port_registers BUFx4f_ASAP7_75t_L 20 4
close_timing

legalize_changed $before

# every net on a changed cell is routed again
set block [ord::get_db_block]
set placed [instance_state]
set nets [dict create]
set changed 0
dict for {name entry} $placed {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  incr changed
  foreach {pin net} [lindex $entry 3] {
    dict set nets $net 1
  }
  if {[dict exists $before $name]} {
    foreach {pin net} [lindex [dict get $before $name] 3] {
      dict set nets $net 1
    }
  }
}
set destroyed 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed cells changed, wires of $destroyed nets removed"
global_route -end_incremental
report_slack "repaired, with the changed nets unextracted"

# detailed routing runs in a session of its own, since the router alone takes up to 40 GB here
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
