# Each mode's SDC is read on the scan netlist as sign-off reads it, and a name that matches nothing stops the flow.
read_db $::env(RESULTS_DIR)/1_synth.odb
foreach corner_file $::env(SLOW_LIB_FILES) {
  read_liberty $corner_file
}

rename sta::sta_warn sta::sta_warn_as_issued
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "sdc: $message"
  }
  sta::sta_warn_as_issued $id $message
}

set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
read_sdc $::env(FLOW_DIR)/sdc/csid_$::env(SDC_MODE).sdc
# shift mode times the chains alone, so only the functional mode must leave no endpoint unconstrained
if {$::env(SDC_MODE) eq "func"} {
  source $::env(FLOW_DIR)/scripts/check_timing.tcl
}
puts "sdc: csid_$::env(SDC_MODE).sdc matches the netlist"
