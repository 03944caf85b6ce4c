# spare cells for metal-only fixes, placed and fixed ahead of the design
global spare_free spare_orient spare_core_x spare_site_width spare_row_height spare_widths line_width tie_fanout
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set spare_core_x [$core xMin]
set spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# group mix
set gate_group {sdfrbpq_1 1 nand2_1 1 nor2_1 1 inv_1 1 inv_2 1 a21oi_1 1 o21ai_1 1 mux2_1 1 xor2_1 1 buf_4 1}
set flop_group {sdfrbpq_1 2 sdfrbpq_2 1}
set tie_fanout 8
set line_width [ord::microns_to_dbu 40.0]

# flip-flop groups at the median of their unit's registers in release 1.2's placement, in um
set flop_sites {
  lane0 414.0 68.0
  lane1 1022.0 64.0
  lane2 1553.0 79.0
  lane3 1798.0 170.0
  ahb0 1481.0 1667.0
}

# free row space by height, without the cells already placed
set spare_free {}
set spare_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set spare_orient [$box yMin] [$row getOrient]
  dict lappend spare_free [$box yMin] [list [$box xMin] [$box xMax]]
}

proc take_space {y x1 x2} {
  global spare_free
  if {![dict exists $spare_free $y]} return
  set left {}
  foreach span [dict get $spare_free $y] {
    lassign $span a b
    if {$b <= $x1 || $a >= $x2} {
      lappend left $span
      continue
    }
    if {$a < $x1} { lappend left [list $a $x1] }
    if {$b > $x2} { lappend left [list $x2 $b] }
  }
  dict set spare_free $y $left
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict for {y spans} $spare_free {
    if {$y >= [$box yMax] || $y + $spare_row_height <= [$box yMin]} continue
    take_space $y [$box xMin] [$box xMax]
  }
}

# nearest place for lines of the given widths in adjacent rows, lower left corner on the site grid
proc find_spot {x y widths} {
  global spare_free spare_core_x spare_site_width spare_row_height
  set best {}
  set best_cost inf
  set want_x [expr {$x - [tcl::mathfunc::max {*}$widths] / 2}]
  set want_y [expr {$y - [llength $widths] * $spare_row_height / 2}]
  foreach row_y [dict keys $spare_free] {
    set dy [expr {abs($row_y - $want_y)}]
    if {$dy >= $best_cost} continue
    set room {{-1e12 1e12}}
    set line 0
    foreach width $widths {
      set line_y [expr {$row_y + $line * $spare_row_height}]
      if {![dict exists $spare_free $line_y]} {
        set room {}
        break
      }
      set next {}
      foreach span [dict get $spare_free $line_y] {
        lassign $span a b
        set b [expr {$b - $width}]
        foreach have $room {
          lassign $have c d
          set low [expr {max($a, $c)}]
          set high [expr {min($b, $d)}]
          if {$low <= $high} { lappend next [list $low $high] }
        }
      }
      set room $next
      incr line
    }
    foreach span $room {
      lassign $span low high
      set start [expr {min(max($want_x, $low), $high)}]
      set start [expr {$spare_core_x + round(double($start - $spare_core_x) / $spare_site_width) * $spare_site_width}]
      if {$start < $low} { incr start $spare_site_width }
      if {$start > $high} { incr start -$spare_site_width }
      if {$start < $low || $start > $high} continue
      set cost [expr {hypot($start - $want_x, $dy)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $start $row_y]
      }
    }
  }
  return $best
}

# instances, tie cells and tie nets of one group
proc make_group {group mix} {
  global tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  set low {}
  set high {}
  foreach {cell count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$count > 1 ? "spare_${group}_${cell}_$index" : "spare_${group}_$cell"}]
      set inst [odb::dbInst_create $block [$db findMaster sg13g2_$cell] $name]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          lappend high $iterm
        } else {
          lappend low $iterm
        }
      }
    }
  }
  foreach {kind pins output} [list lo $low L_LO hi $high L_HI] {
    set count [expr {([llength $pins] + $tie_fanout - 1) / $tie_fanout}]
    set nets {}
    for {set index 0} {$index < $count} {incr index} {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tie$kind] spare_${group}_tie$kind$index]
      set net [odb::dbNet_create $block spare_${group}_tie_$kind$index]
      [$tie findITerm $output] connect $net
      $tie setDoNotTouch 1
      lappend cells $tie
      lappend nets $net
    }
    set index 0
    foreach iterm $pins {
      $iterm connect [lindex $nets [expr {$index % $count}]]
      incr index
    }
    foreach net $nets { $net setDoNotTouch 1 }
  }
  return $cells
}

# outline of a group whose lines start at a spot
proc box_of {spot widths} {
  global spare_row_height
  lassign $spot x y
  list $x $y [expr {$x + [tcl::mathfunc::max {*}$widths]}] [expr {$y + [llength $widths] * $spare_row_height}]
}

