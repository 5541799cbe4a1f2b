# The report order change of eco/report_order.patch as cells on the database that eco_power.tcl wrote:
# the report port's ready flop loads its old next state only while a report frame goes on or wld_valid
# is low, next = old_next & (port_in_frame_next | ~wld_valid), an inverter and an OA21 beside it.
# The netlist's D nets of the two flops carry the RTL's next states with the synchronous reset in.

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

proc one_inst {pattern} {
  set found {}
  foreach cell [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$cell getName]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "eco_report_order: [llength $found] instances match $pattern, not 1"
  }
  return [lindex $found 0]
}

proc d_net {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    error "eco_report_order: [$flop getName]/D is unconnected"
  }
  return $net
}

set ready_flop [one_inst {u_report_in.u_skid.in_ready$_SDFF_PP0_}]
set frame_flop [one_inst {u_report_in.port_in_frame$_SDFF_PP0_}]
foreach flop [list $ready_flop $frame_flop] {
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    error "eco_report_order: [$flop getName] is not a scan flop"
  }
}

# wld_valid after its input buffer
set port [[$block findBTerm wld_valid] getNet]
set buffers {}
foreach term [$port getITerms] {
  if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
    lappend buffers [$term getInst]
  }
}
if {[llength $buffers] != 1 || [llength [$port getITerms]] != 1} {
  error "eco_report_order: wld_valid does not drive one input buffer"
}
set model_valid [[[lindex $buffers 0] findITerm Y] getNet]

set unchanged {}
foreach cell [$block getInsts] {
  if {[$cell getPlacementStatus] eq "PLACED"} {
    lappend unchanged $cell
  }
}
lassign [$ready_flop getLocation] x y

set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] eco_u_report_in_model_n]
set model_n [odb::dbNet_create $block eco_u_report_in_model_n_y]
[$inverter findITerm A] connect $model_valid
[$inverter findITerm Y] connect $model_n

set gate [odb::dbInst_create $block [[ord::get_db] findMaster OA21x2_ASAP7_75t_L] eco_u_report_in_ready_next]
set ready_next [odb::dbNet_create $block eco_u_report_in_ready_next_y]
set old_next [d_net $ready_flop]
[$gate findITerm A1] connect [d_net $frame_flop]
[$gate findITerm A2] connect $model_n
[$gate findITerm B] connect $old_next
[$gate findITerm Y] connect $ready_next
[$ready_flop findITerm D] disconnect
[$ready_flop findITerm D] connect $ready_next

foreach cell [list $inverter $gate] {
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
global_connect

# only the new cells move
foreach cell $unchanged {
  $cell setPlacementStatus LOCKED
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach cell $unchanged {
  $cell setPlacementStatus PLACED
}
check_placement -verbose
puts "eco_report_order: 2 cells added, [$ready_flop getName] loads [$ready_next getName]"
write_db $::env(ECO_OUTPUT)
