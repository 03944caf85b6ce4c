# scan chains by place, one clock domain each
# Chains 0 to 10 take core_clk, 11 to 14 lane_clk0 to lane_clk3 and 15 hclk, as the constraints expect.
set block [ord::get_db_block]
set chain_domains [concat [lrepeat $::env(SCAN_CHAINS_CORE) core_clk] lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk]

# clock port behind a clock pin, through buffers, inverters and clock gates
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

# a port's net past its buffer, if the flow put one there
proc ::port_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} { return [[$inst findITerm X] getNet] }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { return [[$inst findITerm A] getNet] }
    }
  }
  return $net
}

# flops by domain; spare flip-flops have their clock and scan pins tied and stay off the chains
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain ni $chain_domains} {
    utl::error FLW 121 "[$inst getName] is clocked from '$domain', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
}

# a domain's flops in bands across the die, each band in a serpentine, split into equal chains
proc ::order_flops {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# a synchronizer's first stage, or a register whose data comes straight from a register of another clock,
# as the settings copy does once its clock is gated and it loads at every gated edge
proc ::is_first_stage {inst} {
  if {[regexp {(^|[.])stage1([$]|$)} [string map {\\ ""} [$inst getName]]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[$driver findITerm SCD] eq "NULL"} { return 0 }
    return [expr {[clock_port [[$driver findITerm CLK] getNet]] ne [clock_port [[$inst findITerm CLK] getNet]]}]
  }
  return 0
}

set band [ord::microns_to_dbu 40.0]
set chains {}
foreach domain [lsort -unique $chain_domains] {
  set count [llength [lsearch -all $chain_domains $domain]]
  set ordered [order_flops [dict get $flops $domain] $band]
  set size [expr {([llength $ordered] + $count - 1) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    dict lappend chains $domain [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
}

# stitch; no chain ends on a synchronizer's first stage, which would then drive the scan output too
set index 0
set next_chain {}
foreach domain $chain_domains {
  set chain [lindex [dict get $chains $domain] [dict get [dict incr next_chain $domain] $domain]-1]
  for {set turn 0} {[is_first_stage [lindex $chain end]] && $turn < [llength $chain]} {incr turn} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  set previous [port_net [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  # the scan output leaves its tie cell for the chain's last flop
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [port_net $scan_out]
  set buffer ""
  foreach iterm [$tied getITerms] {
    if {[$iterm isInputSignal]} { set buffer $iterm }
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
  }
  if {$buffer ne ""} {
    $buffer connect $previous
  } else {
    $scan_out connect $previous
  }
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  utl::info FLW 122 "scan chain $index: $domain, [llength $chain] flops"
  incr index
}

# each scan port gets a buffer of its own where the stitch left it on a flop
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set buffer [odb::dbInst_create $block $buffer_master scan_${direction}${index}_port_buffer]
  set inner [odb::dbNet_create $block scan_${direction}${index}_port_net]
  if {$direction eq "in"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 123 "$name gets the buffer [$buffer getName]"
}
