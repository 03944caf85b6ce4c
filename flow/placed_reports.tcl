# the placed design at the slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# views for sign-off's early run and the equivalence check
write_def $::env(PLACED_DEF)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} [file rootname $::env(PLACED_DEF)].v

# setup by path group (one for each clock, one for the bounded crossings): worst and total negative slack
set reports $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end > $reports/ends.txt
set ends [open $reports/ends.txt]
set group ""
set groups {}
foreach line [split [read $ends] \n] {
  if {[regexp {^\S+ group (.+)$} $line -> group]} {
    dict set groups $group {worst 1e9 total 0.0 failing 0 endpoints {}}
  } elseif {$group ne "" && [regexp {^(\S+) .* (-?[0-9.]+) \((VIOLATED|MET)\)} $line -> endpoint slack]} {
    dict with groups $group {
      if {[llength $endpoints] < 5} { lappend endpoints $endpoint }
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
}
close $ends

set summary [open $reports/clocks.txt w]
puts $summary [format "%-14s %10s %12s %10s" group wns_ns tns_ns failing]
dict for {group figures} $groups {
  dict with figures {
    puts $summary [format "%-14s %10.3f %12.3f %10d" $group $worst $total $failing]
  }
  set paths [open $reports/paths_[string map {" " _} $group].txt w]
  foreach endpoint [dict get $figures endpoints] {
    set target [get_pins -quiet $endpoint]
    if {![llength $target]} { set target [get_ports -quiet $endpoint] }
    with_output_to_variable text {
      report_checks -to $target -path_delay max -fields {fanout capacitance slew} -digits 3
    }
    puts $paths $text
  }
  close $paths
}
close $summary

# every path group, worst first, and the design's checks
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3 > $reports/paths_worst.txt
report_worst_slack -max > $reports/worst_slack.txt
report_tns > $reports/tns.txt
report_design_area > $reports/area.txt
check_setup -verbose > $reports/check_setup.txt
