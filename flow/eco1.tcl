# ECO 1 (revision 2) on the final routed and filled database of release 1.2
#
# Runs in the stock flow's environment (its 'run' target), in the results folder of the variant eco1,
# from 6_0_base.odb, a copy of release 1.2's final database. The cells, nets and taps come from the patch
# that flow/eco_netlist.py computed. Every cell of the base stays where it is: new cells are legalized
# into free sites with the base locked, and only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# patch
set patch {}
set stream [open $::env(ECO_PATCH)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend patch $line
  }
}
close $stream

proc ::base_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 501 "ECO: no net $name in the base"
  }
  return $net
}

# names as the base writes them, with the brackets of bus bits escaped
proc ::odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc ::patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [odb_name $name]]
  }
  return $net
}

# scan chains of the base, traced from each scan input through buffers and inverter pairs to the scan pins
proc ::scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list pin $iterm]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

set chain_of [dict create]
set chain_length [dict create]
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set count 0
  while 1 {
    lassign [lindex [scan_successors $net] 0] kind next
    if {$kind ne "pin"} break
    set inst [$next getInst]
    dict set chain_of [$inst getName] $index
    incr count
    set net [[$inst findITerm Q] getNet]
  }
  dict set chain_length $index $count
}

# the chain lengths that release 1.2 stitched
set stream [open $::env(BASE_CHAINS)]
while {[gets $stream line] >= 0} {
  if {[regexp {scan chain (\d+): (\w+), (\d+) flops} $line -> index domain length]} {
    dict set chain_domain $index $domain
    if {[dict get $chain_length $index] != $length} {
      utl::error FLW 502 "ECO: chain $index holds [dict get $chain_length $index] flops, release 1.2 stitched $length"
    }
  }
}
close $stream

# fill of the base, by name, to find the cells that the new ones displace
set fill_before [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict set fill_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# nets whose pins change lose their wires
set touched [dict create]
proc ::touch {net} {
  if {[$net getSigType] in {POWER GROUND}} return
  dict set ::touched [$net getName] $net
}

# new cells and their connections; flip-flops are scan flip-flops like every other register
set register_nets {}
foreach line $patch {
  if {[lindex $line 0] eq "flop"} {
    foreach connection [lrange $line 3 end] {
      if {[string match Q=* $connection]} { lappend register_nets [string range $connection 2 end] }
    }
  }
}
set added {}
set flops {}
foreach line $patch {
  set words [split [regsub -all {\s+} $line " "] " "]
  set kind [lindex $words 0]
  switch $kind {
    cell - flop {
      lassign $words kind name master
      if {$kind eq "flop"} {
        set master sg13g2_sdfrbpq_1
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
      lappend added $inst
      if {$kind eq "flop"} {
        lappend flops $inst
      }
      foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin net_name
        if {[string match eco1_net* $net_name] || $net_name in $register_nets} {
          set net [patch_net $net_name]
        } else {
          set net [base_net $net_name]
        }
        [$inst findITerm $pin] connect $net
        touch $net
      }
    }
    connect {
      lassign $words kind name pin net_name
      # the port buffers are kept as they are by the flow, so the hold is lifted for the new input
      set inst [$block findInst $name]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set iterm [$inst findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $net_name]
      touch [$iterm getNet]
      $inst setDoNotTouch $kept
    }
    choose - tap {
    }
    default {
      utl::error FLW 503 "ECO: unknown patch line '$line'"
    }
  }
}
utl::info FLW 504 "ECO: [llength $added] cells added, [llength $flops] of them flip-flops"

proc ::distance {inst net} {
  lassign [$inst getLocation] x y
  set best 1e12
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}
proc ::sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
proc ::driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
  }
  return ""
}
# a leaf of the tree: a buffer that drives only flip-flops' clock pins. A net that also or only feeds a
# clock gate sits higher in the tree, and a flip-flop on it is clocked by as much as the gated branch's
# insertion early (0.6 ns at the slow corner on one such net)
proc ::clock_leaf {net} {
  if {![string match sg13g2_buf_* [driver_master $net]]} { return 0 }
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm Q] eq "NULL"} { return 0 }
    incr flops
  }
  return [expr {$flops > 0}]
}
# start positions: each flip-flop beside the register of the base whose name shares the longest start
# with its own (u_core_regs.lost for u_core_regs.lost_lanes), each gate at the mean of the drivers of its
# inputs, repeated down the cone. The gates of a cone then stand beside its sources and one long net
# runs to the flip-flop, which the lane crossings' 3.5 ns need; spread along the way, each small gate
# drove a long wire.
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst getName] ni [lmap flop $flops {$flop getName}]} {
    lappend registers $inst
  }
}
proc ::shared_start {a b} {
  set length 0
  foreach ca [split $a ""] cb [split $b ""] {
    if {$ca ne $cb} break
    incr length
  }
  return $length
}
foreach flop $flops {
  set name [string map {\\ ""} [lindex [split [$flop getName] $] 0]]
  set best ""
  set best_length 0
  foreach inst $registers {
    set length [shared_start $name [string map {\\ ""} [$inst getName]]]
    if {$length > $best_length} {
      set best $inst
      set best_length $length
    }
  }
  $flop setPlacementStatus PLACED
  $flop setLocation {*}[$best getLocation]
  puts $report "beside [$flop getName] [$best getName]"

  # the clock leaf with room nearest to that register, and the flip-flop among that leaf's sinks
  set leaf ""
  set leaf_distance 1e12
  foreach line $patch {
    if {[lindex $line 0] ne "choose" || [lindex $line 1] ne [string map {\\ ""} [$flop getName]] || [lindex $line 2] ne "CLK"} continue
    foreach candidate [lrange $line 3 end] {
      set net [$block findNet $candidate]
      if {$net eq "NULL" || [sinks $net] >= 8 || ![clock_leaf $net]} continue
      set d [distance $flop $net]
      if {$d < $leaf_distance} {
        set leaf $net
        set leaf_distance $d
      }
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 511 "ECO: no clock leaf with room for [$flop getName]"
  }
  set nearest ""
  set nearest_distance 1e12
  lassign [$flop getLocation] x y
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $nearest_distance} {
      set nearest [$iterm getInst]
      set nearest_distance $d
    }
  }
  $flop setLocation {*}[$nearest getLocation]
  [$flop findITerm CLK] connect $leaf
  touch $leaf
  puts $report "CLK [$flop getName] [$leaf getName] [format %.1f [expr {$leaf_distance / 1000.0}]] um from [$best getName]"
}

