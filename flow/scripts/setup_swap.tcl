# Timing misses left by the routed ECO are mended by Vt swaps within the cells' footprints, so the
# wires stand as routed. Run 013's hold repair put RVT delay cells on the wld_valid input path at
# global-route parasitics, and routed they missed setup by 67 ps and drove 352 ps slews.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SWAP_INPUT)
# The parasitics come from a session of their own (extract_spef.tcl): extracting here would re-encode
# the wires that this stage writes back
if {![env_var_exists_and_non_empty SWAP_SPEF]} {
  error "swap: SWAP_SPEF is not set; extract the routed database in a session of its own"
}
read_spef -corner slow $::env(SWAP_SPEF)
read_spef -corner fast $::env(SWAP_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]
set hold_margin 5.0
# endpoints under these slacks are mended, 0 ps unless the stage is asked for margin
set setup_target [expr {[env_var_exists_and_non_empty SWAP_SETUP_TARGET] ? $::env(SWAP_SETUP_TARGET) : 0.0}]
set hold_target [expr {[env_var_exists_and_non_empty SWAP_HOLD_TARGET] ? $::env(SWAP_HOLD_TARGET) : 0.0}]

proc report_state {label} {
  puts [format "swap: %s, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF and %.1f ps at SS" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

# twins of the same footprint along the given order of flavors, after the cell's own
proc twins {inst order} {
  set master [$inst getMaster]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavor]} {
    return {}
  }
  set found {}
  foreach other [lrange $order [expr {[lsearch $order $flavor] + 1}] end] {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$other]
    if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} {
      lappend found $twin
    }
  }
  return $found
}

proc faster_twins {inst} {
  return [twins $inst {R L SL}]
}

proc slower_twins {inst} {
  return [twins $inst {SL L R}]
}

proc hold_at {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# combinational cells behind a pin, back to the registers and ports, nearest first
proc fanin_cells {pin_name depth} {
  set nets [list [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]]
  set found {}
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $seen [$driver getName]] || [[$driver getMaster] isSequential]} continue
        dict set seen [$driver getName] 1
        lappend found [$driver getName]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set start [dict create hold [worst_slack -min -corner fast]]
