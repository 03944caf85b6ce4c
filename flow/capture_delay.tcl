# capture clocks of setup misses delayed, where the paths they launch have the slack
# On the routed design the registers of u_nsu.u_boundary behind the null-steering unit's arithmetic gate
# took their clock 0.27 ns before the ungated registers that feed them, and setup missed by 0.24 ns (run
# r33). At the tree step the branch was not early, so neither skew on purpose in the tree nor a balance of
# whole gated branches caught it, and the repair of the data paths gave up on it. Each register that
# misses setup gets its clock pin behind delay buffers on its own leaf net, one for each 0.12 ns that it
# misses by plus the margin, three at most, as long as every path that it launches keeps that much slack.
# The ECO's hold repair follows.
set delay_cell sg13g2_buf_4
set stage 0.12
set margin $::eco_setup_margin

set late [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $path endpoint]
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_*dfrbp* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  set slack [get_property $path slack]
  if {![dict exists $late $name] || $slack < [dict get $late $name]} {
    dict set late $name $slack
  }
}

set capture_delay_count 0
set by_net [dict create]
dict for {name slack} $late {
  set count [expr {min(3, int(ceil((-$slack + $margin) / $stage)))}]
  set launched [find_timing_paths -path_delay max -from [get_cells $name] -group_path_count 1]
  if {[llength $launched] && [get_property [lindex $launched 0] slack] < $count * $stage + $margin} {
    set count [expr {int(floor(([get_property [lindex $launched 0] slack] - $margin) / $stage))}]
  }
  if {$count < 1} continue
  set clock_pin ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock_pin $pin
    }
  }
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  dict lappend by_net [list $net $count] $clock_pin
}
dict for {key pins} $by_net {
  lassign $key net count
  lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    incr capture_delay_count
    insert_buffer -buffer_cell $delay_cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name capture_delay_$capture_delay_count -net_name capture_delay_net_$capture_delay_count
    set_dont_touch [get_cells capture_delay_$capture_delay_count]
  }
}
utl::info FLW 407 "[dict size $late] registers miss setup; $capture_delay_count delay buffers in front of clock pins"
