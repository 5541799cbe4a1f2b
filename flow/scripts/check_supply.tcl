# Every supply pin must sit on its rail and each rail must hold together, or the flow stops here.
# The rails have no pins of their own, since the bumps above the block feed them. Cells that are not yet
# legally placed are left to sign-off.
global_connect
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "supply: [llength $floating] unconnected supply pins, such as [lrange $floating 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -floorplanning
}