# cells in lines of at most the line width, each line in its own row, then fixed
proc place_group {cells x y} {
  global spare_orient spare_row_height spare_widths line_width
  set lines {}
  set line {}
  set width 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {[llength $line] && $width + $cell_width > $line_width} {
      lappend lines $line
      set line {}
      set width 0
    }
    lappend line $inst
    incr width $cell_width
  }
  lappend lines $line
  set widths [lmap line $lines { tcl::mathop::+ {*}[lmap inst $line { [$inst getMaster] getWidth }] }]
  set spare_widths $widths
  set spot [find_spot $x $y $widths]
  if {$spot eq ""} { utl::error FLW 141 "no room for a spare group near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]" }
  lassign $spot start row_y
  foreach line $lines width $widths {
    set line_x $start
    foreach inst $line {
      $inst setOrient [dict get $spare_orient $row_y]
      $inst setLocation $line_x $row_y
      $inst setPlacementStatus FIRM
      incr line_x [[$inst getMaster] getWidth]
    }
    take_space $row_y $start [expr {$start + $width}]
    incr row_y $spare_row_height
  }
  box_of $spot $widths
}

# flip-flop groups
foreach {group x y} $flop_sites {
  place_group [make_group $group $flop_group] [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# gate groups on a staggered grid, whose points are at most the grid's reach from every point between them
# The reach exceeds the radius by about half a group's width, since the radius counts from the outline.
# Rows of points lie half the reach inside the core's south and north edges, so that the edges stay
# within reach too. Points on a macro or its halo are left out.
set radius [ord::microns_to_dbu 150.0]
set reach [ord::microns_to_dbu 170.0]
set pitch_x [expr {sqrt(3.0) * $reach}]
set pitch_y [expr {1.5 * $reach}]
set rows [expr {int(ceil(([$core dy] - $reach) / $pitch_y)) + 1}]
set pitch_y [expr {double([$core dy] - $reach) / ($rows - 1)}]
set columns [expr {int(ceil([$core dx] / $pitch_x))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set row_boxes [lmap row [$block getRows] { $row getBBox }]
set boxes {}
set number 0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {round([$core yMin] + $reach / 2 + $row * $pitch_y)}]
  set shift [expr {$row % 2 ? 0.0 : 0.5}]
  for {set column 0} {$column < $columns + ($row % 2)} {incr column} {
    set x [expr {round([$core xMin] + ($column + $shift) * $pitch_x)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set in_rows 0
    foreach box $row_boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set in_rows 1 }
    }
    if {!$in_rows} continue
    lappend boxes [place_group [make_group [format g%02d $number] $gate_group] $x $y]
    incr number
  }
}
set grid_groups $number

# sample points along every row, every 10 um and at both ends
set samples {}
set step [ord::microns_to_dbu 10.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} { lappend samples $x $y }
  lappend samples [$box xMax] $y
}

# samples farther than the radius from every group outline
proc uncovered {samples boxes radius} {
  set size [expr {$radius + [ord::microns_to_dbu 50.0]}]
  set buckets {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    dict lappend buckets "[expr {($x1 + $x2) / 2 / $size}] [expr {($y1 + $y2) / 2 / $size}]" $box
  }
  set out {}
  foreach {x y} $samples {
    set near 0
    set bx [expr {$x / $size}]
    set by [expr {$y / $size}]
    foreach key [list "$bx $by" "[expr {$bx - 1}] $by" "[expr {$bx + 1}] $by" "$bx [expr {$by - 1}]" "$bx [expr {$by + 1}]" \
        "[expr {$bx - 1}] [expr {$by - 1}]" "[expr {$bx + 1}] [expr {$by - 1}]" "[expr {$bx - 1}] [expr {$by + 1}]" \
        "[expr {$bx + 1}] [expr {$by + 1}]"] {
      if {![dict exists $buckets $key]} continue
      foreach box [dict get $buckets $key] {
        lassign $box x1 y1 x2 y2
        if {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2)) <= $radius} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {!$near} { lappend out $x $y }
  }
  return $out
}

# more groups where the grid leaves places out of reach: around the first such place, the spot that
# reaches most of the others
set offsets {}
foreach dx {-0.75 -0.5 -0.25 0 0.25 0.5 0.75} {
  foreach dy {-0.75 -0.5 -0.25 0 0.25 0.5 0.75} { lappend offsets $dx $dy }
}
set missing [uncovered $samples $boxes $radius]
while {[llength $missing]} {
  lassign $missing x y
  set best {}
  set best_count 0
  foreach {dx dy} $offsets {
    set target_x [expr {round(min(max($x + $dx * $radius, [$core xMin]), [$core xMax]))}]
    set target_y [expr {round(min(max($y + $dy * $radius, [$core yMin]), [$core yMax]))}]
    set spot [find_spot $target_x $target_y $spare_widths]
    if {$spot eq ""} continue
    set box [box_of $spot $spare_widths]
    if {[llength [uncovered [list $x $y] [list $box] $radius]]} continue
    set count [expr {[llength $missing] - [llength [uncovered $missing [list $box] $radius]]}]
    if {$count > $best_count} {
      set best_count $count
      set best [list $target_x $target_y]
    }
  }
  if {$best eq ""} { utl::error FLW 143 "no spare group can reach [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]" }
  lappend boxes [place_group [make_group [format g%02d $number] $gate_group] {*}$best]
  incr number
  set missing [uncovered $missing $boxes $radius]
}

# supplies, and the gates and ties kept out of every repair
# The flip-flops stay free of dont_touch, because the tree builder stops on a dont_touch flip-flop even
# when it is no sink (ODB-0370).
global_connect
set gates 0
set flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    incr flops
  } else {
    $inst setDoNotTouch 1
    incr gates
  }
}
utl::info FLW 142 "spare cells: [llength $boxes] gate groups ($grid_groups on the grid), [expr {[llength $flop_sites] / 3}] flip-flop groups, $flops flip-flops, $gates gates and tie cells"
