# worst slack by path group at one corner, from the hand-off netlist, parasitics and constraints alone
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design hamburg_acq
read_spef $::env(CHECK_SPEF)
puts "handoff_sdc: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "handoff_sdc: read"

# analysis settings of sign-off, which are not constraints
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

source [file join [file dirname [info script]] .. flow slack_groups.tcl]
set groups_file [open $::env(CHECK_GROUPS) w]
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format end -digits 4 > $::env(CHECK_GROUPS).$check
  dict for {group figures} [slack_groups $::env(CHECK_GROUPS).$check] {
    if {[dict get $figures worst] >= 1e9} {
      error "no $check slack read in the group $group"
    }
    puts $groups_file [format "%s %s %.4f" $check [string map {" " _} $group] [dict get $figures worst]]
  }
}
close $groups_file
