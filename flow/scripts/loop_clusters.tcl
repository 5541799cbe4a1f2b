# PLACE_LOOP_CLUSTERS names the registers of single-cycle loops. Each loop's cells go to the global
# placer as one cluster, which moves them together. At 800 ps the placer otherwise tore a PE's
# accumulate loop between its operands and its drain lane, up to 70 um apart (-247.6 ps placed).
# Buffers join no cluster, since the timing-driven placement removes them before it starts.
source $::env(FLOW_DIR)/scripts/loop_cells.tcl
set block [ord::get_db_block]
set clusters 0
set clustered 0
set expression [expr {[env_var_exists_and_non_empty PLACE_CLUSTER_GROUP] ? $::env(PLACE_CLUSTER_GROUP) : {^(.*)\.[^.]*$}}]
dict for {group names} [loop_cells $::env(PLACE_LOOP_CLUSTERS) $expression] {
  set members {}
  foreach name $names {
    set inst [$block findInst $name]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    lappend members $inst
  }
  gpl::placement_cluster_cmd $members
  incr clusters
  incr clustered [llength $members]
}
puts "loop clusters: $clustered cells in $clusters clusters"
