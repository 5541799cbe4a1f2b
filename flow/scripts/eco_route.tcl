source $::env(SCRIPTS_DIR)/load.tcl
# With ROUTE_SNAPSHOTS = 1 the router writes the database after each of its passes into
# 5_5_snapshots, so that a stopped route leaves one; ECO_ROUTE_RESUME = 1 starts from the newest
# of them with its wires kept. That resumed a small example design of the flow's own to zero
# violations, but on csid (run 023) the router reported DRT-1231 (an SI pin of two scan flops
# without an access point) in its first pass from the snapshot, so a stopped route of csid is
# run again from 5_4_eco_edit.odb.
set snapshot_dir [file join $::env(RESULTS_DIR) 5_5_snapshots]
proc newest_snapshot {dir} {
  set best ""
  set best_iter -1
  foreach path [glob -nocomplain [file join $dir drt_iter*.odb]] {
    if {[regexp {drt_iter([0-9]+)\.odb$} $path -> iter] && $iter > $best_iter} {
      set best $path
      set best_iter $iter
    }
  }
  return $best
}
if {[env_var_equals ECO_ROUTE_RESUME 1]} {
  set snapshot [newest_snapshot $snapshot_dir]
  if {$snapshot eq ""} {
    error "eco: ECO_ROUTE_RESUME is set and $snapshot_dir holds no snapshot"
  }
  puts "eco: resuming from $snapshot"
  load_design [file join 5_5_snapshots [file tail $snapshot]] 5_1_grt.sdc
  set ::env(ECO_ROUTE_KEEP_WIRES) 1
} else {
  load_design 5_4_eco_edit.odb 5_1_grt.sdc
}

# The router is given the changed database with every signal wire removed and the guides kept. Run on
# the routed wires as they were, its first pass took as long as a full one and then crashed in its
# connectivity check (run 013), so ECO_ROUTE_KEEP_WIRES = 1 keeps them only on request.
if {![env_var_equals ECO_ROUTE_KEEP_WIRES 1]} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: wires of $removed nets removed ahead of detailed routing"
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[env_var_equals ROUTE_SNAPSHOTS 1]} {
  file mkdir $snapshot_dir
  detailed_route_debug -snapshot_dir $snapshot_dir
  set_debug_level DRT snapshot 1
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1 {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_route_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
# the finished route makes the snapshots obsolete
file delete -force $snapshot_dir
