source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sram clock taps
# Each macro clock pin joins the tree buffer net nearest to it whose arrival at the slow corner
# lies MACRO_CLOCK_LEAD ahead of the register mean, to give the macro inputs their 50 ps of hold.
# It joins through a buffer of its own beside the pin: on run 015 two macro pins hung straight on
# one tree net took its slew to 90 ps, and the clock gate on the same net then clocked 65 port
# registers 60 to 105 ps after the register mean.
set block [ord::get_db_block]
set lead $::env(MACRO_CLOCK_LEAD)
set register_mean [mean_clock_arrival clk slow]
set macro_buffer BUFx12f_ASAP7_75t_L
# the buffer's own delay at the slow corner, counted into the choice of net
set macro_buffer_ps 15.0
# A macro's own clock gate takes the tap buffer's place, sized to drive the macro's 25 fF clock pin
# as the buffer did: at the slow corner's Liberty, 20 ps slew and 25 fF, ICGx8DC gives 32 ps of
# delay and 38 ps of slew, and ICGx1, as synthesized, 131 and 268 ps.
set macro_gate_cell ICGx8DC_ASAP7_75t_L
set macro_gate_ps 32.0

set tree_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![$load isInputSignal]} continue
    set output [$inst findITerm Y]
    set next [$output getNet]
    if {$next eq "NULL"} continue
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise 1]
    if {[dict exists $arrival clk slow]} {
      lappend tree_nets [list $next [$inst getLocation] [expr {[dict get $arrival clk slow] * 1e12}]]
    }
    lappend pending $next
  }
}
puts "cts: [llength $tree_nets] buffer nets in the clk tree, register mean [format %.1f $register_mean] ps, macro pins at [format %.1f [expr {$register_mean - $lead}]] ps"

foreach entry $::macro_clock_pins {
  lassign $entry name root gate
  set pin [[$block findInst $name] findITerm clk]
  if {$gate ne ""} {
    set target [expr {$register_mean - $lead - $macro_gate_ps}]
  } else {
    set target [expr {$register_mean - $lead - $macro_buffer_ps}]
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_cost 1e9
  foreach candidate $tree_nets {
    lassign $candidate net location arrival
    set distance [expr {(abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    # one picosecond of arrival error weighs as much as two microns of wire
    set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  if {![llength $best]} {
    error "cts: no tree net found for $name/clk"
  }
  lassign $best net arrival distance
  if {$gate ne ""} {
    set gate_inst [$block findInst $gate]
    set gate_master [[ord::get_db] findMaster $macro_gate_cell]
    if {$gate_master eq "NULL"} {
      error "cts: no master $macro_gate_cell"
    }
    $gate_inst swapMaster $gate_master
    [$gate_inst findITerm CLK] connect $net
    $gate_inst setLocation $pin_x $pin_y
    $gate_inst setPlacementStatus PLACED
    puts [format "cts: %s/clk through its gate %s (%s) on %s, driver at %.1f ps, %.1f um away" $name $gate \
      $macro_gate_cell [$net getName] $arrival $distance]
    continue
  }
  set tap macro_clk_$name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] $tap]
  set tap_net [odb::dbNet_create $block ${tap}_net]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap_net
  $pin connect $tap_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/clk on %s through %s, driver at %.1f ps, %.1f um away" $name [$net getName] $tap $arrival $distance]
}
global_connect

estimate_parasitics -placement

# constraints against the built tree
# at_mean_arrival now gives every port budget a reference pin on the tree.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# repair, setup at the slow corner and hold at the fast one
repair_timing_helper -setup
repair_timing_helper -hold

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
