# Release 1.3: the function of eco/lp_power.patch, made as an ECO on release 1.2's placed database,
# as the plan's RTL freeze asks of a later change. The resynthesized netlist of the patched RTL is
# the sign-off's reference for the equivalence checks; its mapping differs throughout from release
# 1.2's, and placed and taken through the tree it came to setup -121.8 ps with 558 failing endpoints,
# where release 1.2's placement came to -56.4 ps and 9 (run 018).
#
# The edits, each the patch's logic in cells:
# - each SRAM macro's clock through a clock gate of its own (ICGx1, sized at the tree stage), opened
#   by the macro's registered enable, the net that drives its ce_in;
# - the report and model skid registers behind a new clock gate each, opened by the word's arrival
#   (valid & ready; their spare register is never used, since their output is always ready);
# - the output skid of the formatter: its clock gate, opened by load_main before, now by
#   load_main & (spare_valid | take), where the netlist's own ~take is the OR3 ahead of the skid.
# Every new gate's test enable is scan_en, as the scan swap gives the gates that synthesis tied low.
# Only the new cells move in legalization.

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco_power: no master $name"
  }
  return $found
}

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "eco_power: no instance $name"
  }
  return $found
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_power: $inst_name/$pin is unconnected"
  }
  return $net
}

# the net that a port drives through its input buffer
proc port_net {port} {
  set term [[ord::get_db_block] findBTerm $port]
  if {$term eq "NULL"} {
    error "eco_power: no port $port"
  }
  set loads [[$term getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "eco_power: port $port does not drive one input buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

set new_cells {}
proc add_cell {master_name name near} {
  global new_cells
  set cell [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$cell eq "NULL"} {
    error "eco_power: could not create $name"
  }
  lassign [$near getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend new_cells $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco_power: could not create net $name"
  }
  return $net
}

# the scan enable as the scan swap connects it
set scan_enable [[$block findBTerm scan_en] getNet]

# a clock gate on clk, opened by enable, whose output clocks the given pins
proc add_gate {name enable pins near} {
  global scan_enable
  set clock [[ord::get_db_block] findNet clk]
  set gate [add_cell ICGx1_ASAP7_75t_L $name $near]
  set gated [add_net ${name}_gclk]
  $gated setSigType CLOCK
  [$gate findITerm CLK] connect $clock
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $scan_enable
  [$gate findITerm GCLK] connect $gated
  foreach pin $pins {
    if {[$pin getNet] ne $clock} {
      error "eco_power: [[$pin getInst] getName]/[[$pin getMTerm] getName] is not on clk"
    }
    $pin disconnect
    $pin connect $gated
  }
  return $gate
}

set unchanged {}
foreach cell [$block getInsts] {
  if {[$cell getPlacementStatus] eq "PLACED"} {
    lappend unchanged $cell
  }
}

# SRAM macros
set macros 0
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isBlock]} continue
  set name [$cell getName]
  if {![regexp {^(u_[aw]bank[0-3])\.u_macro$} $name -> bank]} {
    error "eco_power: unexpected macro $name"
  }
  set enable [[$cell findITerm ce_in] getNet]
  add_gate $bank.u_macro_gate.u_icg $enable [list [$cell findITerm clk]] $cell
  incr macros
}
if {$macros != 8} {
  error "eco_power: $macros macros, not 8"
}

# a register group's clock pins: the instances named prefix, an index, then suffix
proc group_pins {prefix suffix count} {
  set pins {}
  foreach cell [[ord::get_db_block] getInsts] {
    set name [$cell getName]
    if {[string first $prefix $name] == 0 && [string range $name end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
      lappend pins [$cell findITerm CLK]
    }
  }
  if {[llength $pins] != $count} {
    error "eco_power: [llength $pins] registers named $prefix...$suffix, not $count"
  }
  return $pins
}

# take = valid & ready, the ready register's QN inverted
proc take_net {prefix valid ready_qn near} {
  set inverter [add_cell INVx1_ASAP7_75t_L ${prefix}_ready $near]
  set ready [add_net ${prefix}_ready_y]
  [$inverter findITerm A] connect $ready_qn
  [$inverter findITerm Y] connect $ready
  set gate [add_cell AND2x2_ASAP7_75t_L ${prefix}_take $near]
  set take [add_net ${prefix}_take_y]
  [$gate findITerm A] connect $valid
  [$gate findITerm B] connect $ready
  [$gate findITerm Y] connect $take
  return $take
}

foreach {unit port} {u_report_in rpt_valid u_model_loader wld_valid} {
  set ready_flop [inst "$unit.u_skid.in_ready\$_SDFF_PP0_"]
  set take [take_net eco_${unit}_skid [port_net $port] [[$ready_flop findITerm QN] getNet] $ready_flop]
  set pins [group_pins "$unit.u_skid.out_data\\\[" "\\\]\$_DFF_P_" 65]
  add_gate eco_${unit}_skid_gate $take $pins $ready_flop
}

# formatter output skid
set spare_flop [inst "u_formatter.u_output.spare_valid\$_SDFF_PP0_"]
set spare_qn [[$spare_flop findITerm QN] getNet]
set not_take [pin_net _146615_ Y]
set ready_qn [[[inst "u_formatter.u_output.in_ready\$_SDFF_PP0_"] findITerm QN] getNet]
set current_qn [[[inst "u_formatter.current\$_SDFFE_PP0P_"] findITerm QN] getNet]
# the OR3 must be ~take: ~current | ~in_ready | ~(the rest of beat_valid)
set or3 [inst _146615_]
if {[[$or3 getMaster] getName] ne "OR3x1_ASAP7_75t_L" || [[$or3 findITerm A] getNet] ne $current_qn || [[$or3 findITerm B] getNet] ne $ready_qn} {
  error "eco_power: _146615_ is not the formatter's ~take"
}
set output_gate [inst _173494_]
set load_main [[$output_gate findITerm ENA] getNet]
set or2 "NULL"
foreach term [$load_main getITerms] {
  if {[$term isOutputSignal]} {
    set or2 [$term getInst]
  }
}
if {$or2 eq "NULL" || [[$or2 getMaster] getName] ne "OR2x2_ASAP7_75t_SL"} {
  error "eco_power: the formatter's output gate is not opened by load_main"
}
set gclk [[$output_gate findITerm GCLK] getNet]
set gated 0
foreach term [$gclk getITerms] {
  if {[$term isInputSignal] && [regexp {^u_formatter\.u_output\.out_data} [[$term getInst] getName]]} {
    incr gated
  }
}
if {$gated != 66} {
  error "eco_power: the formatter's output gate clocks $gated of 66 output registers"
}
set word [add_cell NAND2x1_ASAP7_75t_L eco_u_formatter_word $output_gate]
set word_net [add_net eco_u_formatter_word_y]
[$word findITerm A] connect $spare_qn
[$word findITerm B] connect $not_take
[$word findITerm Y] connect $word_net
set enable [add_cell AND2x2_ASAP7_75t_L eco_u_formatter_load $output_gate]
set enable_net [add_net eco_u_formatter_load_y]
[$enable findITerm A] connect $load_main
[$enable findITerm B] connect $word_net
[$enable findITerm Y] connect $enable_net
[$output_gate findITerm ENA] disconnect
[$output_gate findITerm ENA] connect $enable_net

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
puts "eco_power: [llength $new_cells] cells added, $macros macro clock gates, 2 skid clock gates, the formatter's output gate reopened"
write_db $::env(ECO_OUTPUT)
