# macro clock pins balanced against the flip-flops of their clock, after the tree is built
# The tree builder gives the SRAMs' clock pins branches two levels short, and in the routed design they
# came 0.3 ns ahead of the earliest flip-flop, half of the core clock's skew. Each macro gets buffers in
# front of its clock pins until it is within half a buffer's delay of the earliest flip-flop, and no
# further, because each step later costs hold on the SRAMs' inputs, the smallest hold margin of the block. The buffers
# are set dont_touch, because repair takes out buffers that it finds needless.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set delay_cell sg13g2_buf_4
set delay_count 0

proc arrival_of {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}

foreach clock [all_clocks] {
  set flops {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
      dict lappend macros [get_full_name $cell] $pin
    } else {
      lappend flops [get_property $pin arrival_max_rise]
    }
  }
  if {![dict size $macros] || ![llength $flops]} continue
  set flops [lsort -real $flops]
  set floor [lindex $flops 0]
  utl::info FLW 401 [format "%s: flip-flops from %.3f ns to %.3f ns" [get_name $clock] $floor [lindex $flops end]]

  # one buffer a round for every macro still early by more than half a buffer's delay
  set stage 0.12
  for {set round 0} {$round < 6} {incr round} {
    set added 0
    dict for {macro pins} $macros {
      if {[arrival_of $pins] >= $floor - $stage / 2} continue
      foreach net [lsort -unique [lmap pin $pins { get_full_name [get_nets -of_objects $pin] }]] {
        set loads [lmap pin $pins { expr {[get_full_name [get_nets -of_objects $pin]] eq $net ? $pin : [continue]} }]
        lassign [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] found x y
        incr delay_count
        insert_buffer -buffer_cell $delay_cell -load_pins $loads \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
        set_dont_touch [get_cells clock_delay_$delay_count]
      }
      incr added
    }
    if {!$added} break
    estimate_parasitics -placement
  }

  dict for {macro pins} $macros {
    utl::info FLW 402 [format "%s: %s at %.3f ns" [get_name $clock] $macro [arrival_of $pins]]
  }
}
utl::info FLW 403 "$delay_count buffers put in front of macro clock pins"

# clock ports within the library's fanout limit of 8
# The tree builder left the eight entry gates of a lane on the lane clock port's net beside the tree's
# root buffer, nine loads, which sign-off's electrical check failed (run r36). The gates on such a net
# move behind a buffer of their own.
set port_buffer_count 0
foreach port [get_ports -quiet *clk*] {
  if {[get_property $port direction] ne "input"} continue
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] <= 8} continue
  set gates {}
  foreach pin $loads {
    if {[string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend gates $pin
    }
  }
  if {![llength $gates]} continue
  lassign [[sta::sta_to_db_pin [lindex $gates 0]] getAvgXY] found x y
  incr port_buffer_count
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $gates \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_port_buffer_$port_buffer_count -net_name clock_port_net_$port_buffer_count
  set_dont_touch [get_cells clock_port_buffer_$port_buffer_count]
  utl::info FLW 409 "[get_full_name $port]: [llength $loads] loads, [llength $gates] clock gates behind a buffer"
}