proc ::neighbour_positions {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$other isOutputSignal] || ![$peer isPlaced]} continue
      lappend points [$peer getLocation]
    }
  }
  return $points
}
set gates {}
foreach inst $added {
  if {$inst ni $flops} { lappend gates $inst }
}
foreach inst $gates {
  $inst setPlacementStatus PLACED
  set core [$block getCoreArea]
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
set new_names [lmap inst $added {$inst getName}]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $gates {
    set points [neighbour_positions $inst]
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      lassign $point px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  }
}

# clock, reset and scan enable of each flip-flop: the net of the function with a pin nearest to it, below
# the fanout of 8
foreach line $patch {
  if {[lindex $line 0] ne "choose"} continue
  set candidates [lassign $line kind name pin]
  set inst [$block findInst $name]
  if {[[$inst findITerm $pin] getNet] ne "NULL"} continue
  set best ""
  set best_distance 1e12
  foreach candidate $candidates {
    set net [$block findNet $candidate]
    if {$net eq "NULL" || [sinks $net] >= 8} continue
    set master [driver_master $net]
    switch $pin {
      CLK { if {![clock_leaf $net]} continue }
      RESET_B { if {![regexp {^sg13g2_(buf|inv|tiehi)} $master]} continue }
      SCE { if {![string match sg13g2_buf_* $master]} continue }
    }
    set d [distance $inst $net]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 505 "ECO: no net for $name/$pin below the fanout limit"
  }
  [$inst findITerm $pin] connect $best
  touch $best
  puts $report "$pin $name [$best getName] [format %.1f [expr {$best_distance / 1000.0}]] um"
}

