# worst and total negative setup slack by path group and by unit, from an endpoint report
proc slack_groups {report_file} {
  set ends [open $report_file]
  set group ""
  set groups {}
  foreach line [split [read $ends] \n] {
    if {[regexp {^\S+ group (.+)$} $line -> group]} {
      dict set groups $group {worst 1e9 total 0.0 failing 0 endpoints {} units {}}
    } elseif {$group ne "" && [regexp {^(\S+) .* (-?[0-9.]+) \((VIOLATED|MET)\)} $line -> endpoint slack]} {
      set unit [lindex [split [string map {\\ ""} $endpoint] ./] 0]
      dict with groups $group {
        if {[llength $endpoints] < 5} { lappend endpoints $endpoint }
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
          if {![dict exists $units $unit]} { dict set units $unit {0 0.0 1e9} }
          lassign [dict get $units $unit] count sum least
          dict set units $unit [list [incr count] [expr {$sum + $slack}] [expr {min($least, $slack)}]]
        }
      }
    }
  }
  close $ends
  return $groups
}

proc write_slack_groups {groups channel} {
  puts $channel [format "%-14s %10s %12s %10s" group wns_ns tns_ns failing]
  dict for {group figures} $groups {
    dict with figures {
      puts $channel [format "%-14s %10.3f %12.3f %10d" $group $worst $total $failing]
    }
  }
}

proc write_slack_units {groups channel} {
  puts $channel [format "%-14s %-28s %10s %12s %10s" group unit wns_ns tns_ns failing]
  dict for {group figures} $groups {
    set units [dict get $figures units]
    set ranked [lsort -real -index 1 [lmap unit [dict keys $units] { list $unit [lindex [dict get $units $unit] 2] }]]
    foreach entry $ranked {
      lassign [dict get $units [lindex $entry 0]] count sum least
      puts $channel [format "%-14s %-28s %10.3f %12.3f %10d" $group [lindex $entry 0] $least $sum $count]
    }
  }
}
