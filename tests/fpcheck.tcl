# floorplan and scan targets of a placed design
set def_file $::env(FPCHECK_DEF)
set config_file [expr {[info exists ::env(FPCHECK_CONFIG)] ? $::env(FPCHECK_CONFIG) : "flow/config.mk"}]
set frozen [expr {[info exists ::env(FPCHECK_FROZEN)] && $::env(FPCHECK_FROZEN)}]
set failures 0

proc check {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# settings of the flow
set settings {}
set config [open $config_file]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} { dict set settings $key [string trim $value] }
}
close $config
foreach key {DIE_AREA CORE_AREA KEEPOUT_AREA PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS_CORE} {
  if {![dict exists $settings $key]} {
    puts "FAIL $key is not set in $config_file"
    exit 1
  }
}

# the design
foreach lef $::env(FPCHECK_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc microns {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }
proc overlaps {box area} {
  lassign $area x1 y1 x2 y2
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# outline
lassign [dict get $settings CORE_AREA] core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set die [$block getDieArea]
set die_expected [lmap value [dict get $settings DIE_AREA] { dbu $value }]
check outline [expr {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] eq $die_expected}] \
  "die [microns [$die xMax]] x [microns [$die yMax]] um, core $core_width x $core_height um"
set aspect [expr {$core_width / $core_height}]
check aspect [expr {abs($aspect - 1.2) < 0.01}] [format "core width to height %.3f, target 1.2" $aspect]

# utilization as sign-off counts it: cells without fill and decap, and macros, over the whole core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {$frozen} {
  check utilization [expr {abs($utilization - 53.0) <= 0.5}] "$detail, target 53% on the frozen outline"
} else {
  set limit [expr {100.0 * [dict get $settings PLACE_DENSITY]}]
  check utilization [expr {$utilization <= $limit}] "$detail, at most the placement density $limit% before the outline is frozen"
}

# keep-out: no rows, cells, pins or shapes below TopMetal1
set keepout [lmap value [dict get $settings KEEPOUT_AREA] { dbu $value }]
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set rows [llength [lmap row [$block getRows] { if {![overlaps [$row getBBox] $keepout]} continue; set row }]]
check keepout_rows [expr {$rows == 0}] "$rows rows"
set cells [lmap inst [$block getInsts] { if {![overlaps [$inst getBBox] $keepout]} continue; $inst getName }]
check keepout_cells [expr {[llength $cells] == 0}] "[llength $cells] cells [lrange $cells 0 4]"
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $keepout] && [[$box getTechLayer] getRoutingLevel] < $top_level} { incr pins }
    }
  }
}
check keepout_pins [expr {$pins == 0}] "$pins pin shapes below TopMetal1"
# routed segments and vias of a wire that pass a test, walked with the wire decoder
# Its codes: 0 to 3 start a path, 4 and 5 are points, 6 and 7 vias, 12 the end.
set wire_decoder [odb::dbWireDecoder]
proc count_shapes {wire test} {
  set count 0
  set last {}
  $::wire_decoder begin $wire
  while {[set code [$::wire_decoder next]] != 12} {
    if {$code <= 3} {
      set last {}
    } elseif {$code <= 7} {
      lassign [$::wire_decoder getPoint] x y
      lassign [expr {$last eq {} || $code >= 6 ? [list $x $y] : $last}] from_x from_y
      set box [list [expr {min($x, $from_x)}] [expr {min($y, $from_y)}] [expr {max($x, $from_x)}] [expr {max($y, $from_y)}]]
      if {[$test [$::wire_decoder getLayer] [expr {$code >= 6}] $box]} { incr count }
      set last [list $x $y]
    }
  }
  return $count
}
proc in_keepout {layer is_via box} {
  lassign $box x1 y1 x2 y2
  lassign $::keepout k1 k2 k3 k4
  expr {$x1 <= $k3 && $x2 >= $k1 && $y1 <= $k4 && $y2 >= $k2 && [$layer getRoutingLevel] <= $::top_level}
}
proc above_metal5 {layer is_via box} {
  expr {!$is_via && [$layer getRoutingLevel] > [[$::tech findLayer Metal5] getRoutingLevel]}
}
proc below_top {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [expr {[[$via getBottomLayer] getRoutingLevel] < $::top_level}]
  }
  expr {[[$box getTechLayer] getRoutingLevel] < $::top_level}
}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keepout] && [below_top $box]} { incr shapes }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { incr shapes [count_shapes $wire in_keepout] }
}
check keepout_shapes [expr {$shapes == 0}] "$shapes wire and via shapes below TopMetal1"

# pins by edge, lanes in order west of the keep-out
set sides {}
set lane_spans {}
set pin_layers_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} { set pin_layers_ok 0 }
      }
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} { set pin_layers_ok 0 }
    }
  }
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {[regexp {^lane_(?:clk|rst_n|word)(\d)} $name -> lane]} {
    set expected south
    if {[$box xMax] > [lindex $keepout 0]} { set side "south, in or east of the keep-out" }
    if {![dict exists $lane_spans $lane]} { dict set lane_spans $lane [list [$box xMin] [$box xMax]] }
    lassign [dict get $lane_spans $lane] low high
    dict set lane_spans $lane [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
  } elseif {[regexp {^(ahb_|hclk$|hresetn$)} $name]} {
    set expected west
  } elseif {[regexp {^phy_} $name]} {
    set expected east
  } elseif {[regexp {^(core_clk|core_rst_n|scan_en|test_mode|scan_in|scan_out)} $name]} {
    set expected north
  } else {
    set expected "a listed edge"
  }
  if {$side ne $expected} { dict lappend sides "$name on $side, not $expected" }
}
check pin_sides [expr {[dict size $sides] == 0}] "[dict size $sides] misplaced [lrange [dict keys $sides] 0 3]"
set ordered [expr {[dict size $lane_spans] == 4}]
for {set lane 0} {$lane < 3 && $ordered} {incr lane} {
  if {[lindex [dict get $lane_spans $lane] 1] >= [lindex [dict get $lane_spans [expr {$lane + 1}]] 0]} { set ordered 0 }
}
check lane_order $ordered "lanes 0 to 3 from west to east: [lmap lane {0 1 2 3} { if {[dict exists $lane_spans $lane]} { lmap x [dict get $lane_spans $lane] { microns $x } } }]"
check pin_layers $pin_layers_ok "signal pins on Metal5 or below, supply pins on TopMetal1"

