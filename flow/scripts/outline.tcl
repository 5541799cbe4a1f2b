# Die and core are an L: a 1.6:1 rectangle with its northeast quarter removed.
# The size is set from the synthesized cells, with every flop counted as its scan twin, and the macros.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set utilization $::env(TARGET_UTILIZATION)
set aspect 1.6
set margin 2.16
set row_height 0.27
set site_width 0.054

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cell and macro area
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macros
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name]} {
    incr flops
  } elseif {[regsub {^DFFHQN} $name SDFH scan_name]} {
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "outline: no scan twin $scan_name for $name"
    }
    set scan_area [expr {$scan_area + [master_area $scan_master] - $area}]
    incr flops
  }
}
set total_area [expr {$cell_area + $scan_area + $macro_area}]
set core_target [expr {$total_area / $utilization}]

# The core of an L of height H is (1.6 H - 2m)(H - 2m) - 0.4 H^2.
set a [expr {$aspect * 0.75}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set height_exact [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set height [expr {ceil($height_exact / (2 * $row_height)) * 2 * $row_height}]

# the outline was fixed at RTL freeze, so a later netlist only changes the utilization
if {[info exists ::env(FROZEN_DIE_HEIGHT)] && $::env(FROZEN_DIE_HEIGHT) ne ""} {
  set height $::env(FROZEN_DIE_HEIGHT)
}
set width [expr {ceil($aspect * $height / (2 * $site_width)) * 2 * $site_width}]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $half_width * $half_height}]

puts "outline: $flops flops, $macros macros"
puts [format "outline: cells %.1f um2 + scan %.1f um2 + macros %.1f um2 = %.1f um2" $cell_area $scan_area $macro_area $total_area]
puts [format "outline: core at %.0f%% utilization %.1f um2, H = %.2f um exact" [expr {100 * $utilization}] $core_target $height_exact]
puts [format "outline: die %.3f x %.3f um, notch %.3f x %.3f um, margin %.2f um" $width $height $half_width $half_height $margin]
puts [format "outline: core %.1f um2, utilization %.1f%%" $core_area [expr {100 * $total_area / $core_area}]]

set ::env(DIE_AREA) [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$half_height - $margin}] [expr {$half_width - $margin}] [expr {$half_height - $margin}] \
  [expr {$half_width - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
