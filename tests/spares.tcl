# spare groups of a placed or routed design against their plan
set def_file $::env(SPARES_DEF)
set config_file [expr {[info exists ::env(SPARES_CONFIG)] ? $::env(SPARES_CONFIG) : "flow/config.mk"}]
set rows_file [expr {[info exists ::env(SPARES_ROWS)] ? $::env(SPARES_ROWS) : "flow/rows.tcl"}]
set failures 0

proc check {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# plan
set gate_mix {sdfrbpq_1 1 nand2_1 1 nor2_1 1 inv_1 1 inv_2 1 a21oi_1 1 o21ai_1 1 mux2_1 1 xor2_1 1 buf_4 1}
set flop_mix {sdfrbpq_1 2 sdfrbpq_2 1}
set flop_groups {lane0 lane1 lane2 lane3 ahb0}
set tie_fanout 8
set radius 150.0
set area_limit 1.5

# keep-out and macro halo from the flow's settings
set config [open $config_file]
if {![regexp -line {^export\s+KEEPOUT_AREA\s*\??=\s*(.*)$} [read $config] -> keepout]} {
  puts "FAIL KEEPOUT_AREA is not set in $config_file"
  exit 1
}
close $config
set rows_script [open $rows_file]
if {![regexp {cut_rows\s+-halo_width_x\s+([0-9.]+)\s+-halo_width_y\s+([0-9.]+)} [read $rows_script] -> halo_x halo_y]} {
  puts "FAIL no macro halo in $rows_file"
  exit 1
}
close $rows_script

# the design
foreach lef $::env(SPARES_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# spares by group, and the other cells' area
set groups {}
set spare_area 0.0
set cell_area 0.0
set misnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![string match spare* $name]} {
    if {![$master isBlock] && ![regexp {^sg13g2_(fill|decap)} [$master getName]]} { set cell_area [expr {$cell_area + $area}] }
    continue
  }
  if {![regexp {^spare_([a-z]+[0-9]+)_(.+)$} $name -> group cell]} {
    lappend misnamed $name
    continue
  }
  dict lappend groups $group $inst
  set spare_area [expr {$spare_area + $area}]
}
check names [expr {[llength $misnamed] == 0}] "[llength $misnamed] spare cells outside the pattern spare_<group>_<cell> [lrange $misnamed 0 2]"

# groups complete: the mix, and tie cells enough for their pins and no more
proc is_tie {inst} { string match sg13g2_tie* [[$inst getMaster] getName] }
set incomplete {}
set gate_groups {}
dict for {group insts} $groups {
  set mix [expr {[string match g* $group] ? $gate_mix : $flop_mix}]
  if {[string match g* $group]} { lappend gate_groups $group }
  set found {}
  set low 0
  set high 0
  set ties {lo 0 hi 0}
  foreach inst $insts {
    if {[is_tie $inst]} {
      dict incr ties [string range [[$inst getMaster] getName] end-1 end]
      continue
    }
    dict incr found [string range [[$inst getMaster] getName] 7 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr high } else { incr low }
    }
  }
  set expected [dict create {*}$mix]
  set want_ties [list lo [expr {($low + $tie_fanout - 1) / $tie_fanout}] hi [expr {($high + $tie_fanout - 1) / $tie_fanout}]]
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected] || [dict get $ties lo] != [dict get $want_ties lo] ||
      [dict get $ties hi] != [dict get $want_ties hi]} {
    lappend incomplete $group
  }
}
foreach group $flop_groups {
  if {![dict exists $groups $group]} { lappend incomplete "$group missing" }
}
check groups [expr {[llength $gate_groups] > 0 && [llength $incomplete] == 0}] \
  "[llength $gate_groups] gate groups, [expr {[dict size $groups] - [llength $gate_groups]}] flip-flop groups, [llength $incomplete] incomplete [lrange $incomplete 0 3]"

# area against the other standard cells
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 100.0}]
check area [expr {$spare_area > 0 && $share <= $area_limit}] \
  [format "%.0f um2 in %d cells, %.2f%% of the other cells' %.0f um2, at most %.1f%%" $spare_area \
    [tcl::mathop::+ 0 {*}[lmap {group insts} $groups { llength $insts }]] $share $cell_area $area_limit]

