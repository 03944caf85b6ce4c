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

source [file join [file dirname [info script]] slack_groups.tcl]

# setup by path group (one for each clock, one for the bounded crossings): worst and total negative slack
set reports $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end > $reports/ends.txt
set groups [slack_groups $reports/ends.txt]
set summary [open $reports/clocks.txt w]
write_slack_groups $groups $summary
close $summary
dict for {group figures} $groups {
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

# every path group, worst first, and the design's checks
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3 > $reports/paths_worst.txt
report_worst_slack -max > $reports/worst_slack.txt
report_tns > $reports/tns.txt
report_design_area > $reports/area.txt
check_setup -verbose > $reports/check_setup.txt

# an unconstrained endpoint, an illegal cell or macro, or an unconnected supply fails the run
# Spare flip-flops have their clock pins tied, so these alone may stand unclocked.
set setup_report [open $reports/check_setup.txt]
set findings [lmap line [split [read $setup_report] \n] {
  if {$line eq "" || [regexp {^\s+spare_\S+/CLK$} $line] || [regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} continue
  set line
}]
close $setup_report
if {[llength $findings] > 0} {
  puts "ERROR: check_setup reports unconstrained or unclocked paths, see check_setup.txt"
  exit 1
}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