# scan: each flip-flop goes into the chain of its nearest register of the same clock domain, ahead of it,
# and of one on its own clock leaf where there is one, so that the new scan path sees no clock skew
proc ::clock_port {net} {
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
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
}
proc ::first_stage {inst} {
  regexp {(^|[.])stage1([$]|$)} [string map {\\ ""} [$inst getName]]
}
set inserted [dict create]
set scan_links {}
foreach flop $flops {
  set domain [clock_port [[$flop findITerm CLK] getNet]]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![dict exists $chain_of [$inst getName]] || [first_stage $inst]} continue
    set chain [dict get $chain_of [$inst getName]]
    if {[dict get $chain_domain $chain] ne $domain} continue
    set scan_in [[$inst findITerm SCD] getNet]
    set feeder ""
    foreach iterm [$scan_in getITerms] {
      if {[$iterm isOutputSignal]} { set feeder [$iterm getInst] }
    }
    if {$feeder ne "" && [first_stage $feeder]} continue
    lassign [$inst getLocation] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {[[$inst findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      set d [expr {$d + 1e9}]
    }
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 506 "ECO: no scan register of $domain for [$flop getName]"
  }
  set chain [dict get $chain_of [$best getName]]
  set scan_in [$best findITerm SCD]
  set feed [$scan_in getNet]
  [$flop findITerm SCD] connect $feed
  $scan_in disconnect
  $scan_in connect [[$flop findITerm Q] getNet]
  lappend scan_links $flop $best
  touch $feed
  dict set chain_of [$flop getName] $chain
  dict incr inserted $chain
  puts $report "scan [$flop getName] chain $chain ahead of [$best getName] [format %.1f [expr {fmod($best_distance, 1e9) / 1000.0}]] um"
}
dict for {index length} $chain_length {
  set more [expr {[dict exists $inserted $index] ? [dict get $inserted $index] : 0}]
  utl::info FLW 122 "scan chain $index: [dict get $chain_domain $index], [expr {$length + $more}] flops"
}
global_connect

# legal places for the new cells, with the base locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $new_names} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A base net whose new load stands far from its driver would slow the base's own paths, so the new
# loads are taken from a buffer beside the driver.
set buffer_master [$db findMaster sg13g2_buf_1]
set buffers {}
set copies {}
set new_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    dict set new_nets [$net getName] $net
  }
}
dict for {name net} $new_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || $driver in $added} continue
  lassign [$driver getLocation] x y
  # A tapped gate of the smallest size with two or more inputs (lanes 1 and 2's lap-bit xnor2_1 on
  # release 1.2's lane crossings, among others) slows by tens of picoseconds under one more load. Its
  # copy on the same inputs takes the new loads instead, so the base gate's output keeps its load and
  # its inputs, driven by larger cells, take one gate input each.
  set inputs {}
  set room 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
      if {[sinks [$iterm getNet]] >= 8} { set room 0 }
    }
  }
  if {$room && [string match *_1 [[$driver getMaster] getName]] && [llength $inputs] >= 2 && [$driver findITerm CLK] eq "NULL"} {
    set index [expr {[llength $copies] + 1}]
    set copy [odb::dbInst_create $block [$driver getMaster] "eco1_copy$index"]
    set output [odb::dbNet_create $block "eco1_copy_net$index"]
    foreach iterm $inputs {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      touch [$iterm getNet]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $output
      }
    }
    set moved 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] ni $added} continue
      $iterm disconnect
      $iterm connect $output
      incr moved
    }
    $copy setPlacementStatus PLACED
    $copy setLocation $x $y
    lappend copies $copy
    lappend added $copy
    lappend new_names [$copy getName]
    touch $output
    puts $report "copy [$copy getName] of [$driver getName] ([[$driver getMaster] getName]) on [$net getName] for $moved loads"
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || $load ni $added} continue
    lassign [$load getLocation] px py
    if {abs($px - $x) + abs($py - $y) > [ord::microns_to_dbu 30.0]} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set buffer [odb::dbInst_create $block $buffer_master "eco1_tap[expr {[llength $buffers] + 1}]"]
  set output [odb::dbNet_create $block "eco1_tap_net[expr {[llength $buffers] + 1}]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setPlacementStatus PLACED
  $buffer setLocation $x $y
  lappend buffers $buffer
  lappend added $buffer
  lappend new_names [$buffer getName]
  touch $output
  puts $report "tap buffer [$buffer getName] on [$net getName] for [llength $far] loads"
}
global_connect
utl::info FLW 512 "ECO: [llength $buffers] tap buffers, [llength $copies] copies of tapped gates"

