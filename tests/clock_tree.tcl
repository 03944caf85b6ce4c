# insertion delay and skew of each clock tree at one corner
source [file join [file dirname [info script]] load_layout.tcl]

# clock, most skew, most insertion delay (ns); hclk has no insertion target
set targets {
  core_clk  0.6 3.0
  lane_clk0 0.5 2.7
  lane_clk1 0.5 2.7
  lane_clk2 0.5 2.7
  lane_clk3 0.5 2.7
  hclk      0.8 {}
}

# The latency of a register is its late arrival of the rising clock edge at this corner, and skew is the
# spread of those latencies over the clock's flip-flops.
set failures 0
puts [format "%-6s %-10s %6s %9s %9s %8s %8s %9s  %s" corner clock sinks min_ns max_ns skew_ns limit insertion result]
foreach {clock skew_limit insertion_limit} $targets {
  set latencies {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts [format "%-6s %-10s no arrival at %s" $corner $clock [get_full_name $pin]]
      incr failures
      continue
    }
    lappend latencies $arrival
  }
  if {![llength $latencies]} {
    puts [format "%-6s %-10s no register latency found" $corner $clock]
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set skew [expr {$high - $low}]
  set ok [expr {$skew <= $skew_limit && ($insertion_limit eq "" || $high <= $insertion_limit)}]
  if {!$ok} { incr failures }
  puts [format "%-6s %-10s %6d %9.3f %9.3f %8.3f %8s %9s  %s" $corner $clock [llength $latencies] $low $high $skew \
    $skew_limit [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] [expr {$ok ? "pass" : "FAIL"}]]
}

# An open or unclocked clock pin has no arrival from any clock: STA gives it 0, and it drops out of
# every clock's list above instead of widening a spread, so each one fails here.
set reached {}
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
  dict set reached [get_full_name $pin] 1
}
# Spare flip-flops have their clock pins tied low and are left out.
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} continue
  if {![dict exists $reached [get_full_name $pin]]} {
    puts [format "%-6s %-10s no clock arrival at %s" $corner - [get_full_name $pin]]
    incr unclocked
  }
}
if {$unclocked} {
  puts [format "%-6s %-10s %d register clock pins that no clock reaches" $corner - $unclocked]
  incr failures
}

if {$failures} {
  puts "clock_tree: $failures failures at the $corner corner"
  exit 1
}
puts "clock_tree: every clock within its targets at the $corner corner"
