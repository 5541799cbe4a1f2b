source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RECOVER_INPUT)
set block [ord::get_db_block]
set started [clock seconds]

# parasitics, from the given SPEF of each corner; extracting here would re-encode the wires that the
# recovery writes back (extract_spef.tcl)
if {![env_var_exists_and_non_empty RECOVER_SPEF_SLOW] || ![env_var_exists_and_non_empty RECOVER_SPEF_FAST]} {
  error "recover: RECOVER_SPEF_SLOW and RECOVER_SPEF_FAST must name the final database's SPEF"
}
read_spef -corner slow $::env(RECOVER_SPEF_SLOW)
read_spef -corner fast $::env(RECOVER_SPEF_FAST)

# constraints against the built tree
# The flow's view of the functional SDC leaves scan enable and test mode free, so its paths include
# those of shift mode, and every hold check of both modes is timed here.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The main flow bars RVT cells from its own repairs. This session lifts that for its swaps alone.
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]

proc vt_counts {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

proc share {counts flavor} {
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  return [expr {100.0 * [dict get $counts $flavor] / $total}]
}

proc thousands {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,} grouped
  return $grouped
}

proc electrical_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -no_line_splits -digits 4
  }
  set found [dict create]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      dict set found [list $kind $pin] $slack
    }
  }
  return $found
}

# A timing query frees the paths of the search before it, so the endpoints are taken first.
proc endpoint_slacks {side margin} {
  set pins [lmap path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1] {get_property $path endpoint}]
  set found [dict create]
  foreach pin $pins {
    dict set found [get_full_name $pin] [get_property $pin slack_$side]
  }
  return $found
}

proc timing_state {} {
  set state [dict create]
  foreach corner {slow fast} {
    dict set state setup_$corner [worst_slack -max -corner $corner]
    dict set state hold_$corner [worst_slack -min -corner $corner]
    dict set state setup_tns_$corner [total_negative_slack -max -corner $corner]
    dict set state hold_tns_$corner [total_negative_slack -min -corner $corner]
  }
  dict set state electrical [electrical_violations]
  foreach clock {clk ring_clk} {
    foreach corner {slow fast} {
      dict set state mean $clock $corner [mean_clock_arrival $clock $corner]
    }
  }
  return $state
}

proc report_state {label counts state} {
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  puts [format "recover: %s, RVT %.1f%% of %s cells, SLVT %.1f%%, setup WNS %.1f ps, hold WNS %.1f ps" \
    $label [share $counts R] [thousands $total] [share $counts SL] \
    [dict get $state setup_slow] [dict get $state hold_fast]]
  puts [format "recover: %s, setup WNS %.1f ps at SS and %.1f ps at FF, TNS %.1f ps at SS" $label \
    [dict get $state setup_slow] [dict get $state setup_fast] [dict get $state setup_tns_slow]]
  puts [format "recover: %s, hold WNS %.1f ps at FF and %.1f ps at SS, TNS %.1f ps at FF" $label \
    [dict get $state hold_fast] [dict get $state hold_slow] [dict get $state hold_tns_fast]]
  puts [format "recover: %s, %d slew and capacitance violations, clk register mean %.2f ps at SS and %.2f ps at FF" \
    $label [dict size [dict get $state electrical]] [dict get $state mean clk slow] [dict get $state mean clk fast]]
}

set counts [vt_counts]
set start [timing_state]
report_state start $counts $start

# candidates
# A cell is swapped for its RVT twin of the same size and pins. Every cell on a clock net keeps its
# master: the tree's cells and dummy loads, and the registers, whose clock pins load the tree. A change
# there would move the clock arrivals, the register mean that the port budgets count from, and the
# register that the SDC takes as their reference.
set db [ord::get_db]
set excluded [dict create]
set candidates {}

# RECOVER_KEEP_LOOPS names the registers of single-cycle loops whose cells keep their flavour.
# Release 2.0 names the PE accumulate loop, which has no stage to spare at 800 ps.
set loop_cells [dict create]
if {[env_var_exists_and_non_empty RECOVER_KEEP_LOOPS]} {
  source $::env(FLOW_DIR)/scripts/loop_cells.tcl
  set loops [loop_cells $::env(RECOVER_KEEP_LOOPS)]
  dict for {group cells} $loops {
    foreach name $cells {
      dict set loop_cells $name 1
    }
  }
  puts "recover: [thousands [dict size $loop_cells]] cells on [dict size $loops] loops ($::env(RECOVER_KEEP_LOOPS))"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavor]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  set names [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  if {$twin eq "NULL" || [sta::find_liberty_cell ${base}_ASAP7_75t_R] eq "NULL"
      || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [lsort [lmap mterm [$twin getMTerms] {$mterm getName}]] ne $names} {
    dict incr excluded "no RVT twin"
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr excluded "dont touch"
    continue
  }
  if {[dict exists $loop_cells [$inst getName]]} {
    dict incr excluded "on a kept loop"
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    dict incr excluded "on a clock net"
    continue
  }
  lappend candidates [list $inst $twin $master $flavor]
}
dict for {reason count} $excluded {
  puts "recover: [thousands $count] cells kept, $reason"
}

