# constraints of one mode at one corner, resolved on the routed block as sign-off reads them
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(FINAL_DEF)
read_spef $::env(VIEW_SPEF)

# project constraints with the trees built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::env(SIGNOFF_CORNER) $::env(VIEW_CORNER)
set ::env(SIGNOFF_ROLE) $::env(VIEW_ROLE)
cd $::env(PROJECT_DIR)
source $::env(VIEW_MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port delays name the register nearest the mean clock arrival at this corner, which differs between
# corners, so each corner gets a file of its own.
write_sdc -no_timestamp -digits 6 $::env(VIEW_OUT)

# worst slack by path group
# The parasitics are read again after the constraints, as sign-off reads them, so that the slack is sign-off's.
read_spef $::env(VIEW_SPEF)
source [file join $::env(PROJECT_DIR) flow slack_groups.tcl]
set groups_file [open $::env(VIEW_GROUPS) w]
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format end -digits 4 > $::env(VIEW_GROUPS).$check
  dict for {group figures} [slack_groups $::env(VIEW_GROUPS).$check] {
    if {[dict get $figures worst] >= 1e9} {
      error "no $check slack read in the group $group"
    }
    puts $groups_file [format "%s %s %.4f" $check [string map {" " _} $group] [dict get $figures worst]]
  }
}
close $groups_file
