# port buffers beside their pins, sized for their loads
# Global placement leaves a port buffer anywhere on the straight line between its pin and its logic, and the
# AHB-Lite logic lies about 1,150 um from its pins, so a buffer of the smallest size drove that wire to an
# output pin. Each buffer is put at its pin here, ahead of the placement's design repair, and takes the
# smallest size whose input capacitance is at least an eighth of its load. The load counts the wire as the
# half-perimeter of the net at the slow corner's estimate (set_wire_rc in flow/corner_rc.tcl), and 20 fF at an
# output port, as the constraints set. An output whose driver lies farther than long_net from the pin gets a
# second buffer at the driver, sized by the same rule, because the logic gate would else drive that wire.
set block [ord::get_db_block]
set ::core [$block getCoreArea]
set ::buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set wire_capacitance [expr {1.73072E-04 * 1.12}]
set port_load 0.020
set long_net 400.0

proc input_capacitance {lib_pins} {
  set capacitance 0.0
  foreach lib_pin $lib_pins {
    set capacitance [expr {max($capacitance, [get_property $lib_pin capacitance])}]
  }
  return $capacitance
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# half-perimeter in microns of a set of points in database units
proc half_perimeter {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc buffer_for {load} {
  foreach size $::buffer_sizes {
    set input [input_capacitance [get_lib_pins */$size/A]]
    if {8 * $input >= $load} { return $size }
  }
  return [lindex $::buffer_sizes end]
}

# cell at the pin, moved into the core
proc place_beside {inst bterm} {
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max([$pin xMin], [$::core xMin]), [$::core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$::core yMin]), [$::core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the other net of a buffer and its cells, buffer excluded
proc inner_net {inst port_net} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $port_net && [$net getSigType] ni {POWER GROUND}} { return $net }
  }
  return NULL
}

set moved 0
set drivers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set inner [inner_net $inst $net]
  if {$inner eq "NULL"} continue

  place_beside $inst $bterm
  incr moved
  set points [list [centre $inst]]
  foreach iterm [$inner getITerms] {
    if {[$iterm getInst] ne $inst} { lappend points [centre [$iterm getInst]] }
  }
  set length [half_perimeter $points]
  set name [$inst getName]

  if {[$bterm getIoType] eq "OUTPUT"} {
    set size [buffer_for $port_load]
    replace_cell $name $size
    set driver ""
    foreach iterm [$inner getITerms] {
      if {[$iterm isOutputSignal]} { set driver [centre [$iterm getInst]] }
    }
    if {$driver eq ""} continue
    set length [half_perimeter [list $driver [centre $inst]]]
    if {$length > $long_net} {
      set driver_load [expr {$length * $wire_capacitance + [input_capacitance [get_lib_pins */$size/A]]}]
      insert_buffer -load_pins [get_pins $name/A] -buffer_cell [buffer_for $driver_load] \
        -location [list [ord::dbu_to_microns [lindex $driver 0]] [ord::dbu_to_microns [lindex $driver 1]]] \
        -buffer_name ${name}_driver -net_name ${name}_driver_net
      utl::info FLW 412 "$name gets [buffer_for $driver_load] at its driver"
      incr drivers
    }
  } else {
    set load [expr {$length * $wire_capacitance}]
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set load [expr {$load + [input_capacitance [get_lib_pins */$cell/[get_property $pin lib_pin_name]]]}]
    }
    replace_cell $name [buffer_for $load]
  }
  utl::info FLW 410 [format "%s %s at its pin, %s, %.0f um to its logic" [$bterm getName] $name \
    [[$inst getMaster] getName] $length]
}
utl::info FLW 411 "$moved port buffers placed at their pins, $drivers outputs with a buffer at the driver"
