foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
# A database before routing (POWER_SPEF empty) is read with the flow's placement estimates.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source [file join [file dirname [info script]] .. flow scripts layer_rc.tcl]
}

# functional mode, as sign-off times power
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if {$::env(POWER_SPEF) eq ""} {
  estimate_parasitics -placement
}

# The activity file is the one that sign-off writes from the bench's workload run. It fills
# ::so::activity, keyed by pin name, and sets every pin that it names.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# units
# Registers and macros keep their RTL names, whose first level names the unit, or the first two
# within the engine. A gate without one is charged to the unit of the nearest register or macro that
# it drives, and failing that, of the nearest one that drives it. Clock nets are not followed.
set block [ord::get_db_block]
set unit [dict create]
set named {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_engine\.u_[A-Za-z0-9_]+|u_[A-Za-z0-9_]+)} [$inst getName] prefix]} {
    lappend named [list [$inst getName] $prefix $inst]
  }
}
set queue {}
foreach entry [lsort -index 0 $named] {
  lassign $entry name prefix inst
  dict set unit $name $prefix
  lappend queue $inst
}
foreach direction {backward forward} {
  if {$direction eq "forward"} {
    set queue {}
    foreach inst [$block getInsts] {
      if {[dict exists $unit [$inst getName]]} {
        lappend queue $inst
      }
    }
  }
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set inst [lindex $queue $i]
    set owner [dict get $unit [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {$direction eq "backward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      foreach other [$net getITerms] {
        if {$direction eq "backward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        set neighbour [$other getInst]
        if {[dict exists $unit [$neighbour getName]]} continue
        dict set unit [$neighbour getName] $owner
        lappend queue $neighbour
      }
    }
  }
}

# power of each instance
set table [open $::env(POWER_OUT) w]
puts $table "instance\tmaster\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  if {[dict exists $unit [$db_inst getName]]} {
    set owner [dict get $unit [$db_inst getName]]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set owner "fill, decap and taps"
  } else {
    # the tree's dummy loads take the clock and drive nothing
    set owner "no load"
    set clocked 0
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK"} {
        set clocked 1
        if {[$iterm isOutputSignal]} {
          set owner "clock tree"
          break
        }
      } elseif {[$iterm isOutputSignal] && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        set owner "other"
      }
    }
    if {$owner eq "no load" && $clocked} {
      set owner "clock tree"
    }
  }
  puts $table [join [list $name $master $owner {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# pins whose activity came from the workload
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [[$pin instance] liberty_cell] eq "NULL"} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  }
}
puts "power: activity on $annotated of $pins pins"
puts "power: done"
