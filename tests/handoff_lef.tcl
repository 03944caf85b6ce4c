# the hand-off abstract read back: outline, obstructions by layer, pins and the pin order
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set failures 0
proc fail {message} {
  puts "handoff_lef: $message: FAIL"
  incr ::failures
}

# keep-out and outline from the flow's settings
set config [open $::env(CHECK_CONFIG)]
set settings [read $config]
close $config
regexp -line {^export\s+KEEPOUT_AREA\s*\??=\s*(.*)$} $settings -> keepout
regexp -line {^export\s+DIE_AREA\s*\??=\s*(.*)$} $settings -> die
set keepout [lmap value $keepout { expr {round($value * 1000)} }]
set die [lmap value $die { expr {round($value * 1000)} }]

set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findMaster hamburg_acq]] ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "no macro hamburg_acq in $::env(CHECK_LEF)"
}
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}
if {[list 0 0 [$master getWidth] [$master getHeight]] ne $die} {
  fail "size [$master getWidth] x [$master getHeight] against the die $die"
}

# whether boxes cover a rectangle, exactly, over the grid of their own edges
proc uncovered {boxes target} {
  lassign $target x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    foreach x [list $bx1 $bx2] { if {$x > $x1 && $x < $x2} { lappend xs $x } }
    foreach y [list $by1 $by2] { if {$y > $y1 && $y < $y2} { lappend ys $y } }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return [format "%.2f %.2f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      }
    }
  }
  return ""
}

proc overlaps {box target} {
  lassign $box bx1 by1 bx2 by2
  lassign $target x1 y1 x2 y2
  expr {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1}
}

# obstructions: full below the straps, the straps' layer open over the keep-out only, nothing above
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strap_layer TopMetal1
set place below
set counted 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {[$layer getType] eq "CUT" && !$counted} continue
  incr counted
  set name [$layer getName]
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  if {$name eq $strap_layer} {
    set place strap
    foreach box $boxes {
      if {[overlaps $box $keepout]} {
        fail "$name obstruction [lmap value $box { expr {$value / 1000.0} }] reaches into the keep-out"
      }
    }
    lassign $keepout kx1 ky1 kx2 ky2
    lassign $die dx1 dy1 dx2 dy2
    foreach part [list [list $dx1 $dy1 $kx1 $dy2] [list $kx1 $ky2 $dx2 $dy2]] {
      if {[set point [uncovered $boxes $part]] ne ""} {
        fail "$name is open outside the keep-out at $point um"
      }
    }
  } elseif {$place eq "below"} {
    if {[set point [uncovered $boxes $keepout]] ne ""} {
      fail "$name is open in the keep-out at $point um"
    } elseif {[set point [uncovered $boxes $die]] ne ""} {
      fail "$name is open at $point um"
    }
  } elseif {[llength $boxes]} {
    fail "$name has [llength $boxes] obstructions, but belongs to the chip"
  }
  puts [format "handoff_lef: %-10s %-6s %d obstruction boxes" $name $place [llength $boxes]]
  if {$place eq "strap"} {
    set place above
  }
}
if {$place ne "above"} {
  fail "no layer $strap_layer"
}

# pins: signals on a die edge below the straps, supplies on the straps
set shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict set shapes [format "%s %s %.3f %.3f" $name $layer [expr {$x / 1000.0}] [expr {$y / 1000.0}]] 1
      if {$use in {POWER GROUND}} {
        if {$layer ne $strap_layer} {
          fail "supply pin $name on $layer"
        }
      } elseif {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        fail "signal pin $name on $layer"
      } elseif {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < [lindex $die 2] && [$box yMax] < [lindex $die 3]} {
        fail "signal pin $name is not on an edge"
      }
    }
  }
}
foreach name {VDD VSS} {
  if {[$master findMTerm $name] eq "NULL"} {
    fail "no supply pin $name"
  }
}

# pin order against the abstract's pin shapes, and its pins against the netlist's ports
set order [open $::env(CHECK_PIN_ORDER)]
gets $order header
set listed {}
set edges {}
while {[gets $order line] >= 0} {
  if {[llength $line] != 5} {
    fail "pin order line '$line' unread"
    continue
  }
  lassign $line edge layer x y name
  dict set listed [format "%s %s %.3f %.3f" $name $layer $x $y] 1
  dict set edges $name $edge
}
close $order
foreach shape [dict keys $shapes] {
  if {![dict exists $listed $shape]} {
    fail "pin shape '$shape' missing from the pin order"
  }
}
foreach entry [dict keys $listed] {
  if {![dict exists $shapes $entry]} {
    fail "pin order entry '$entry' is no pin shape of the abstract"
  }
}

set netlist [open $::env(CHECK_NETLIST)]
set ports {VDD VSS}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
    break
  }
}
close $netlist
foreach port $ports {
  if {[$master findMTerm $port] eq "NULL"} {
    fail "port $port has no pin in the abstract"
  }
  if {![dict exists $edges $port]} {
    fail "port $port missing from the pin order"
  }
}
foreach name [dict keys $edges] {
  if {$name ni $ports} {
    fail "pin $name is no port of the netlist"
  }
}

# pin sides
foreach {pattern side} {{lane_*} south {ahb_*} west hclk west hresetn west {phy_*} east core_clk north core_rst_n north
                         {scan_*} north test_mode north VDD top VSS top} {
  dict for {name edge} $edges {
    if {[string match $pattern $name] && $edge ne $side} {
      fail "$name on the $edge edge, not $side"
    }
  }
}

puts "handoff_lef: [dict size $edges] pins, [dict size $shapes] pin shapes, [llength $ports] ports"
if {$failures} {
  puts "handoff_lef: $failures faults: FAIL"
  exit 1
}
puts "handoff_lef: pass"
