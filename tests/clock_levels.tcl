# the core clock tree at one corner: cells by level and kind, the levels of the sinks, and each stage
# of the branch to the latest sink; a report for the run records, which fails only when the tree can't
# be walked
source [file join [file dirname [info script]] load_layout.tcl]

set block [ord::get_db_block]
set clock core_clk
set port [$block findBTerm $clock]
if {$port eq "NULL"} {
  puts "clock_levels: no port $clock"
  exit 1
}

# walk the tree from the port: every cell whose input is on the clock net is a tree cell unless it
# is a register or an SRAM, which are sinks
set level_of_net [dict create [[$port getNet] getName] 0]
set cells_by_level [dict create]
set sink_levels [dict create]
set parent [dict create]
set queue [list [$port getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set level [dict get $level_of_net [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || ($pin eq "CLK" && ![string match sg13g2_*lgcp* [$master getName]])} {
      dict incr sink_levels $level
      continue
    }
    if {[string match sg13g2_*lgcp* [$master getName]] && $pin ne "CLK"} continue
    set out ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set out [$other getNet]
      }
    }
    if {$out eq "" || [dict exists $level_of_net [$out getName]]} continue
    set kind [$master getName]
    dict lappend cells_by_level [expr {$level + 1}] $kind
    dict set level_of_net [$out getName] [expr {$level + 1}]
    dict set parent [$out getName] [list $net $inst]
    lappend queue $out
  }
}

puts "clock_levels: $corner corner, clock $clock"
puts [format "%-6s %6s  %s" level cells "cells by kind"]
set total 0
foreach level [lsort -integer [dict keys $cells_by_level]] {
  set kinds [dict create]
  foreach kind [dict get $cells_by_level $level] {
    dict incr kinds $kind
  }
  set text {}
  foreach kind [lsort [dict keys $kinds]] {
    lappend text "$kind [dict get $kinds $kind]"
  }
  set count [llength [dict get $cells_by_level $level]]
  incr total $count
  puts [format "%-6d %6d  %s" $level $count [join $text ", "]]
}
puts "tree cells $total"
puts [format "%-6s %6s" "sink level" sinks]
foreach level [lsort -integer [dict keys $sink_levels]] {
  puts [format "%-6d %6d" $level [dict get $sink_levels $level]]
}

# the latest sink and the stages that lead to it
set latest ""
set latest_arrival -1
foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival > $latest_arrival} {
    set latest_arrival $arrival
    set latest $pin
  }
}
if {$latest eq ""} {
  puts "clock_levels: no sink arrival"
  exit 1
}
puts [format "latest sink %s at %.3f ns" [get_full_name $latest] $latest_arrival]
set net [[sta::sta_to_db_pin $latest] getNet]
set stages {}
while {[dict exists $parent [$net getName]]} {
  lassign [dict get $parent [$net getName]] input inst
  lappend stages [list $inst $net]
  set net $input
}
puts [format "%-5s %-48s %-18s %6s %9s %9s" stage cell kind fanout arrival_ns reach_um]
set index 0
foreach stage [lreverse $stages] {
  lassign $stage inst out
  set name [string map {\\ {}} [$inst getName]]
  set arrival "-"
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "output"} {
      set value [get_property $pin arrival_max_rise]
      if {[string is double -strict $value]} {
        set arrival [format %.3f $value]
      }
    }
  }
  set fanout 0
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  # the farthest load from the driver, in um of Manhattan distance at 1000 database units per um
  lassign [$inst getLocation] x0 y0
  set reach 0
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  set reach [expr {$reach / 1000.0}]
  puts [format "%-5d %-48s %-18s %6d %9s %9.1f" [incr index] $name [[$inst getMaster] getName] $fanout $arrival $reach]
}
