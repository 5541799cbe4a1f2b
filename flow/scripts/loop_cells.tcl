# Cells between named registers: every cell on a path from a named register's output to a named
# register's D input, with the registers themselves, in groups named by the first capture of a
# regular expression over the instance name (by default the path ahead of the register's own name).
# Patterns are globs over instance names; one that matches no register fails.
proc loop_cells {patterns {group_expression {^(.*)\.[^.]*$}}} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      incr matched
      if {![regexp -- $group_expression [string map {\\ {}} [$inst getName]] -> group]} {
        error "loop cells: [$inst getName] has no group in $group_expression"
      }
      dict lappend groups $group $inst
    }
    if {!$matched} {
      error "loop cells: pattern $pattern matches no register"
    }
  }

  set found [dict create]
  dict for {group registers} $groups {
    set outputs {}
    set inputs {}
    foreach inst $registers {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
          lappend outputs $pin
        } elseif {[[$iterm getMTerm] getName] eq "D"} {
          lappend inputs $pin
        }
      }
    }
    set reached [dict create]
    foreach cell [get_fanout -from $outputs -flat -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} {
        dict set reached [$inst getName] 1
      }
    }
    set cells [lmap inst $registers {$inst getName}]
    foreach cell [get_fanin -to $inputs -flat -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} continue
      set name [$inst getName]
      if {[dict exists $reached $name] && $name ni $cells} {
        lappend cells $name
      }
    }
    dict set found $group $cells
  }
  return $found
}