# The gates and flip-flops of the patch are of the smallest size, and its nets run up to 1.2 mm (from a
# lane's buffer to the alignment, and from there to the register file). A new net that spans more than
# 60 µm gets the next size of its driver, and beyond 400 µm, or where there is no next size, a buffer of
# its own beside the driver (sg13g2_buf_8, or sg13g2_buf_4 up to 400 µm). A tap buffer that drives
# such a net is made the larger one instead.
proc ::span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {[ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]}
}
set drivers {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend drivers $iterm
    }
  }
}
foreach output $drivers {
  set net [$output getNet]
  set length [span $net]
  if {$length <= 60} continue
  set size [expr {$length > 400 ? 8 : 4}]
  set inst [$output getInst]
  if {$inst in $buffers} {
    $inst swapMaster [$db findMaster sg13g2_buf_$size]
    puts $report "long [$net getName] [format %.0f $length] um, [$inst getName] made sg13g2_buf_$size"
    continue
  }
  set stronger [$db findMaster [regsub {_1$} [[$inst getMaster] getName] _2]]
  if {$length <= 400 && $stronger ne "NULL" && [[$inst getMaster] getName] ne [$stronger getName]} {
    $inst swapMaster $stronger
    puts $report "long [$net getName] [format %.0f $length] um, [$inst getName] made [$stronger getName]"
    continue
  }
  set index [expr {[llength $buffers] + 1}]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_$size] "eco1_drive$index"]
  set inner [odb::dbNet_create $block "eco1_drive_net$index"]
  $output disconnect
  $output connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  $buffer setPlacementStatus PLACED
  $buffer setLocation {*}[$inst getLocation]
  lappend buffers $buffer
  lappend added $buffer
  lappend new_names [$buffer getName]
  touch $inner
  puts $report "long [$net getName] [format %.0f $length] um, sg13g2_buf_$size [$buffer getName] after [$inst getName]"
}
global_connect
utl::info FLW 514 "ECO: [llength $buffers] buffers in all"

# Data and scan inputs that the ECO made or moved get a delay cell ahead of them where their hold slack
# at the fast corner, on placement estimates, is below the flow's hold margin.
estimate_parasitics -placement
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set delays {}
set hold_pins {}
foreach inst [lsort -unique $scan_links] {
  lappend hold_pins [$inst findITerm SCD]
}
foreach flop $flops {
  lappend hold_pins [$flop findITerm D]
}
foreach scan_in $hold_pins {
  set inst [$scan_in getInst]
  set pin [get_pins "[$inst getName]/[[$scan_in getMTerm] getName]"]
  set path [find_timing_paths -to $pin -path_delay min -corner fast]
  if {![llength $path]} continue
  set slack [get_property [lindex $path 0] slack]
  if {$slack >= $::env(HOLD_SLACK_MARGIN)} continue
  set feed [$scan_in getNet]
  set delay [odb::dbInst_create $block $delay_master "eco1_hold[expr {[llength $delays] + 1}]"]
  set output [odb::dbNet_create $block "eco1_hold_net[expr {[llength $delays] + 1}]"]
  [$delay findITerm A] connect $feed
  [$delay findITerm X] connect $output
  $scan_in disconnect
  $scan_in connect $output
  $delay setPlacementStatus PLACED
  $delay setLocation {*}[$inst getLocation]
  lappend delays $delay
  lappend added $delay
  lappend new_names [$delay getName]
  touch $output
  puts $report "hold [$delay getName] ahead of [$inst getName]/[[$scan_in getMTerm] getName], slack [format %.3f $slack] ns"
}
utl::info FLW 513 "ECO: [llength $delays] delay cells ahead of new or moved inputs"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report "place [$inst getName] [[$inst getMaster] getName] [format {%.2f %.2f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]]"
}

# the base's fill cells return where no new cell stands, then the holes beside the new cells are filled
set displaced {}
dict for {name record} $fill_before {
  lassign $record master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set top [expr {$y + [$master getHeight]}]
  set covered 0
  foreach inst $added {
    set box [$inst getBBox]
    if {[$box xMin] < $right && [$box xMax] > $x && [$box yMin] < $top && [$box yMax] > $y} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend displaced $name
    continue
  }
  set fill [odb::dbInst_create $block $master $name]
  $fill setOrient $orient
  $fill setLocation $x $y
  $fill setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
set hole_fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]] && ![dict exists $fill_before [$inst getName]]} {
    incr hole_fill
  }
}
foreach name [lsort $displaced] {
  puts $report "fill $name"
}
utl::info FLW 507 "ECO: [llength $displaced] fill cells of the base displaced, $hole_fill new ones in the holes beside the new cells"

# no net above the fanout limit
dict for {name net} $touched {
  if {[sinks $net] > 8} {
    utl::error FLW 510 "ECO: net $name drives [sinks $net] pins, above the limit of 8"
  }
}

# only the touched nets are routed again
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  puts $report "net $name"
}
utl::info FLW 508 "ECO: [dict size $touched] nets touched, wires of $destroyed removed"
close $report

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 509 "ECO: nets left unrouted"
}
check_antennas
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
