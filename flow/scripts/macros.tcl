# The eight banks wrap the notch corner in two arms of two mirrored pairs each.
# In a pair the left macro is mirrored (MY), so both pin edges face the channel between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set margin [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
set row_height 0.27
set halo $::env(MACRO_HALO)
# tapcell drops rows under 14 um, so a channel row is kept a little wider than that
set min_row 14.5

proc bank_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 4} {
    error "macros: $pattern matches [llength $found] macros, not 4"
  }
  return [lsort -dictionary $found]
}
set activation_banks [bank_macros {u_abank[0-3]*u_macro}]
set weight_banks [bank_macros {u_wbank[0-3]*u_macro}]

set master [[$block findInst [lindex $activation_banks 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# channel width: at least one 14 um row between the halos, and widened to the core edge
# when the leftover strip would be too narrow to take taps
proc arm_channel {span macro_width halo min_row} {
  set min_channel [expr {$min_row + 2 * $halo}]
  set channel $min_channel
  set leftover [expr {$span - 4 * $macro_width - 2 * $channel}]
  if {$leftover < 0} {
    error "macros: an arm needs [expr {4 * $macro_width + 2 * $min_channel}] um and has $span um"
  }
  if {$leftover < $halo + $min_row} {
    set channel [expr {floor(($span - 4 * $macro_width) / 2 / 0.054) * 0.054}]
  }
  return $channel
}
proc place_arm {names x y channel macro_width} {
  foreach name $names orient {MY R0 MY R0} offset {0 1 2 3} gaps {0 1 1 2} {
    set left [expr {$x + $offset * $macro_width + $gaps * $channel}]
    place_macro -macro_name $name -location [list $left $y] -orientation $orient
  }
}

# activation arm: south of the northwest quarter, its east end against the notch
set activation_east [expr {$half_width - $margin}]
set activation_channel [arm_channel [expr {$activation_east - $margin}] $macro_width $halo $min_row]
set activation_west [expr {$activation_east - 4 * $macro_width - 2 * $activation_channel}]
place_arm $activation_banks $activation_west $half_height $activation_channel $macro_width

# weight arm: north of the southeast quarter, its top under the notch and its west end at the corner
set weight_west [expr {$half_width - $margin}]
set weight_channel [arm_channel [expr {$width - $margin - $weight_west}] $macro_width $halo $min_row]
set weight_bottom [expr {$margin + floor(($half_height - 2 * $margin - $macro_height) / $row_height) * $row_height}]
place_arm $weight_banks $weight_west $weight_bottom $weight_channel $macro_width

puts [format "macros: activation arm x %.2f to %.2f at y %.2f, channel %.2f um" $activation_west $activation_east $half_height $activation_channel]
puts [format "macros: weight arm x %.2f to %.2f at y %.2f, channel %.2f um" $weight_west \
  [expr {$weight_west + 4 * $macro_width + 2 * $weight_channel}] $weight_bottom $weight_channel]

# legality: inside the core, clear of the notch and of each other
set notch_x [expr {round(($half_width - $margin) * $dbu)}]
set notch_y [expr {round(($half_height - $margin) * $dbu)}]
set core [$block getCoreArea]
set placed {}
foreach name [concat $activation_banks $weight_banks] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    error "macros: $name overlaps the notch"
  }
  foreach other $placed {
    set other_box [[$block findInst $other] getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: $name overlaps $other"
    }
  }
  lappend placed $name
}
