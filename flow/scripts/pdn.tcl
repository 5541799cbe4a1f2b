add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 to M7
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4

# chip grid on M8 and M9
# Bumps stand on a 50 um pitch, VDD at (12.5, 12.5) and VSS at (37.5, 37.5) in every 50 um square of the die.
# Four M9 straps of each rail run under every 16 um bump pad, 2 and 6 um either side of its centre.
# With two straps of 1.6 um and M8 straps on a 12.5 um pitch, VSS dropped 2.25% at the activation arm's
# east end, and M9 and M8 with their vias took about half of the grid's loss. Straps are kept under
# the deck's 2 um width limit.
set core_x [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.225 -pitch 6.25 -offset 2.0
foreach {net bump} {VDD 12.5 VSS 37.5} {
  foreach side {-6 -2 2 6} {
    add_pdn_stripe -grid core -layer M9 -nets $net -width 1.9 -pitch 50 -offset [expr {$bump + $side - $core_x}]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the via spacing rule between M6 and M7 straps
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# and its V8 array the rule between M8 and M9 straps
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: supply pins on M4, reached by M5 straps of their own that join the M6 straps of the core grid
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
