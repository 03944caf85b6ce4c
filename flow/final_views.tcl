# timing of one mode at one corner, on sign-off's extraction of the DEF, with the constraints as sign-off
# resolves them
# Each session loads one corner, because the port delays name the register nearest the mean clock arrival
# of that corner.
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
set ::env(SIGNOFF_CORNER) $::env(REPORT_CORNER)
set ::env(SIGNOFF_ROLE) $::env(REPORT_ROLE)
cd $::env(PROJECT_DIR)
source constraints/hamburg_acq_$::env(REPORT_MODE).sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(REPORT_SPEF)

# setup and hold by path group, setup by unit, and the worst paths
source [file join $::env(PROJECT_DIR) flow slack_groups.tcl]
set stage_name $::env(STAGE_NAME)_$::env(REPORT_MODE)_$::env(REPORT_ROLE)
set report_dir [file join $::env(PROJECT_DIR) $::env(FLOW_BUILD) reports]
file mkdir $report_dir
set summary [open $report_dir/$stage_name.txt w]
set worst {}
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 \
    > $report_dir/${stage_name}_${check}_ends.txt
  set groups($check) [slack_groups $report_dir/${stage_name}_${check}_ends.txt]
  if {![dict size $groups($check)]} {
    error "no $check path read at $stage_name"
  }
  lappend worst [tcl::mathfunc::min {*}[lmap {group figures} $groups($check) { dict get $figures worst }]]
  puts $summary "$check by path group, $::env(REPORT_MODE) at $::env(REPORT_CORNER)\n"
  write_slack_groups $groups($check) $summary
  puts $summary ""
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -fields {fanout slew cap} -digits 4 \
    > $report_dir/${stage_name}_${check}_paths.txt
}
write_slack_units $groups(setup) $summary
puts $summary [format "\nworst setup %.4f hold %.4f" {*}$worst]
close $summary
