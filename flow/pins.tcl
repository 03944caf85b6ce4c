# pins by edge, in order, on the cells' track grid
set die [[ord::get_db_block] getDieArea]
set ::die_right [ord::dbu_to_microns [$die xMax]]
set ::die_top [ord::dbu_to_microns [$die yMax]]

proc place_row {pins layer edge start pitch} {
  set position $start
  foreach pin $pins {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $::die_top] }
      west  { set location [list 0 $position] }
      east  { set location [list $::die_right $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  lmap bit [lsearch -all [lrepeat $width x] x] { format "%s\[%d\]" $name $bit }
}

# lanes 0 to 3 along the south edge from the west, all west of the keep-out, each under its receiver
foreach lane {0 1 2 3} {
  set word [bus lane_word$lane 34]
  set pins [concat [lrange $word 0 16] lane_clk$lane lane_rst_n$lane [lrange $word 17 33]]
  place_row $pins Metal2 south [expr {60.0 + 440.16 * $lane}] 9.6
}

# AHB-Lite on the west edge, above the accumulator macros
set ahb_pins [concat ahb_hsel [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] ahb_hready [bus ahb_haddr 12] \
  hclk hresetn [bus ahb_hwdata 32] [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp]
place_row $ahb_pins Metal3 west 1000.02 6.72

# PHY controller on the east edge, beside the correlator
set phy_pins [concat phy_enable phy_restart phy_report_valid [bus phy_report 32]]
place_row $phy_pins Metal3 east 1100.1 10.08

# core clock, reset and test ports on the north edge, between the two north macros
set north_pins [concat [bus scan_in 16] scan_en core_clk core_rst_n test_mode [bus scan_out 16]]
place_row $north_pins Metal2 north 835.2 9.6
