# constraints against the built tree
proc read_tree_constraints {} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

proc report_slack {label} {
  puts [format "closure: %s, setup WNS %.1f ps, TNS %.1f ps at the slow corner" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
  puts [format "closure: %s, hold WNS %.1f ps, TNS %.1f ps at the fast corner" $label \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

# one buffer between a clock net and the clock pins of the given registers, at their centre
proc add_clock_stage {buffer prefix net_name cells} {
  set block [ord::get_db_block]
  set pins {}
  set x 0
  set y 0
  foreach cell $cells {
    lappend pins [get_pins $cell/CLK]
    lassign [[[sta::sta_to_db_inst [get_cells $cell]] findITerm CLK] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set scale [expr {double([llength $cells]) * [$block getDbUnitsPerMicron]}]
  set name ${prefix}_[llength [get_cells -quiet ${prefix}_*]]
  insert_buffer -buffer_cell $buffer -net [get_nets $net_name] -load_pins $pins \
    -location [list [expr {$x / $scale}] [expr {$y / $scale}]] -buffer_name $name -net_name ${name}_net
  return [get_full_name [get_nets -of_objects [get_pins [lindex $cells 0]/CLK]]]
}

# useful skew at the capture registers of failing setup paths
# A register whose own outgoing paths have room is clocked later by a short chain of buffers on its
# clock pin. Its input hold is then repaired with the rest.
proc register_of {pin_name} {
  regsub {/[^/]+$} $pin_name {} cell
  set found [get_cells -quiet $cell]
  if {![llength $found]} {
    return {}
  }
  set inst [sta::sta_to_db_inst $found]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return {}
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $cell/CLK]]
  if {![llength $net]} {
    return {}
  }
  return [list $cell [get_full_name $net]]
}

proc setup_slack_at {cells} {
  set worst 1e9
  foreach cell $cells {
    foreach path [find_timing_paths -corner slow -path_delay max -to [get_pins $cell/D*] -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc onward_slack {cells} {
  set worst 1e9
  foreach cell $cells {
    foreach path [find_timing_paths -corner slow -path_delay max -from [get_cells $cell] -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# port registers keep the tree's arrival, to stay within the port skew bound
# Only the data ports count. Scan enable, test mode and the resets reach nearly every register while
# they are left free in the flow's constraints. The scan inputs and outputs count: the sign-off took the
# last register of scan chain 2 for a port register and found it 45.1 ps early in run 012.
proc port_registers {} {
  set registers [dict create]
  set inputs {}
  foreach port [get_ports {rpt_* wld_* eig_* ring_in_* scan_in*}] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    }
  }
  # each search frees the paths of the one before
  set pins {}
  foreach path [find_timing_paths -corner slow -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -corner slow -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 20] {
    lappend pins [get_full_name [get_property $path startpoint]]
  }
  foreach pin $pins {
    if {[regsub {/[^/]+$} $pin {} cell]} {
      dict set registers $cell 1
    }
  }
  puts "closure: [dict size $registers] port registers keep their clock"
  return $registers
}

proc useful_skew {buffer margin max_stages} {
  set ends {}
  foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }

  # registers whose outgoing paths have more slack than their incoming ones, by clock net
  set ports [port_registers]
  set groups [dict create]
  foreach entry $ends {
    lassign $entry pin slack
    set register [register_of $pin]
    if {![llength $register]} continue
    lassign $register cell net
    if {[onward_slack [list $cell]] < $slack + 2 * $margin} continue
    if {[dict exists $ports $cell]} continue
    dict lappend groups $net $cell
  }

  # A stage is added while it moves the worse of the incoming and outgoing slacks up.
  set inserted 0
  set moved 0
  dict for {net_name cells} $groups {
    set stage 0
    set step 15.0
    set incoming [setup_slack_at $cells]
    while {$stage < $max_stages && $incoming < $margin && [onward_slack $cells] - $step > $incoming + $step / 2} {
      set net_name [add_clock_stage $buffer useful_skew $net_name $cells]
      incr inserted
      incr stage
      set now [setup_slack_at $cells]
      set step [expr {max($now - $incoming, 1.0)}]
      set incoming $now
    }
    if {$stage} {
      incr moved [llength $cells]
    }
  }
  puts "closure: useful skew on $moved registers with $inserted buffers"
  return $inserted
}

# port registers clocked early
# A port register must sit within 5% of the period of the register mean at SS. The tree clocks some
# of them behind short clock-gate subtrees, well ahead of the mean, so each early leaf group gets
# buffers on its clock pins, one stage at a time, until it is within the target.
proc clock_arrival_ps {cell} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $cell/CLK] vertices] 0] rise 1]
  if {![dict exists $arrival clk slow]} {
    return {}
  }
  return [expr {[dict get $arrival clk slow] * 1e12}]
}

# port registers clocked late
# A clock gate whose subtree reaches port registers more than the target after the mean is clocked
# from the net above its own, one buffer level at a time, while its port registers stay within the
# target on the early side. On run 015 the formatter's output gate clocked its 65 port registers up
# to 105 ps late at placement parasitics and 51 ps late at the first route's wires.
proc clock_gate_above {cell} {
  set net [[[sta::sta_to_db_inst [get_cells $cell]] findITerm CLK] getNet]
  for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# With LATE_LEAF_HOIST=1 (the routed ECO of release 1.3), late port registers on a plain leaf, with no
# clock gate above them, take their leaf buffer up in the same way: on the ECO's placement of release
# 1.3 the formatter's control registers on one leaf came 46.6 ps after the mean at the tree stage, and
# taken up one level on that database they came to -1.9 to +4.7 ps.
proc clock_leaf_of {cell} {
  set net [[[sta::sta_to_db_inst [get_cells $cell]] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc hoist_late_gates {target max_levels} {
  set mean [mean_clock_arrival clk slow]
  set leaves [expr {[info exists ::env(LATE_LEAF_HOIST)] && $::env(LATE_LEAF_HOIST) eq "1"}]
  set gates [dict create]
  set pins [dict create]
  dict for {cell flag} [port_registers] {
    if {![string match *DF* [get_property [get_cells $cell] ref_name]]} continue
    set arrival [clock_arrival_ps $cell]
    if {$arrival eq {} || $arrival - $mean <= $target} continue
    set gate [clock_gate_above $cell]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $cell
      dict set pins [$gate getName] CLK
    } elseif {$leaves && [set leaf [clock_leaf_of $cell]] ne ""} {
      dict lappend gates [$leaf getName] $cell
      dict set pins [$leaf getName] A
    }
  }
  set hoisted 0
  dict for {name cells} $gates {
    set gate [[ord::get_db_block] findInst $name]
    set clock_pin [$gate findITerm [dict get $pins $name]]
    for {set level 0} {$level < $max_levels} {incr level} {
      set arrivals [lmap cell $cells {clock_arrival_ps $cell}]
      if {[tcl::mathfunc::max {*}$arrivals] - $mean <= $target} break
      set net [$clock_pin getNet]
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
      set above [[$driver findITerm A] getNet]
      $clock_pin connect $above
      refresh_parasitics
      sta::worst_slack_cmd max
      set arrivals [lmap cell $cells {clock_arrival_ps $cell}]
      if {$mean - [tcl::mathfunc::min {*}$arrivals] > $target} {
        $clock_pin connect $net
        refresh_parasitics
        sta::worst_slack_cmd max
        break
      }
      incr hoisted
      puts [format "closure: clock gate or leaf %s now on %s, its %d port registers %.1f to %+.1f ps about the mean" \
        $name [$above getName] [llength $cells] [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
    }
  }
  puts "closure: [dict size $gates] clock gates behind late port registers, $hoisted levels taken away"
  return $hoisted
}

proc balance_port_registers {buffer target max_stages} {
  hoist_late_gates $target 3
  set mean [mean_clock_arrival clk slow]
  set groups [dict create]
  dict for {cell flag} [port_registers] {
    if {![string match *DF* [get_property [get_cells $cell] ref_name]]} continue
    set arrival [clock_arrival_ps $cell]
    if {$arrival eq {} || $mean - $arrival <= $target} continue
    dict lappend groups [get_full_name [get_nets -of_objects [get_pins $cell/CLK]]] $cell
  }

  set inserted 0
  set moved 0
  dict for {net_name cells} $groups {
    set stage 0
    set earliest [tcl::mathfunc::min {*}[lmap cell $cells {clock_arrival_ps $cell}]]
    while {$stage < $max_stages && $mean - $earliest > $target} {
      set net_name [add_clock_stage $buffer port_skew $net_name $cells]
      # the arrivals are read from the timing graph, which only a timing query brings up to date
      sta::worst_slack_cmd max
      set earliest [tcl::mathfunc::min {*}[lmap cell $cells {clock_arrival_ps $cell}]]
      incr inserted
      incr stage
    }
    incr moved [llength $cells]
  }
  puts [format "closure: %d early port registers, %d buffers, register mean %.1f ps" $moved $inserted $mean]
  set arrivals {}
  dict for {cell flag} [port_registers] {
    if {![string match *DF* [get_property [get_cells $cell] ref_name]]} continue
    set arrival [clock_arrival_ps $cell]
    if {$arrival ne {}} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals]} {
    puts [format "closure: port registers from %.1f to %+.1f ps about the mean" \
      [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
  }
  return $inserted
}

# Placement estimates serve the tree's database. On a routed one the extracted parasitics stand, and
# the ECO sets closure_estimates to 0.
set ::closure_estimates 1
proc refresh_parasitics {} {
  if {$::closure_estimates} {
    estimate_parasitics -placement
  }
}

# hold chains on scan inputs
# Hold repair delays a register's whole output net when the next register of the chain misses hold at
# its scan input, so functional loads wait behind the delay cells too. Every load that is not a scan
# input is taken onto the register's own net. Where its hold slack then falls under the margin it
# steps back down the chain, one delay cell at a time, until the slack holds.
proc untangle_hold_chains {margin} {
  set moves {}
  foreach register [get_cells -quiet * -filter "ref_name =~ SDF*"] {
    foreach output [get_pins -quiet [get_full_name $register]/Q*] {
      set root [get_nets -quiet -of_objects $output]
      if {$root eq ""} continue
      set pending [list [list [get_full_name $root]]]
      while {[llength $pending]} {
        set pending [lassign $pending chain]
        set net [lindex $chain end]
        foreach load [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
          set cell [get_full_name [get_cells -of_objects $load]]
          if {[string match hold* $cell]} {
            lappend pending [concat $chain [get_full_name [get_nets -of_objects [get_pins $cell/Y]]]]
          } elseif {[llength $chain] > 1 && [get_name $load] ne "SI"} {
            lappend moves [list [get_full_name $load] $chain]
          }
        }
      }
    }
  }

  # each load sits on entry STEP of its chain, from the register's net (0) to where it was
  set step [dict create]
  foreach move $moves {
    lassign $move load chain
    disconnect_pin [lindex $chain end] [get_pins $load]
    connect_pin [lindex $chain 0] [get_pins $load]
    dict set step $load 0
  }
  set open $moves
  while {[llength $open]} {
    refresh_parasitics
    set failing {}
    foreach move $open {
      lassign $move load chain
      set at [dict get $step $load]
      if {$at < [llength $chain] - 1 && [get_property [get_pins $load] slack_min] < $margin} {
        disconnect_pin [lindex $chain $at] [get_pins $load]
        connect_pin [lindex $chain [expr {$at + 1}]] [get_pins $load]
        dict set step $load [expr {$at + 1}]
        lappend failing $move
      }
    }
    set open $failing
  }
  refresh_parasitics

  set kept 0
  foreach move $moves {
    lassign $move load chain
    if {[dict get $step $load] < [llength $chain] - 1} {
      incr kept
    }
  }
  puts "closure: $kept of [llength $moves] loads taken earlier on hold chains"
  return $kept
}

# Useful skew first, then sizing and Vt swap in place, twice. Hold is mended last with the RVT delay
# cells, which the platform's dont-use list bars. They give the most delay for their area and the
# least leakage.
proc close_timing {} {
  useful_skew BUFx2_ASAP7_75t_R 10 6
  useful_skew BUFx2_ASAP7_75t_R 10 6
  repair_timing_helper -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning
  if {[useful_skew BUFx2_ASAP7_75t_R 10 6]} {
    repair_timing_helper -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning
  }

  foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_R]
  }
  repair_timing_helper -hold
  if {[untangle_hold_chains $::env(HOLD_SLACK_MARGIN)]} {
    repair_timing_helper -hold
  }
}

# instance state before the edits
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# Only new and changed cells move. Where the free sites near a new cell are taken, the neighbours
# must move as well.
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set after [instance_state]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $padding -right $padding
  if {[catch {detailed_placement} message]} {
    puts "closure: $message, placed again with every cell free"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
