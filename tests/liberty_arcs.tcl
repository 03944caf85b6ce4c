# setup and hold slack at a few ports at one corner, on the flat routed block or on its timing model
if {$::env(ARCS_ROLE) eq "flat"} {
  foreach lef $::env(ARCS_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(ARCS_LIBS) {
    read_liberty $lib
  }
  read_def $::env(ARCS_DEF)
  read_spef $::env(ARCS_SPEF)
  read_sdc $::env(ARCS_SDC)
} else {
  # the model, with the abstract, inside a top of the block's own ports
  set wrapper [file join $::env(ARCS_DIR) model_top.v]
  set netlist [open $::env(ARCS_NETLIST)]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend declarations " $direction $range $name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $names]} {
    error "no port declarations in $::env(ARCS_NETLIST)"
  }
  set top [open $wrapper w]
  puts $top "module hamburg_acq_model_top ([join $names {, }]);"
  puts $top [join $declarations \n]
  puts $top " hamburg_acq u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $top "endmodule"
  close $top
  foreach lef $::env(ARCS_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(ARCS_MODEL)
  read_verilog $wrapper
  link_design hamburg_acq_model_top
  read_sdc $::env(ARCS_SDC)
}

# worst slack of the paths from each input and to each output
set results {}
foreach {port direction} {{lane_word1[12]} from ahb_hwdata[3] from ahb_hrdata[7] to phy_report[5] to phy_report_valid to} {
  foreach {side check} {max setup min hold} {
    set report_file [file join $::env(ARCS_DIR) arcs_report.txt]
    report_checks -$direction [get_ports $port] -path_delay $side -group_path_count 100 -format end -digits 4 > $report_file
    set channel [open $report_file]
    set report [read $channel]
    close $channel
    set worst ""
    foreach {line slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $report] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "no $check path $direction $port"
    }
    lappend results "$check $port $worst"
  }
}
set result [open $::env(ARCS_OUT) w]
puts $result [join $results \n]
close $result
