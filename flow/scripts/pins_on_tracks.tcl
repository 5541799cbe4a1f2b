# pins onto the routing tracks and inside the die
# place_pin keeps the given location, so a pin can sit between tracks and straddle the die edge, and the
# detailed router then finds no access to it (DRT-0421, DRT-0255).
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]

proc nearest_track {grid direction coordinate} {
  if {$direction eq "HORIZONTAL"} {
    set pattern [$grid getGridPatternY 0]
  } else {
    set pattern [$grid getGridPatternX 0]
  }
  lassign $pattern origin count step
  set index [expr {round(double($coordinate - $origin) / $step)}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {$origin + $index * $step}]
}

set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set direction [$layer getDirection]
      set grid [$block findTrackGrid $layer]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$direction eq "HORIZONTAL"} {
        set shift [expr {[nearest_track $grid $direction [expr {($y0 + $y1) / 2}]] - ($y0 + $y1) / 2}]
        incr y0 $shift
        incr y1 $shift
        if {$x0 < 0} {
          set x1 [expr {$x1 - $x0}]
          set x0 0
        } elseif {$x0 < $notch_x && $x1 > $notch_x} {
          set x0 [expr {$x0 - ($x1 - $notch_x)}]
          set x1 $notch_x
        }
      } else {
        set shift [expr {[nearest_track $grid $direction [expr {($x0 + $x1) / 2}]] - ($x0 + $x1) / 2}]
        incr x0 $shift
        incr x1 $shift
        if {$y0 < 0} {
          set y1 [expr {$y1 - $y0}]
          set y0 0
        } elseif {$y0 < $notch_y && $y1 > $notch_y} {
          set y0 [expr {$y0 - ($y1 - $notch_y)}]
          set y1 $notch_y
        }
      }
      if {$x0 != [$box xMin] || $y0 != [$box yMin] || $x1 != [$box xMax] || $y1 != [$box yMax]} {
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        incr moved
      }
    }
  }
}
puts "pins: $moved pin shapes moved onto tracks and inside the die"
