# Edits of the routed ECO that mend a cause found in the sign-off report of run 012, each reported by count.

# Tie cells that drive nothing
# The floorplan gives every tied scan input a tie cell of its own, and stitching the chains takes the
# inputs off them, which left one dead TIELO for each scan flop (16,396 on run 010's database).
proc remove_dangling_ties {} {
  set block [ord::get_db_block]
  set dead {}
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    set nets {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend nets $net
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      lappend dead [list $inst $nets]
    }
  }
  foreach entry $dead {
    lassign $entry inst nets
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  puts "eco: [llength $dead] tie cells that drove nothing removed"
  return [llength $dead]
}

# An input buffer at every data input that meets logic directly
# The scan inputs are declared in the RTL with no loads, so the flow's port buffering passes them by, and
# only those that later needed hold cells got a buffer (scan_in[8] had none in run 012).
proc buffer_bare_inputs {buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inserted 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set bare 0
    foreach load $loads {
      if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $load] ref_name]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set box [[$block findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set cell_name port_buffer_$inserted
    insert_buffer -buffer_cell $buffer -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    puts "eco: input buffer $cell_name on $name"
    incr inserted
  }
  puts "eco: $inserted bare inputs buffered"
  return $inserted
}

# Clock leaf drivers far from their registers
# Under some clock gates the tree left a leaf buffer beside the gate and its registers up to 120 um away,
# so the whole leaf ran on signal wires: run 012 read 153 ps of clock slew at TT at those pins. Each such
# buffer goes to the middle of its registers, with any dummy load of the tree, and the long wire moves to
# the net above it, which a buffer drives with only buffer inputs as loads.
# A clock net that a buffer drives and whose loads are registers and the tree's dummy loads: the
# driver, its pin's position, the register pins with their positions, and the dummy loads; an empty
# list for any other net
proc clock_leaf {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return {}
  }
  set driver "NULL"
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver $inst
      set dx $x
      set dy $y
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      return {}
    } else {
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "NULL" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} {
    return {}
  }
  return [list $driver $dx $dy $sinks $dummies]
}

# the centre of the bounding box of register pins given as {iterm x y}
proc sinks_centre {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc relocate_leaf_drivers {min_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach net [$block getNets] {
    set leaf [clock_leaf $net]
    if {![llength $leaf]} continue
    lassign $leaf driver dx dy sinks dummies
    lassign [sinks_centre $sinks] cx cy
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
    if {$distance > $min_um} {
      lappend moves [list $driver $dummies $cx $cy $distance [$net getName]]
    }
  }
  foreach move $moves {
    lassign $move driver dummies cx cy distance name
    foreach inst [concat [list $driver] $dummies] {
      set box [$inst getBBox]
      set x [expr {$cx - ([$box xMax] - [$box xMin]) / 2}]
      set y [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
    }
    puts [format "eco: leaf driver %s of %s moved %.1f um to its registers" [$driver getName] $name $distance]
  }
  puts "eco: [llength $moves] clock leaf drivers moved"
  return [llength $moves]
}

# Clock leaves spread over two groups of registers
# The tree builder can give one leaf buffer registers in two places far apart: on run 015 the array's
# drain gate had a leaf with 8 registers from 56 to 140 um up the die, 79 um from its buffer, and the
# register farthest away read 67.6 ps of clock slew at TT against 60. Such a leaf gets a second buffer
# of the same kind on the same input net for its farther group, split at the widest gap between its
# registers, and each buffer stands at the centre of its own group.
proc split_spread_leaves {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set splits {}
  foreach net [$block getNets] {
    set leaf [clock_leaf $net]
    if {![llength $leaf]} continue
    lassign $leaf driver dx dy sinks dummies
    if {[llength $sinks] < 2} continue
    set reach 0
    foreach sink $sinks {
      lassign $sink iterm x y
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$reach / double($dbu) > $reach_um} {
      lappend splits [list $net $driver $sinks [expr {$reach / double($dbu)}]]
    }
  }
  foreach split $splits {
    lassign $split net driver sinks reach
    # the axis with the wider spread, split at its widest gap
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
    # the driver keeps the group nearer to it
    set near_first [expr {abs([lindex $sorted 0 $axis] - [expr {$axis == 1 ? [lindex [$driver getLocation] 0] : [lindex [$driver getLocation] 1]}]) \
      <= abs([lindex $sorted end $axis] - [expr {$axis == 1 ? [lindex [$driver getLocation] 0] : [lindex [$driver getLocation] 1]}])}]
    if {!$near_first} {
      set groups [lreverse $groups]
    }
    lassign $groups kept moved
    set input_net [[$driver findITerm A] getNet]
    set name [$driver getName]_split
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    foreach sink $moved {
      [lindex $sink 0] connect $clone_net
    }
    foreach {inst group} [list $driver $kept $clone $moved] {
      lassign [sinks_centre $group] cx cy
      $inst setLocation [expr {int($cx)}] [expr {int($cy)}]
      $inst setPlacementStatus PLACED
    }
    puts [format "eco: leaf %s reached %.1f um, %d registers moved to %s" [$net getName] $reach [llength $moved] $name]
  }
  if {[llength $splits]} {
    global_connect
  }
  puts "eco: [llength $splits] clock leaves split"
  return [llength $splits]
}