# every spare fixed, in a row on its site grid and orientation, clear of the keep-out and the macros' halos
set rows {}
foreach row [$block getRows] {
  dict lappend rows [lindex [$row getOrigin] 1] $row
}
lassign [lmap value $keepout { dbu $value }] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
    [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]]
}
proc overlaps {box area} {
  lassign $area x1 y1 x2 y2
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}
set loose {}
set off_grid {}
set blocked {}
set places {}
dict for {group insts} $groups {
  foreach inst $insts {
    set box [$inst getBBox]
    lappend places [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    if {![$inst isFixed]} { lappend loose [$inst getName] }
    set on_site 0
    if {[dict exists $rows [$box yMin]]} {
      foreach row [dict get $rows [$box yMin]] {
        set row_box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] &&
            ([$box xMin] - [lindex [$row getOrigin] 0]) % $site_width == 0 && [$inst getOrient] eq [$row getOrient]} {
          set on_site 1
        }
      }
    }
    if {!$on_site} { lappend off_grid [$inst getName] }
    set clear [expr {![overlaps $box [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]]}]
    foreach halo $halos {
      if {[overlaps $box $halo]} { set clear 0 }
    }
    if {!$clear} { lappend blocked [$inst getName] }
  }
}
check fixed [expr {[llength $loose] == 0}] "[llength $loose] spare cells not fixed [lrange $loose 0 2]"
check rows [expr {[llength $off_grid] == 0}] "[llength $off_grid] spare cells off the rows' sites or orientation [lrange $off_grid 0 2]"
check keepout_halo [expr {[llength $blocked] == 0}] \
  "[llength $blocked] spare cells in the keep-out or within $halo_x x $halo_y um of a macro [lrange $blocked 0 2]"

# inputs tied within the group, RESET_B high and the rest low, outputs open, no tie over the fanout
set untied {}
set driven {}
set overloaded {}
dict for {group insts} $groups {
  foreach inst $insts {
    if {[is_tie $inst]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend untied "[$inst getName] unused"
          continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        set strangers [lmap load [$net getITerms] {
          if {[string match spare_${group}_* [[$load getInst] getName]]} continue
          $load
        }]
        if {$loads > $tie_fanout || [llength $strangers] || [llength [$net getBTerms]]} {
          lappend overloaded "[$net getName] ($loads)"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { lappend driven "[$inst getName]/$pin" }
        continue
      }
      if {![$iterm isInputSignal]} continue
      set tie ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set tie [$other getInst] }
        }
      }
      set want [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      if {$tie eq "" || [[$tie getMaster] getName] ne $want || ![string match spare_${group}_tie* [$tie getName]]} {
        lappend untied "[$inst getName]/$pin"
      }
    }
  }
}
check inputs_tied [expr {[llength $untied] == 0}] "[llength $untied] spare inputs not on a tie cell of their group [lrange $untied 0 2]"
check outputs_open [expr {[llength $driven] == 0}] "[llength $driven] spare outputs connected [lrange $driven 0 2]"
check tie_fanout [expr {[llength $overloaded] == 0}] \
  "[llength $overloaded] tie nets over $tie_fanout loads or reaching another group [lrange $overloaded 0 2]"

# reach: every row, sampled every 10 um and at its ends, within the radius of a gate group's outline
set outlines {}
foreach group $gate_groups {
  set x1 inf
  set y1 inf
  set x2 -inf
  set y2 -inf
  foreach inst [dict get $groups $group] {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [microns [$box xMin]])}]
    set y1 [expr {min($y1, [microns [$box yMin]])}]
    set x2 [expr {max($x2, [microns [$box xMax]])}]
    set y2 [expr {max($y2, [microns [$box yMax]])}]
  }
  lappend outlines [list $x1 $y1 $x2 $y2]
}
set samples 0
set worst 0.0
set worst_at {0 0}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  set points {}
  for {set x [microns [$box xMin]]} {$x < [microns [$box xMax]]} {set x [expr {$x + 10.0}]} { lappend points $x }
  lappend points [microns [$box xMax]]
  set near [lmap outline $outlines {
    lassign $outline x1 y1 x2 y2
    if {max($y1 - $y, 0, $y - $y2) > $radius} continue
    set outline
  }]
  if {[llength $near] == 0} { set near $outlines }
  foreach x $points {
    set nearest inf
    foreach outline $near {
      lassign $outline x1 y1 x2 y2
      set distance [expr {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2))}]
      if {$distance < $nearest} { set nearest $distance }
    }
    incr samples
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list $x $y]
    }
  }
}
check reach [expr {$samples > 0 && $worst <= $radius}] \
  [format "farthest of %d row points %.1f um from a gate group (at %.1f %.1f um), at most %.0f um" $samples $worst {*}$worst_at $radius]

# places against an earlier stage's, or written for a later one
set places [lsort -index 0 $places]
if {[info exists ::env(SPARES_PLACES_IN)]} {
  set reference [open $::env(SPARES_PLACES_IN)]
  set before [split [string trim [read $reference]] \n]
  close $reference
  set moved 0
  set after [lmap place $places { join $place " " }]
  foreach line $before { if {$line ni $after} { incr moved } }
  check kept [expr {[llength $before] == [llength $after] && $moved == 0}] \
    "[llength $after] spare cells against [llength $before] in $::env(SPARES_PLACES_IN), $moved changed, moved or removed"
}
if {[info exists ::env(SPARES_PLACES_OUT)]} {
  set out [open $::env(SPARES_PLACES_OUT) w]
  foreach place $places { puts $out [join $place " "] }
  close $out
}

if {$failures} {
  puts "spares: $failures of the checks failed on $def_file"
  exit 1
}
puts "spares: all checks passed on $def_file"