# macros: R0 or MX only, all ten placed inside the core
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[microns [$box xMin]] >= $core_x1 && [microns [$box xMax]] <= $core_x2 && [microns [$box yMin]] >= $core_y1 && [microns [$box yMax]] <= $core_y2}]
  if {[$inst getOrient] ni {R0 MX} || ![$inst isPlaced] || !$inside} {
    lappend bad_macros "[$inst getName] [$inst getOrient]"
  }
}
check macros [expr {[llength $macros] == 10 && [llength $bad_macros] == 0}] "[llength $macros] macros, [llength $bad_macros] turned, unplaced or outside [lrange $bad_macros 0 2]"

# scan chains: traced from each scan input through buffers, delay cells and inverter pairs to its scan output
proc buffer_output {inst} {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_buf_* - sg13g2_dlygate* { return X }
    sg13g2_inv_* { return Y }
  }
  return ""
}
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    set suffix [expr {$inverted ? " inverted" : ""}]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port$suffix [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [buffer_output $inst]
      if {$output ne ""} {
        lappend pending [[$inst findITerm $output] getNet] [expr {$inverted ^ ($output eq "Y")}]
      } else {
        lappend found [list [[$iterm getMTerm] getName]$suffix $inst]
      }
    }
  }
  return $found
}
proc driver_through_buffers {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    if {[buffer_output $driver] eq ""} { return [list inst $driver] }
    set net [[$driver findITerm A] getNet]
  }
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}
proc first_stage {inst} {
  if {[regexp {(^|[.])stage1([$]|$)} [string map {\\ ""} [$inst getName]]]} { return 1 }
  lassign [driver_through_buffers [[$inst findITerm D] getNet]] kind source
  if {$kind ne "inst" || [[$source getMaster] findMTerm CLK] eq "NULL" || [[$source getMaster] findMTerm SCD] eq "NULL"} { return 0 }
  expr {[clock_port $source] ne [clock_port $inst]}
}

set domains [concat [lrepeat [dict get $settings SCAN_CHAINS_CORE] core_clk] lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk]
set chained {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < [llength $domains]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set chain_domains {}
  while 1 {
    set loads [lmap load [loads_through_buffers $net] { if {[lindex $load 0] ni {SCD port}} continue; set load }]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain splits or stops after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends on $target" }
      break
    }
    if {[dict exists $chained [$target getName]]} {
      lappend chain_faults "chain $chain meets [$target getName] a second time"
      break
    }
    dict set chained [$target getName] $chain
    dict set chain_domains [clock_port $target] 1
    set last $target
    incr length
    set net [[$target findITerm Q] getNet]
  }
  lappend lengths $length
  if {[dict keys $chain_domains] ne [list [lindex $domains $chain]]} {
    lappend chain_faults "chain $chain clocked by [dict keys $chain_domains], not [lindex $domains $chain]"
  }
  if {$last ne "" && [first_stage $last]} {
    lappend chain_faults "chain $chain ends on the first synchronizer stage [$last getName]"
  }
}
set flops 0
set unchained 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  incr flops
  if {![dict exists $chained [$inst getName]]} { incr unchained }
}
check scan_chains [expr {[llength $chain_faults] == 0}] "[llength $lengths] chains of [join $lengths /] flops [lrange $chain_faults 0 2]"
check scan_coverage [expr {$flops > 0 && $unchained == 0}] "$flops scan flops, $unchained outside every chain"

# routing layers: signals on Metal1 to Metal5, nothing above
set low [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
set high [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr high_wires [count_shapes $wire above_metal5]
}
check routing_layers [expr {$low >= 1 && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5" && $high_wires == 0}] \
  "[dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], $high_wires signal shapes above Metal5"

# revision tie cells: each bit's pair in one row, side by side
set apart {}
for {set bit 0} {$bit < 4} {incr bit} {
  # a DEF keeps the escapes of the netlist's names
  foreach cell {high low} {
    set $cell [$block findInst "u_ahb_regs.u_revision.g_bit\\\[$bit\\\].u_$cell"]
  }
  if {$high eq "NULL" || $low eq "NULL"} {
    lappend apart "bit $bit: a cell is missing"
    continue
  }
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
    lappend apart "bit $bit: [microns [$high_box xMin]] [microns [$high_box yMin]] and [microns [$low_box xMin]] [microns [$low_box yMin]]"
  }
}
check revision_pairs [expr {[llength $apart] == 0}] "4 revision bits, [llength $apart] with their tie cells apart [lrange $apart 0 1]"

if {$failures} {
  puts "fpcheck: $failures of the checks failed on $def_file"
  exit 1
}
puts "fpcheck: all checks passed on $def_file"
