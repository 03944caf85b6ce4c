# wire and via estimates of each corner, as sign-off extracts them
# Sign-off writes its slow SPEF with 12% more capacitance and its fast one with 12% less than the typical
# extraction, resistance unscaled, and sets the kit's via resistances, so the platform's typical layer values
# are scaled here by corner and its vias, ten times lower on Via1 to TopVia1, are replaced.
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set via_resistance {
  Cont 22.0E-3
  Via1 20.0E-3
  Via2 20.0E-3
  Via3 20.0E-3
  Via4 20.0E-3
  TopVia1 4.0E-3
  TopVia2 2.2E-3
}
set capacitance_scale {slow 1.12 fast 0.88}

foreach corner $::env(CORNERS) {
  set scale [expr {[dict exists $capacitance_scale $corner] ? [dict get $capacitance_scale $corner] : 1.0}]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  dict for {via resistance} $via_resistance {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