# pins whose paths a swap changes
# A swap changes the delay through the cell, and through the drivers of its inputs, whose load it
# changes.
proc instance_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc affected_pins {inst} {
  set pins [instance_pins $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend pins {*}[instance_pins [$driver getInst]]
      }
    }
    foreach port [$net getBTerms] {
      set pin [sta::find_pin [$port getName]]
      if {$pin ne "NULL"} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

proc worst_slacks {pins} {
  set setup 1e30
  set hold 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

# order by slack, the most first
set setup_margin [expr {[env_var_exists_and_non_empty RECOVER_SETUP_MARGIN] ? $::env(RECOVER_SETUP_MARGIN) : 10.0}]
set ranked {}
foreach candidate $candidates {
  lassign [worst_slacks [instance_pins [lindex $candidate 0]]] setup hold
  if {$setup >= $setup_margin} {
    lappend ranked [list $setup [[lindex $candidate 0] getName] $candidate]
  }
}
set ranked [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]]
puts "recover: [thousands [llength $candidates]] candidates, [thousands [llength $ranked]] with $setup_margin ps of setup slack"

# swaps of the batch that can reach a pin: through its fanin back to the registers, or through a
# load on a net of that fanin
proc changed_by {name batch} {
  set pin [sta::find_pin $name]
  set cone [dict create]
  set nets {}
  if {[$pin is_top_level_port]} {
    lappend nets [sta::sta_to_db_net [$pin net]]
  } else {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set cone $inst 1
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    } else {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [dict exists $cone [$iterm getInst]]} continue
      set driver [$iterm getInst]
      dict set cone $driver 1
      set clocked 0
      set inputs {}
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        if {[[$input getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
        lappend inputs [$input getNet]
      }
      if {!$clocked} {
        lappend nets {*}$inputs
      }
    }
  }

  set found {}
  foreach inst [dict keys $cone] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $batch $other_name]} {
          lappend found $other_name
        }
      }
    }
  }
  return [lsort -unique $found]
}

# swaps in batches
# After each batch every swap is checked at the pins whose paths it changed, and every one of them
# must keep the margins. Slews merge where paths meet, so a swap can still move a path that does not
# pass those pins: an endpoint that falls below a margin, or one below it that gets worse, sends back
# every swap of the batch that can reach it, and so does a new or worse slew or capacitance
# violation. Reverting one swap can move the paths of another, so the checks are repeated until a
# round reverts nothing. Incremental timing moves endpoints that no swap reaches by up to 2 fs from
# one update to the next, so there a change under 5 fs, or 5 aF of capacitance, is not taken as worse.
set rvt_target [expr {[env_var_exists_and_non_empty RECOVER_RVT_TARGET] ? $::env(RECOVER_RVT_TARGET) : 31.0}]
set slvt_limit [expr {[env_var_exists_and_non_empty RECOVER_SLVT_LIMIT] ? $::env(RECOVER_SLVT_LIMIT) : 35.0}]
set hold_margin [expr {[env_var_exists_and_non_empty RECOVER_HOLD_MARGIN] ? $::env(RECOVER_HOLD_MARGIN) : 5.0}]
set batch_size [expr {[env_var_exists_and_non_empty RECOVER_BATCH] ? $::env(RECOVER_BATCH) : 2000}]
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
set next 0
set batch_number 0
set swaps {}
set watched [dict create max [endpoint_slacks max $setup_margin] min [endpoint_slacks min $hold_margin] \
  electrical [dict get $start electrical]]
