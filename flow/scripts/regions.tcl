# Region guides for review case R10: the registers of each listed unit are held to a band of the
# plan by an inclusive region, before global placement. REGION_UNITS lists unit:band pairs, with
# band one of south (south of the weight arm) or north (north of the activation arm). Flat synthesis
# keeps the hierarchy only in register names, so a unit is found by the prefix of its cells' names;
# its logic follows by wire length. Empty or unset, the script does nothing.
if {![info exists ::env(REGION_UNITS)] || $::env(REGION_UNITS) eq ""} {
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
set weight_bottom {}
set activation_top {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match {u_wbank*} [$inst getName]]} {
    if {$weight_bottom eq "" || [$box yMin] < $weight_bottom} {
      set weight_bottom [$box yMin]
    }
  } elseif {[string match {u_abank*} [$inst getName]]} {
    if {$activation_top eq "" || [$box yMax] > $activation_top} {
      set activation_top [$box yMax]
    }
  }
}
if {$weight_bottom eq "" || $activation_top eq ""} {
  error "regions: macro arms not found"
}
set half_x [expr {([$core xMin] + [$core xMax]) / 2}]
set bands [dict create \
  south [list $half_x [$core yMin] [$core xMax] [expr {$weight_bottom - $halo}]] \
  north [list [$core xMin] [expr {$activation_top + $halo}] $half_x [$core yMax]]]

set groups {}
foreach pair [split $::env(REGION_UNITS)] {
  lassign [split $pair :] unit band
  if {![dict exists $bands $band]} {
    error "regions: unknown band '$band' for $unit"
  }
  if {![dict exists $groups $band]} {
    set region [odb::dbRegion_create $block "r10_$band"]
    $region setRegionType INCLUSIVE
    lassign [dict get $bands $band] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region "r10_$band"]
    dict set groups $band $group
  }
  set group [dict get $groups $band]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] == 0} {
      $group addInst $inst
      incr count
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  if {$count == 0} {
    error "regions: no cell of $unit found"
  }
  lassign [dict get $bands $band] x0 y0 x1 y1
  puts [format "regions: %-20s %5d cells, %7.0f um2, to the %s band (%.1f %.1f %.1f %.1f um)" \
    $unit $count $area $band [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
