# core clock arrivals by group of sinks at one corner: the SRAMs' clock pins, the registers behind each
# kind of clock gate, and the ungated flip-flops by quarter of the core; a report for the run records,
# which fails only when a group is empty or a sink has no arrival
source [file join [file dirname [info script]] load_layout.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]

# the clock gate, if any, on the way from a clock pin back to the clock port: buffers and inverters are
# passed, a cell with a GCLK output names its unit
set gate_of_net [dict create]
proc gate_of {net} {
  global gate_of_net
  set start $net
  set gate ""
  while {$net ne "NULL"} {
    if {[dict exists $gate_of_net [$net getName]]} {
      set gate [dict get $gate_of_net [$net getName]]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      regsub {\.u_clock_gate.*$} [string map {\\ {}} [$inst getName]] {} gate
      regsub -all {\[[0-9]+\]} $gate {[*]} gate
      set gate "gated $gate"
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  dict set gate_of_net [$start getName] $gate
  return $gate
}

set groups [dict create]
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    set group "SRAM clock pins"
  } elseif {[set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]] ne ""} {
    set group $gate
  } else {
    lassign [$inst getLocation] x y
    set group [format "ungated %s%s" [expr {$y >= $mid_y ? "north" : "south"}] [expr {$x >= $mid_x ? "east" : "west"}]]
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "clock_groups: no arrival at $name"
    exit 1
  }
  dict lappend groups $group [list $arrival $name]
}

puts [format "%-6s %-34s %6s %9s %9s  %s" corner group sinks min_ns max_ns "earliest / latest sink"]
set all {}
foreach group [lsort [dict keys $groups]] {
  set sinks [lsort -real -index 0 [dict get $groups $group]]
  lappend all {*}$sinks
  lassign [lindex $sinks 0] low low_name
  lassign [lindex $sinks end] high high_name
  puts [format "%-6s %-34s %6d %9.3f %9.3f  %s / %s" $corner $group [llength $sinks] $low $high $low_name $high_name]
}
set all [lsort -real -index 0 $all]
puts [format "%-6s %-34s %6d %9.3f %9.3f" $corner "all core_clk sinks" [llength $all] [lindex $all 0 0] [lindex $all end 0]]
if {[dict size $groups] < 6} {
  puts "clock_groups: only [dict size $groups] groups found"
  exit 1
}