report_state start
set ends {}
foreach path [find_timing_paths -corner slow -path_delay max -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach entry $ends {
  puts [format "swap: missed %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
}

# the delay cells in each failing endpoint's fan-in, then the rest of its combinational cells
set swapped 0
foreach entry $ends {
  set endpoint [get_pins [lindex $entry 0]]
  set cone [fanin_cells [lindex $entry 0] 12]
  set delay_cells [lsearch -all -inline -glob $cone hold*]
  set other_cells [lsearch -all -inline -not -glob $cone hold*]
  foreach name [concat $delay_cells $other_cells] {
    if {[get_property $endpoint slack_max] >= $setup_target} break
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} continue
    set original [$inst getMaster]
    foreach twin [faster_twins $inst] {
      set setup_before [get_property $endpoint slack_max]
      $inst swapMaster $twin
      if {[worst_slack -min -corner fast] < min([dict get $start hold], 0) - 0.005 || [hold_at $inst] < $hold_margin
          || [get_property $endpoint slack_max] <= $setup_before} {
        $inst swapMaster $original
        break
      }
      set original $twin
      incr swapped
    }
  }
  puts [format "swap: %s now %.1f ps" [lindex $entry 0] [get_property $endpoint slack_max]]
}
# hold misses the other way, slower twins on the data path while its setup keeps the margin, and no
# endpoint falls under the setup target or the worst slack that the setup swaps left
set setup_margin 10.0
set setup_floor [expr {min($setup_target, [worst_slack -max -corner slow])}]
set ends {}
foreach path [find_timing_paths -corner fast -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  if {[get_property $path slack] < $hold_target} {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
foreach entry $ends {
  set endpoint [get_pins [lindex $entry 0]]
  foreach name [fanin_cells [lindex $entry 0] 6] {
    if {[get_property $endpoint slack_min] >= $hold_margin} break
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set original [$inst getMaster]
    foreach twin [slower_twins $inst] {
      set hold_before [get_property $endpoint slack_min]
      $inst swapMaster $twin
      if {[worst_slack -max -corner slow] < $setup_floor
          || [get_property $endpoint slack_max] < $setup_margin || [get_property $endpoint slack_min] <= $hold_before} {
        $inst swapMaster $original
        break
      }
      set original $twin
      incr swapped
    }
  }
  # A scan input fed straight from the chain's previous register has no cell on its data path (run
  # 015: u_csr.csr_resp_rdata[10] at -5.1 ps, 48 ps of skew between two leaf buffers), so the
  # launching register itself takes a slower twin, while its own pins keep their hold slack
  if {[get_property $endpoint slack_min] < $hold_target} {
    set path [find_timing_paths -corner fast -path_delay min -to $endpoint]
    set launch NULL
    if {![catch {sta::sta_to_db_pin [get_property $path startpoint]} iterm] && $iterm ne "NULL" && $iterm ne ""} {
      set launch [$iterm getInst]
    }
    if {$launch ne "NULL" && [[$launch getMaster] isSequential] && ![[$launch getMaster] isBlock]} {
      set original [$launch getMaster]
      foreach twin [slower_twins $launch] {
        set hold_before [get_property $endpoint slack_min]
        set own_before [hold_at $launch]
        set worst_before [worst_slack -min -corner fast]
        $launch swapMaster $twin
        if {[worst_slack -max -corner slow] < $setup_floor
            || [get_property $endpoint slack_max] < $setup_margin || [get_property $endpoint slack_min] <= $hold_before
            || [hold_at $launch] < min($own_before, $hold_margin)
            || [worst_slack -min -corner fast] < min($worst_before, [get_property $endpoint slack_min])} {
          puts [format "swap: launching register %s as %s refused: setup WNS %.1f ps, endpoint setup %.1f and hold %.1f ps, register hold %.1f ps" \
            [$launch getName] [$twin getName] [worst_slack -max -corner slow] [get_property $endpoint slack_max] \
            [get_property $endpoint slack_min] [hold_at $launch]]
          $launch swapMaster $original
          break
        }
        puts [format "swap: launching register %s now %s" [$launch getName] [$twin getName]]
        set original $twin
        incr swapped
      }
    }
  }
  puts [format "swap: hold at %s from %.1f to %.1f ps" [lindex $entry 0] [lindex $entry 1] [get_property $endpoint slack_min]]
}

# slew over the limit behind a delay cell, a stronger twin of its driver
proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators -no_line_splits -digits 4
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

foreach pin_name [slew_violators] {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set drivers {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [$other getInst]
    }
  }
  if {[$iterm isOutputSignal]} {
    lappend drivers [$iterm getInst]
  }
  foreach inst [lsort -unique $drivers] {
    set original [$inst getMaster]
    foreach twin [faster_twins $inst] {
      set hold_before [worst_slack -min -corner fast]
      $inst swapMaster $twin
      if {[worst_slack -min -corner fast] < min($hold_before, 0) || [hold_at $inst] < $hold_margin} {
        $inst swapMaster $original
        break
      }
      set original $twin
      incr swapped
    }
    puts "swap: slew at $pin_name, driver [$inst getName] now [[$inst getMaster] getName]"
  }
}
puts "swap: [llength [slew_violators]] slew violations left"

# late port registers (SWAP_PORT_TARGET, in ps after the register mean)
# The clock buffers that lead to a port register later than the target take faster twins, leaf first
# and one level up at a time, while the register stays late and neither worst slack falls under what
# it was or zero. The ECO's own port-skew reading on release 1.3's first route gave +19.9 ps at most,
# and sign-off of the routed database read the formatter's in_ready 45.7 ps after the mean.
# SWAP_PORT_CORNERS is "slow" (the default) or "slow fast". Each corner has its own mean, and on release
# 1.3's recovered database in_ready came 23.5 ps after it at SS but 26.3 ps at FF.
proc port_lateness {cell means} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $cell/CLK] vertices] 0] rise 1]
  set late [dict create]
  dict for {corner mean} $means {
    if {![dict exists $arrival clk $corner]} {
      return {}
    }
    dict set late $corner [expr {[dict get $arrival clk $corner] * 1e12 - $mean}]
  }
  return $late
}