puts "recover: [dict size [dict get $watched max]] endpoints under the setup margin, [dict size [dict get $watched min]] under the hold margin"
while {$next < [llength $ranked] && ([share $counts R] < $rvt_target || [share $counts SL] > $slvt_limit)} {
  incr batch_number
  set batch_started [clock seconds]
  set wanted [expr {min($batch_size, int(ceil($rvt_target * $total / 100.0)) - [dict get $counts R])}]
  if {$wanted < 1} {
    set wanted $batch_size
  }

  set batch [dict create]
  set skipped 0
  while {[dict size $batch] < $wanted && $next < [llength $ranked]} {
    lassign [lindex $ranked $next 2] inst twin master flavor
    incr next
    if {[share $counts R] >= $rvt_target && $flavor ne "SL"} continue
    set pins [affected_pins $inst]
    lassign [worst_slacks $pins] setup hold
    if {$setup < $setup_margin || $hold < $hold_margin} {
      incr skipped
      continue
    }
    dict set batch [$inst getName] [list $inst $twin $master $flavor $pins]
  }
  dict for {name entry} $batch {
    [lindex $entry 0] swapMaster [lindex $entry 1]
  }
  if {[dict size $batch] && [get_property [sta::find_instance [lindex [dict keys $batch] 0]] ref_name] ne [[lindex [dict values $batch] 0 1] getName]} {
    error "recover: the timer did not take the swap of [lindex [dict keys $batch] 0]"
  }

  set reverted [dict create setup 0 hold 0 endpoint 0 electrical 0]
  while {1} {
    set failed [dict create]
    dict for {name entry} $batch {
      lassign [worst_slacks [lindex $entry 4]] setup hold
      if {$setup < $setup_margin} {
        dict set failed $name setup
      } elseif {$hold < $hold_margin} {
        dict set failed $name hold
      }
    }
    if {![dict size $failed]} {
      set now [dict create max [endpoint_slacks max $setup_margin] min [endpoint_slacks min $hold_margin] \
        electrical [electrical_violations]]
      set worse {}
      foreach side {max min} {
        dict for {pin slack} [dict get $now $side] {
          set before [expr {[dict exists $watched $side $pin] ? [dict get $watched $side $pin] : "none"}]
          if {$before eq "none" || $slack < $before - 1e-6} {
            lappend worse [list endpoint $pin $before $slack]
          }
        }
      }
      dict for {key slack} [dict get $now electrical] {
        set before [expr {[dict exists $watched electrical $key] ? [dict get $watched electrical $key] : "none"}]
        if {$before eq "none" || $slack < $before - 1e-6} {
          lappend worse [list electrical [lindex $key 1] $before $slack]
        }
      }
      foreach entry $worse {
        lassign $entry reason pin before slack
        set names [changed_by $pin $batch]
        if {![llength $names] && $before ne "none" && $slack >= $before - 0.005} continue
        if {![llength $names]} {
          puts "recover: batch $batch_number, no swap reaches $pin (slack $before, now $slack), the batch goes back"
          set names [dict keys $batch]
        }
        foreach name $names {
          dict set failed $name $reason
        }
      }
    }
    if {![dict size $failed]} break
    dict for {name reason} $failed {
      set entry [dict get $batch $name]
      [lindex $entry 0] swapMaster [lindex $entry 2]
      dict unset batch $name
      dict incr reverted $reason
    }
  }
  set watched $now

  dict for {name entry} $batch {
    lassign $entry inst twin master flavor
    dict incr counts $flavor -1
    dict incr counts R
    lappend swaps [list $name [$master getName] [$twin getName]]
  }
  puts [format "recover: batch %d, %s swapped, %s skipped below a margin, reverted %d at a pin's setup, %d at a pin's hold, %d for an endpoint and %d electrical, RVT %.1f%%, SLVT %.1f%%, %d s" \
    $batch_number [thousands [dict size $batch]] [thousands $skipped] [dict get $reverted setup] \
    [dict get $reverted hold] [dict get $reverted endpoint] [dict get $reverted electrical] \
    [share $counts R] [share $counts SL] [expr {[clock seconds] - $batch_started}]]
}

# no endpoint worse than at the start
# Every batch left the endpoints under a margin as they were or better, so the worst slack and the
# total negative slack can only have improved, or stayed above the margin.
# the worst slack that incremental timing keeps after some 30,000 swaps read -1447 ps where the
# paths read -65 ps, so the end state is timed afresh
sta::delays_invalid
set end [timing_state]
report_state end $counts $end
set worse {}
foreach corner {slow fast} {
  foreach {kind margin} [list setup $setup_margin hold $hold_margin] {
    set before [dict get $start ${kind}_$corner]
    set after [dict get $end ${kind}_$corner]
    if {$after < min($before, $margin) - 0.005} {
      lappend worse [format "%s WNS at %s %.3f ps, was %.3f ps" $kind $corner $after $before]
    }
    set before [dict get $start ${kind}_tns_$corner]
    set after [dict get $end ${kind}_tns_$corner]
    if {$after < $before - 0.05} {
      lappend worse [format "%s TNS at %s %.2f ps, was %.2f ps" $kind $corner $after $before]
    }
  }
}
dict for {key slack} [dict get $end electrical] {
  if {![dict exists $start electrical $key] || $slack < [dict get $start electrical $key] - 0.005} {
    lappend worse "[lindex $key 0] at [lindex $key 1], slack $slack"
  }
}
if {[dict get $end mean] ne [dict get $start mean]} {
  lappend worse "register mean [dict get $end mean], was [dict get $start mean]"
}
if {[llength $worse]} {
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap input_pins} -digits 1
  report_checks -path_delay max -corner fast -group_path_count 1 -fields {slew cap input_pins} -digits 1
  error "recover: the swaps left timing worse than at the start: [join $worse {; }]"
}
if {[share $counts R] < $rvt_target} {
  puts [format "recover: RVT %.1f%% stays under the target of %.1f%%, no candidate left within the margins" [share $counts R] $rvt_target]
}

set output [open [file rootname $::env(RECOVER_OUTPUT)].swaps w]
foreach swap $swaps {
  puts $output [join $swap \t]
}
close $output
write_db $::env(RECOVER_OUTPUT)
puts "recover: [thousands [llength $swaps]] cells swapped to RVT in [expr {[clock seconds] - $started}] s, written to $::env(RECOVER_OUTPUT)"
