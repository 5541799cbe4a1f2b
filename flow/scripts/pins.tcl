# Pins follow the data flow: report and weight streams on the west edge, the eigenvector stream on the
# two inner edges of the notch, clocks, ring and test on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set margin [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
set macro_height [expr {double([[[ord::get_db] findMaster fakeram_256x64] getHeight]) / $dbu}]
set above_arm [expr {$half_height + $macro_height + $::env(MACRO_HALO)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
      error "pins: $pattern matches no port"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

# spread ports evenly along one straight stretch of an edge
proc spread {names layer x0 y0 x1 y1} {
  set count [llength $names]
  set index 0
  foreach name $names {
    set fraction [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + $fraction * ($x1 - $x0)}]
    set y [expr {$y0 + $fraction * ($y1 - $y0)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y]
    incr index
  }
}

# west edge: reports beside the band north of the activation arm, weights in the lower half
spread [port_names {rpt_*}] M4 0 [expr {$height - $margin}] 0 $above_arm
spread [port_names {wld_*}] M4 0 [expr {$half_height - $margin}] 0 $margin

# notch: control and low half on its west edge above the activation arm, high half on its south edge
set eigen_west [port_names {eig_valid eig_last eig_ready eig_data[0] eig_data[1] eig_data[2] eig_data[3] eig_data[4] eig_data[5]
  eig_data[6] eig_data[7] eig_data[8] eig_data[9] eig_data[10] eig_data[11] eig_data[12] eig_data[13] eig_data[14] eig_data[15]
  eig_data[16] eig_data[17] eig_data[18] eig_data[19] eig_data[20] eig_data[21] eig_data[22] eig_data[23] eig_data[24]
  eig_data[25] eig_data[26] eig_data[27] eig_data[28] eig_data[29] eig_data[30] eig_data[31]}]
set eigen_south {}
foreach name [port_names {eig_data[*]}] {
  if {$name ni $eigen_west} {
    lappend eigen_south $name
  }
}
spread $eigen_west M4 $half_width $above_arm $half_width [expr {$height - $margin}]
spread $eigen_south M5 [expr {$half_width + $margin}] $half_height [expr {$half_width + 40}] $half_height

# south edge: clocks and resets at the middle, scan across the southwest quarter, ring under the southeast quarter
spread [port_names {clk rst_n}] M5 [expr {$half_width - 12}] 0 [expr {$half_width - 8}] 0
spread [port_names {scan_en test_mode scan_in[*] scan_out[*]}] M5 [expr {$margin + 10}] 0 [expr {$half_width - 20}] 0
spread [port_names {ring_clk ring_rst_n ring_in_* ring_out_*}] M5 [expr {$half_width + 20}] 0 [expr {$width - 20}] 0

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced]"
}

source $::env(FLOW_DIR)/scripts/pins_on_tracks.tcl
