# each lane's Gray write pointer at one corner: bit-to-bit arrival spread at the first synchronizer stage,
# and the delay from each source flip-flop's clock pin to that stage's data pin
source [file join [file dirname [info script]] load_layout.tcl]
set spread_limit 1.0
set delay_limit 3.5
set lanes 4
set bits 4

# source flip-flops and first stages by name
set sources {}
set stages {}
foreach cell [all_registers -cells] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {[regexp {^g_lane\[(\d)\]\.u_lane_rx\.write_gray\[(\d)\]} $name -> lane bit]} {
    dict lappend sources "$lane $bit" $cell
  } elseif {[regexp {^g_lane\[(\d)\]\.u_lane_rx\.g_sync\[(\d)\]\.u_sync\.stage1} $name -> lane bit]} {
    dict lappend stages "$lane $bit" $cell
  }
}

# Arrivals at the data pin count from the lane clock's edge at its port, so the spread includes the
# source clocks' skew. The spread takes the latest late arrival against the earliest early one.
set failures 0
puts [format "%-6s %-5s %-3s %10s %10s %10s" corner lane bit early_ns late_ns delay_ns]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set early {}
  set late {}
  set worst_delay 0.0
  for {set bit 0} {$bit < $bits} {incr bit} {
    if {![dict exists $sources "$lane $bit"] || ![dict exists $stages "$lane $bit"] ||
        [llength [dict get $sources "$lane $bit"]] != 1 || [llength [dict get $stages "$lane $bit"]] != 1} {
      puts "lane $lane bit $bit: no single source flip-flop and first stage found"
      incr failures
      continue
    }
    set clock_pin [get_pins -of_objects [dict get $sources "$lane $bit"] -filter "direction == input && is_clock"]
    set data_pin [get_pins -of_objects [dict get $stages "$lane $bit"] -filter "lib_pin_name == D"]
    set launch [get_property $clock_pin arrival_max_rise]
    set bit_late [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
    set bit_early [expr {min([get_property $data_pin arrival_min_rise], [get_property $data_pin arrival_min_fall])}]
    set delay [expr {$bit_late - $launch}]
    lappend early $bit_early
    lappend late $bit_late
    set worst_delay [expr {max($worst_delay, $delay)}]
    puts [format "%-6s %-5d %-3d %10.3f %10.3f %10.3f" $corner $lane $bit $bit_early $bit_late $delay]
  }
  if {[llength $late] != $bits} continue
  set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
  set ok [expr {$spread < $spread_limit && $worst_delay < $delay_limit}]
  if {!$ok} { incr failures }
  puts [format "%-6s lane %d: spread %.3f ns (below %.1f), longest delay %.3f ns (below %.1f): %s" $corner $lane \
    $spread $spread_limit $worst_delay $delay_limit [expr {$ok ? "pass" : "FAIL"}]]
}
if {$failures} {
  puts "gray_pointers: $failures faults at the $corner corner"
  exit 1
}
puts "gray_pointers: every pointer bus within its targets at the $corner corner"
