# cell area over 10 um bins, fill and taps left out
# Detailed routing of run 010 left about 20 violations a bin below 60% and 120 above 90%.
proc report_local_density {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    if {![dict exists $area $key]} {
      dict set area $key 0.0
    }
    dict set area $key [expr {[dict get $area $key] + double([$box getDX]) * [$box getDY] / $dbu / $dbu / 100.0}]
  }
  set counts [dict create]
  dict for {key used} $area {
    dict incr counts [expr {min(int($used * 10), 10)}]
  }
  set line {}
  foreach decile {5 6 7 8 9 10} {
    set count 0
    if {[dict exists $counts $decile]} {
      set count [dict get $counts $decile]
    }
    lappend line "[expr {$decile * 10}]-[expr {$decile * 10 + 10}]%: $count"
  }
  puts "$label: 10 um bins by cell area, [join $line {, }]"
}
