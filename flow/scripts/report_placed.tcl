# Placed timing at the slow corner, with the SDC's 5% derates and setup uncertainty, from the project SDC as written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
puts "placed: setup WNS [format %.1f [worst_slack -max -corner slow]] ps, TNS [format %.1f [total_negative_slack -max -corner slow]] ps at the slow corner"
puts "placed: hold WNS [format %.1f [worst_slack -min -corner fast]] ps at the fast corner"
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area
source $::env(FLOW_DIR)/scripts/local_density.tcl
report_local_density placed

# failing endpoints and the worst path, by the unit in the endpoint's name
set counts {}
set worst {}
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 50000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![regexp {^(u_[a-z0-9_]+)(\.u_[a-z0-9_]+)?} $endpoint unit]} {
    set unit other
  }
  dict incr counts $unit
  if {![dict exists $worst $unit]} {
    dict set worst $unit [format "%.1f ps from %s to %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] $endpoint]
  }
}
dict for {unit count} $counts {
  puts "placed: $unit, $count failing endpoints, worst [dict get $worst $unit]"
}

# endpoint classes, failing and within 5% of the period
source $::env(FLOW_DIR)/scripts/endpoint_classes.tcl
report_endpoint_classes placed [expr {0.05 * [get_property [get_clocks clk] period]}]

