# wire and via estimates of each corner, as sign-off extracts them
# The platform's layer values were set against an extraction. Run r23 read them at global route with
# both corners loaded, where this build's estimates add up to 2 fF to each net (see GRT_CORNERS in
# flow.mk), and found the routed design's worst setup path within 20 ps of sign-off's slow corner, while
# the same values scaled by 1.12 read it 0.47 ns worse. With the slow corner alone (r27), the worst
# path's 52 nets read 229 fF of wire at global route against 254 fF in sign-off's extraction of the
# routed design, and the path 0.12 ns better than sign-off; the ECO on sign-off's extraction takes up
# that difference. The slow corner takes the values as they are, and the fast corner takes their
# capacitance scaled by 0.88 / 1.12, the ratio of sign-off's two extractions. Vias take the technology
# LEF's resistances, ten times the platform's on Via1 to Via4, as sign-off does; at global route the
# two sets gave the worst path the same slack to the picosecond (r27).
set capacitance_scale [dict create slow 1.0 fast [expr {0.88 / 1.12}]]

set layer_rc {}
set wire_rc {}
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_rc] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    lappend layer_rc $layer $resistance $capacitance
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
    lappend wire_rc $kind $resistance $capacitance
  }
}
close $platform_rc
if {[llength $layer_rc] == 0 || [llength $wire_rc] != 6} {
  utl::error FLW 701 "no layer or wire values read from the platform's setRC.tcl"
}

foreach corner $::env(CORNERS) {
  set scale [dict get $capacitance_scale $corner]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      set_layer_rc -corner $corner -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
  }
  foreach {kind resistance capacitance} $wire_rc {
    set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
