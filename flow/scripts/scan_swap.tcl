# Every flop becomes its scan twin (DFFHQNxN to SDFHxN, same drive and flavor) with SE on scan_en and SI tied
# low until the chains are stitched after global placement. The ICG test enables that synthesis tied low go
# to scan_en as well, so that shift clocks every register.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {!$plain} {
  puts "scan: no plain flops left, nothing to swap"
  exit
}

set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set scan_tie [odb::dbInst_create $block $tie_master scan_tie]
set scan_tie_net [odb::dbNet_create $block scan_tie_lo]
[$scan_tie findITerm $tie_pin] connect $scan_tie_net

# flops
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFH\1} scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan: no $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_tie_net
  incr swapped
}

# clock gate test enables
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$net eq "NULL" || $tied} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || $inst eq $scan_tie} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

puts "scan: $swapped flops swapped to SDFH, $gates clock gate test enables taken to scan_en"
write_db $::env(RESULTS_DIR)/1_synth.odb
