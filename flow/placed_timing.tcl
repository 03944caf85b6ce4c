# the placed design after design and timing repair at the slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] slack_groups.tcl]
set_thread_count $::env(THREADS)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# repairs as the flow makes them, on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# setup by path group and by unit, then the worst paths of each group
set reports $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end > $reports/ends_repaired.txt
set groups [slack_groups $reports/ends_repaired.txt]
set summary [open $reports/placed_repaired.txt w]
puts $summary "setup at the slow corner after repair_design and repair_timing on the placed design\n"
write_slack_groups $groups $summary
puts $summary ""
write_slack_units $groups $summary
puts $summary ""
close $summary
with_output_to_variable area { report_design_area }
set paths [open $reports/placed_repaired.txt a]
puts $paths $area
dict for {group figures} $groups {
  if {[dict get $figures worst] >= 0} continue
  with_output_to_variable text {
    report_checks -path_delay max -path_group $group -group_path_count 3 -endpoint_path_count 1 \
      -fields {fanout slew} -digits 3
  }
  puts $paths $text
}
close $paths
