# cells outside the rows
# The resizer buffers a net along its Steiner tree, and a net that runs round the notch gets buffers
# in the notch, where no row lies. Legalization then moved them up to 110 um, and the buffer chain
# of a drain bit zigzagged over 730 um (run 020). Each such cell is taken to the mean of the pins
# that it connects, or to the nearest row point when that lies outside the rows too, so that
# legalization moves it only a few sites. Run before and after the resizer's repair, so that the
# repair sees the wires that the moves leave.
set block [ord::get_db_block]

# the hook runs inside a procedure, so the row tables are global
set ::row_boxes {}
set ::row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  set ::row_height [expr {[$box yMax] - [$box yMin]}]
}
set ::row_base [lindex [lsort -integer [dict keys $::row_spans]] 0]

proc in_rows {x y} {
  set key [expr {$::row_base + ($y - $::row_base) / $::row_height * $::row_height}]
  if {![dict exists $::row_spans $key]} {
    return 0
  }
  foreach span [dict get $::row_spans $key] {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc row_point {x y} {
  set best {}
  set best_distance -1
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1 - 1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance == 0} {
      return [list $x $y 0]
    }
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return [list {*}$best $best_distance]
}

proc mean {values} {
  return [expr {round(double([tcl::mathop::+ {*}$values]) / [llength $values])}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pin centres that a cell connects, itself left out
proc neighbour_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      lassign [inst_center $other_inst] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$xs eq {}} {
    return {}
  }
  return [list [mean $xs] [mean $ys]]
}

set outside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  if {![in_rows {*}[inst_center $inst]]} {
    lappend outside $inst
  }
}
puts "rows pull: [llength $outside] cells outside the rows"

# a chain of such cells spreads out evenly over a few rounds
set total 0
for {set round 0} {$round < 8} {incr round} {
  foreach inst $outside {
    set target [neighbour_mean $inst]
    if {$target eq {}} continue
    lassign $target x y
    if {![in_rows $x $y]} {
      lassign [row_point $x $y] x y
    }
    lassign [inst_center $inst] cx cy
    set box [$inst getBBox]
    set dx [expr {$x - $cx}]
    set dy [expr {$y - $cy}]
    $inst setLocation [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]
  }
}
foreach inst $outside {
  if {![in_rows {*}[inst_center $inst]]} {
    incr total
  }
}
puts "rows pull: $total cells still outside the rows"
