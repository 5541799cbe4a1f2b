# Port-register clock arrivals about the mean of all registers, at each corner that the flow loads,
# on a routed database with its extracted parasitics (PORT_SKEW_INPUT, PORT_SKEW_SPEF). A report, not
# a check: the sign-off command's clocks check judges the same arrivals at SS, TT and FF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PORT_SKEW_INPUT)
read_spef -corner slow $::env(PORT_SKEW_SPEF)
read_spef -corner fast $::env(PORT_SKEW_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scripts/closure.tcl

set registers [lsearch -all -inline -glob [lmap cell [dict keys [port_registers]] {
  expr {[string match *DF* [get_property [get_cells $cell] ref_name]] ? $cell : ""}
}] ?*]
if {![llength $registers]} {
  error "port skew: no port register found"
}
foreach corner {slow fast} {
  set offsets [dict create]
  foreach cell $registers {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $cell/CLK] vertices] 0] rise 1]
    set clocks [lsearch -all -inline -not [dict keys $arrival] {}]
    if {![llength $clocks] || ![dict exists $arrival [lindex $clocks 0] $corner]} {
      error "port skew: $cell has no clock arrival at $corner"
    }
    foreach clock $clocks {
      dict lappend offsets $clock [list $cell [expr {[dict get $arrival $clock $corner] * 1e12}]]
    }
  }
  dict for {clock entries} $offsets {
    set mean [mean_clock_arrival $clock $corner]
    set entries [lsort -real -decreasing -index 1 [lmap entry $entries {
      list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}]
    }]]
    puts [format "port skew: %s %s, mean %.1f ps, %d port registers, latest %+.1f ps, earliest %+.1f ps" $corner $clock \
      $mean [llength $entries] [lindex $entries 0 1] [lindex $entries end 1]]
    foreach entry [lrange $entries 0 4] {
      puts [format "port skew: %s %s   %+.1f ps  %s" $corner $clock [lindex $entry 1] [lindex $entry 0]]
    }
  }
}