if {[env_var_exists_and_non_empty SWAP_PORT_TARGET]} {
  source $::env(FLOW_DIR)/scripts/closure.tcl
  set ::closure_estimates 0
  set port_target $::env(SWAP_PORT_TARGET)
  set port_corners slow
  if {[env_var_exists_and_non_empty SWAP_PORT_CORNERS]} {
    set port_corners [join $::env(SWAP_PORT_CORNERS)]
  }
  if {$port_corners ni {slow {slow fast}}} {
    error "swap: SWAP_PORT_CORNERS is \"$port_corners\", not \"slow\" or \"slow fast\""
  }
  sta::worst_slack_cmd max
  set means [dict create]
  foreach corner $port_corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set registers {}
  foreach cell [dict keys [port_registers]] {
    if {[string match *DF* [get_property [get_cells $cell] ref_name]]} {
      lappend registers $cell
    }
  }
  foreach cell $registers {
    # A swap that is undone leaves the arrivals stale until the next timing query, so with both corners
    # each register is read after one. SS alone goes without, so that release 1.3 keeps its swaps.
    if {[llength $port_corners] > 1} {
      sta::worst_slack_cmd max
    }
    set late [port_lateness $cell $means]
    if {$late eq {} || [tcl::mathfunc::max {*}[dict values $late]] <= $port_target} continue
    set before $late
    set net [[[sta::sta_to_db_inst [get_cells $cell]] findITerm CLK] getNet]
    while {[tcl::mathfunc::max {*}[dict values $late]] > $port_target && $net ne "NULL"} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
      set faster [faster_twins $driver]
      if {[llength $faster]} {
        set original [$driver getMaster]
        set hold_before [worst_slack -min -corner fast]
        set setup_before [worst_slack -max -corner slow]
        $driver swapMaster [lindex $faster 0]
        if {[worst_slack -min -corner fast] < min($hold_before, 0) || [worst_slack -max -corner slow] < min($setup_before, 0)} {
          $driver swapMaster $original
          break
        }
        # with both corners read, a swap also keeps the stage's own setup and hold targets, since on
        # release 1.3's route the clock buffers above 730 registers took setup from 10.1 to 3.8 ps
        set now [port_lateness $cell $means]
        set floor_setup [expr {min($setup_before, $setup_target)}]
        set floor_hold [expr {min($hold_before, $hold_target)}]
        if {[llength $port_corners] > 1 && ([dict get $now slow] > [dict get $late slow] || [dict get $now fast] > [dict get $late fast]
            || [worst_slack -max -corner slow] < $floor_setup || [worst_slack -min -corner fast] < $floor_hold)} {
          $driver swapMaster $original
          break
        }
        incr swapped
        set late $now
      }
      set net [[$driver findITerm A] getNet]
    }
    set text [format "swap: port register %s from %+.1f to %+.1f ps about the mean" $cell [dict get $before slow] [dict get $late slow]]
    if {[llength $port_corners] > 1} {
      append text [format " at SS and from %+.1f to %+.1f ps at FF" [dict get $before fast] [dict get $late fast]]
    }
    puts $text
  }

  # latest port registers against the new means
  if {[llength $port_corners] > 1} {
    foreach corner $port_corners {
      dict set means $corner [mean_clock_arrival clk $corner]
    }
    set latest [dict create slow {-1e9 {}} fast {-1e9 {}}]
    foreach cell $registers {
      dict for {corner offset} [port_lateness $cell $means] {
        if {$offset > [lindex [dict get $latest $corner] 0]} {
          dict set latest $corner [list $offset $cell]
        }
      }
    }
    puts [format "swap: latest port register %+.1f ps after the mean at SS (%s) and %+.1f ps at FF (%s)" \
      {*}[dict get $latest slow] {*}[dict get $latest fast]]
  }
}

report_state end
puts "swap: $swapped swaps"
if {[worst_slack -max -corner slow] < 0} {
  puts "swap: setup still missed"
}
odb::write_db [ord::get_db] $::env(RESULTS_DIR)/$::env(SWAP_OUTPUT)
