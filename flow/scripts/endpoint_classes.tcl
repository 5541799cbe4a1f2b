# failing setup endpoints at SS by class: the register's name with its indices and cell suffix
# dropped, with the count, the worst slack and the start class of the worst path
proc endpoint_class {name} {
  regsub {\$_[A-Za-z0-9_]*(/[A-Za-z]+)?$} $name {} name
  regsub {/[A-Za-z]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc report_endpoint_classes {label {limit 0.0}} {
  set counts {}
  set worst {}
  set start {}
  foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set class [endpoint_class [get_full_name [get_property $path endpoint]]]
    dict incr counts $class
    if {![dict exists $worst $class]} {
      dict set worst $class [get_property $path slack]
      dict set start $class [endpoint_class [get_full_name [get_property $path startpoint]]]
    }
  }
  set order [lsort -real -index 1 [lmap class [dict keys $worst] {list $class [dict get $worst $class]}]]
  foreach entry $order {
    set class [lindex $entry 0]
    puts [format "%s: class %s, %d endpoints under %.0f ps, worst %.1f ps from %s" $label $class \
      [dict get $counts $class] $limit [dict get $worst $class] [dict get $start $class]]
  }
}
