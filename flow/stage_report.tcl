# setup by path group, hold and area of the current stage, named by stage_name
source [file join $::env(PROJECT_DIR) flow slack_groups.tcl]
# reports go to the build folder that make was given, so that runs in other folders leave build/flow alone
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir [file join $::env(PROJECT_DIR) $flow_build reports]
file mkdir $report_dir

report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end > $report_dir/${stage_name}_ends.txt
set groups [slack_groups $report_dir/${stage_name}_ends.txt]
set summary [open $report_dir/${stage_name}.txt w]
puts $summary "setup by path group and unit at $stage_name\n"
write_slack_groups $groups $summary
puts $summary ""
write_slack_units $groups $summary
puts $summary ""
foreach command {{report_worst_slack -max -digits 3} {report_worst_slack -min -digits 3} {report_tns -digits 3} report_design_area} {
  with_output_to_variable text { {*}$command }
  puts $summary "[lindex $command 0] [lrange $command 1 1]: [string trim $text]"
}
close $summary

report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout slew} -digits 3 > $report_dir/${stage_name}_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {fanout slew} -digits 3 > $report_dir/${stage_name}_hold_paths.txt
