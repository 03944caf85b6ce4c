# pins by edge, in order, on the cells' track grid, placed from the die box and the fixed macros
set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_left [ord::dbu_to_microns [$die xMin]]
set ::die_bottom [ord::dbu_to_microns [$die yMin]]
set ::die_right [ord::dbu_to_microns [$die xMax]]
set ::die_top [ord::dbu_to_microns [$die yMax]]
set ::track_x 0.48
set ::track_y 0.42

proc place_row {pins layer edge start pitch} {
  set position $start
  foreach pin $pins {
    switch $edge {
      south { set location [list $position $::die_bottom] }
      north { set location [list $position $::die_top] }
      west  { set location [list $::die_left $position] }
      east  { set location [list $::die_right $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# first position of a row of pins centred on a span, on the track grid
proc centred {low high count pitch track} {
  set start [expr {($low + $high - ($count - 1) * $pitch) / 2.0}]
  expr {round($start / $track) * $track}
}

proc bus {name width} {
  lmap bit [lsearch -all [lrepeat $width x] x] { format "%s\[%d\]" $name $bit }
}

# macro boxes in um
proc macro_box {pattern} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
    set bbox [$inst getBBox]
    set edges [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { ord::dbu_to_microns $value }]
    if {$box eq ""} {
      set box $edges
    } else {
      lassign $box x1 y1 x2 y2
      lassign $edges left bottom right top
      set box [list [expr {min($x1, $left)}] [expr {min($y1, $bottom)}] [expr {max($x2, $right)}] [expr {max($y2, $top)}]]
    }
  }
  if {$box eq ""} { utl::error FLW 131 "no macro matches $pattern for the pin plan" }
  return $box
}
set accumulator_box [macro_box u_accumulator.*]
set nsu_box [macro_box u_nsu.*]
set correlator_box [macro_box u_correlator.*]

# lanes 0 to 3 along the south edge from the west, all west of the keep-out, each centred under its receiver
set keepout_left [lindex $::env(KEEPOUT_AREA) 0]
set lane_margin 20.0
set lane_span [expr {($keepout_left - $::die_left - 2 * $lane_margin) / 4.0}]
set lane_pitch 9.6
foreach lane {0 1 2 3} {
  set word [bus lane_word$lane 34]
  set pins [concat [lrange $word 0 16] lane_clk$lane lane_rst_n$lane [lrange $word 17 33]]
  set low [expr {$::die_left + $lane_margin + $lane * $lane_span}]
  place_row $pins Metal2 south [centred $low [expr {$low + $lane_span}] [llength $pins] $lane_pitch $::track_x] $lane_pitch
}

# AHB-Lite on the west edge, between the accumulator block and the null-steering macro
set ahb_pins [concat ahb_hsel [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] ahb_hready [bus ahb_haddr 12] \
  hclk hresetn [bus ahb_hwdata 32] [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp]
set ahb_pitch 6.72
place_row $ahb_pins Metal3 west \
  [centred [lindex $accumulator_box 3] [lindex $nsu_box 1] [llength $ahb_pins] $ahb_pitch $::track_y] $ahb_pitch

# PHY controller on the east edge, below the correlator macro beside its logic
set phy_pins [concat phy_enable phy_restart phy_report_valid [bus phy_report 32]]
set phy_pitch 10.08
place_row $phy_pins Metal3 east \
  [centred [lindex $accumulator_box 3] [lindex $correlator_box 1] [llength $phy_pins] $phy_pitch $::track_y] $phy_pitch

# core clock, reset and test ports on the north edge, between the two north macros
set north_pins [concat [bus scan_in 16] scan_en core_clk core_rst_n test_mode [bus scan_out 16]]
set north_pitch 9.6
place_row $north_pins Metal2 north \
  [centred [lindex $nsu_box 2] [lindex $correlator_box 0] [llength $north_pins] $north_pitch $::track_x] $north_pitch
