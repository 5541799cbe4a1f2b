# Chains are stitched by placement: 8 on clk and 1 on ring_clk, each a bottom-up serpentine through its share
# of the die. A synchronizer's second stage always follows its first, so no chain ends on a first stage and the
# first stage feeds nothing but the next flop. SDFH has QN only, so every stage inverts the shifted bit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]

proc scan_cells {clock} {
  set names {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# the flop that a first stage feeds, through buffers and inverters
proc second_stage {first} {
  set net [[$first findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  error "scan: no second stage after [$first getName]"
}

# one flop, or a synchronizer's two stages
proc scan_units {names} {
  set block [ord::get_db_block]
  set firsts [lsearch -all -inline $names $::env(SCAN_SYNC_FIRST_STAGES)]
  set seconds {}
  set units {}
  foreach name $firsts {
    set second [[second_stage [$block findInst $name]] getName]
    lappend seconds $second
    lappend units [list $name $second]
  }
  foreach name $names {
    if {$name ni $firsts && $name ni $seconds} {
      lappend units [list $name]
    }
  }
  return $units
}

proc unit_box {unit} {
  return [[[ord::get_db_block] findInst [lindex $unit 0]] getBBox]
}

# units in bands of the given height, left to right and right to left in turn, from the bottom
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    set box [unit_box $unit]
    set row [expr {[$box yMin] / $band}]
    set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $row $x $unit]
  }
  set flops {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend flops {*}[lindex $item 2]
  }
  return $flops
}

# Units that share a clock net stay together, so that few links of a chain cross from one clock-gate
# subtree to another. Each crossing is a hold miss at FF once the tree is built.
proc by_clock {units band} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach unit $units {
    set net [[[$block findInst [lindex $unit 0]] findITerm CLK] getNet]
    dict lappend groups [$net getName] $unit
  }
  set keyed {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach unit $members {
      set box [unit_box $unit]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set count [llength $members]
    set row [expr {$y / $count / $band}]
    set centre [expr {$x / $count}]
    lappend keyed [list $row [expr {$row % 2 ? -$centre : $centre}] $members]
  }
  set flops {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend flops {*}[serpentine [lindex $item 2] $band]
  }
  return $flops
}

# count chains of nearly equal length, one for each vertical strip of the die
proc split_chains {units count band} {
  set keyed {}
  set total 0
  foreach unit $units {
    lappend keyed [list [[unit_box $unit] xMin] $unit]
    incr total [llength $unit]
  }
  set chains {}
  set strip {}
  set filled 0
  foreach item [lsort -integer -index 0 $keyed] {
    set unit [lindex $item 1]
    lappend strip $unit
    incr filled [llength $unit]
    if {[llength $chains] < $count - 1 && $filled * $count >= $total * ([llength $chains] + 1)} {
      lappend chains [by_clock $strip $band]
      set strip {}
    }
  }
  lappend chains [by_clock $strip $band]
  return $chains
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# drop a tie or buffer that no longer drives anything
proc drop_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "NULL" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    drop_if_unloaded $input
  }
}

proc stitch {flops index clock file} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # the chain starts behind the input buffer
  # The scan inputs have no loads in the netlist, so the flow's port buffering passes them by: a buffer is
  # placed at the pin here (run 012 left scan_in[8] bare, and it failed hold and the port buffer check).
  set previous [$scan_in getNet]
  set loads [$previous getITerms]
  set buffer "NULL"
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      set buffer "NULL"
    }
  }
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
    set box [$scan_in getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
  }
  set previous [output_net $buffer]

  set position 0
  foreach name $flops {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    set tied [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    # the floorplan gave each tied scan input a tie cell of its own, which now drives nothing
    drop_if_unloaded $tied
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
      $output connect $previous
    }
    puts $file "$index $position [string map {\\ {}} $name]"
    incr position
  }

  # the tied-off output now takes the last stage, through its output buffer if it has one
  set out_net [$scan_out getNet]
  set driver "NULL"
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set buffer_input [$driver findITerm A]
    set old [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set old $out_net
    $scan_out disconnect
    $scan_out connect $previous
  }
  drop_if_unloaded $old
  puts "scan: chain $index on $clock, [llength $flops] flops, scan_in\[$index\] to scan_out\[$index\]"
}

set file [open $::env(SCAN_CHAINS_FILE) w]
puts $file "# chain position instance, named as in the netlist; every SDFH stage inverts, so a bit leaves a chain of N flops inverted N times"
set core_chains [split_chains [scan_units [scan_cells clk]] 8 $band]
for {set index 0} {$index < 8} {incr index} {
  stitch [lindex $core_chains $index] $index clk $file
}
set ring_chain [split_chains [scan_units [scan_cells ring_clk]] 1 $band]
stitch [lindex $ring_chain 0] 8 ring_clk $file
close $file

# every flop must now be on a chain, with no tie cell on its scan input, and no tie cell left without loads
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
drop_if_unloaded [$block findNet scan_tie_lo]
set loose {}
set dead {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [tie_driven [[$inst findITerm SI] getNet]]} {
    lappend loose [$inst getName]
  }
  if {[string match TIE* $master]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
      }
    }
    if {$loads == 0} {
      lappend dead [$inst getName]
    }
  }
}
if {[llength $loose]} {
  error "scan: [llength $loose] flops on no chain, such as [lrange $loose 0 4]"
}
if {[llength $dead]} {
  error "scan: [llength $dead] tie cells drive nothing, such as [lrange $dead 0 4]"
}
global_connect

source $::env(FLOW_DIR)/scripts/check_supply.tcl
source $::env(FLOW_DIR)/scripts/check_timing.tcl
