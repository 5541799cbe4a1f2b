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
proc relocate_leaf_drivers {min_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "NULL"
    set dummies {}
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver $inst
        set dx $x
        set dy $y
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } else {
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
          set leaf 0
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {!$leaf || $driver eq "NULL" || ![llength $xs]} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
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
