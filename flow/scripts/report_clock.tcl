set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
proc note {channel line} {
  puts $line
  puts $channel $line
}

# timing after the tree
note $report [format "cts: setup WNS %.1f ps, TNS %.1f ps at the slow corner" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
note $report [format "cts: hold WNS %.1f ps, TNS %.1f ps at the fast corner" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

# insertion delay and skew at the registers
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set register_latency {}
dict for {clock pins} $latencies {
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners $corner] * 1e12}]
      lappend values $time
      dict set register_latency $clock $corner [get_full_name [$pin instance]] $time
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set register_mean $clock $corner $mean
    note $report [format "cts: %s at %s, %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}

# registers on port paths
# Static and asynchronous inputs reach most registers and are left out.
set port_registers {}
foreach port [get_ports * -filter "direction == input"] {
  if {[get_name $port] in {clk ring_clk rst_n ring_rst_n scan_en test_mode}} continue
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [get_ports * -filter "direction == output"] {
  foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
dict for {clock corners} $register_latency {
  foreach corner {slow fast} {
    set values {}
    foreach name [dict keys $port_registers] {
      if {[dict exists $corners $corner $name]} {
        lappend values [dict get $corners $corner $name]
      }
    }
    if {![llength $values]} continue
    set mean [dict get $register_mean $clock $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    note $report [format "cts: %s at %s, %d port registers, %.1f to %.1f ps, at most %.1f ps from the mean" \
      $clock $corner [llength $values] $low $high [expr {max($high - $mean, $mean - $low)}]]
  }
}

# macro clock pins against the register mean
proc worst_path_slack {paths name} {
  if {![llength $paths]} {
    error "cts report: no timed path at $name"
  }
  return [get_property [lindex $paths 0] slack]
}
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [$macro getName]
  set inst [get_cells $name]
  set vertex [lindex [[get_pins $name/clk] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  set line "cts: $name/clk"
  foreach corner {slow fast} {
    set time [expr {[dict get $arrival clk $corner] * 1e12}]
    append line [format ", %s %.1f ps (%+.1f)" $corner $time [expr {$time - [dict get $register_mean clk $corner]}]]
  }
  # OpenSTA frees the paths of one search at the next, so each slack is read at once
  set inputs [get_pins [list $name/ce_in $name/we_in $name/addr_in* $name/wd_in*]]
  set hold [worst_path_slack [find_timing_paths -path_delay min -corner fast -to $inputs -group_path_count 100 -sort_by_slack] $name]
  set setup [worst_path_slack [find_timing_paths -path_delay max -corner slow -to $inputs -group_path_count 100 -sort_by_slack] $name]
  set read [worst_path_slack [find_timing_paths -path_delay max -corner slow -from $inst -group_path_count 100 -sort_by_slack] $name]
  append line [format ", input hold %.1f ps at fast, input setup %.1f ps and read %.1f ps at slow" $hold $setup $read]
  note $report $line
}

# failing endpoints by unit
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
  note $report "cts: $unit, $count failing endpoints, worst [dict get $worst $unit]"
}
close $report

report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_clock_tree_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree_paths.rpt
