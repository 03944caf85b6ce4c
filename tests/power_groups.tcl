# power of the routed block by group, from sign-off's layout, typical parasitics and workload activity:
# clock network by domain (tree buffers, clock gates, register clock pins), register data, logic by unit,
# each SRAM and leakage; a report for the run records, which fails when a figure can't be computed
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set block [ord::get_db_block]

# clock network: each net's clock root, through buffers, inverters and gates
set root_of_net [dict create]
proc clock_root {net} {
  global root_of_net
  set path {}
  set root ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $root_of_net $name]} {
      set root [dict get $root_of_net $name]
      break
    }
    lappend path $name
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set next [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] \
                || [string match sg13g2_dlygate* $master]} {
      set next [[$inst findITerm A] getNet]
    } else {
      break
    }
    set net $next
  }
  foreach name $path {
    dict set root_of_net $name $root
  }
  return $root
}

proc domain_of {root} {
  if {[string match lane_clk* $root]} {
    return "lane clocks"
  }
  if {$root eq ""} {
    return "no clock"
  }
  return $root
}

# the unit of a logic cell: the first name level of its output net, or else that of the first cell
# it drives, since synthesis keeps the names of registers and signals but not of gates
set unit_of_inst [dict create]
proc unit_of {inst} {
  global unit_of_inst
  set chain {}
  set unit ""
  while {$unit eq ""} {
    set name [$inst getName]
    if {[dict exists $unit_of_inst $name]} {
      set unit [dict get $unit_of_inst $name]
      break
    }
    lappend chain $name
    if {[regexp {^([^.]+)\.} [string map {\\ {}} $name] -> unit]} break
    set next ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[regexp {^([^.]+)\.} [string map {\\ {}} [$net getName]] -> unit]} break
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set next [$load getInst]
          break
        }
      }
      if {$next eq "" && [llength [$net getBTerms]]} {
        set unit "ports"
      }
      break
    }
    if {$unit ne ""} break
    if {$next eq "" || [llength $chain] > 200} {
      set unit "unknown"
      break
    }
    set inst $next
  }
  regsub {\[[0-9]+\]$} $unit {[*]} unit
  foreach name $chain {
    dict set unit_of_inst $name $unit
  }
  return $unit
}

# classes: SRAM, clock gate, clock buffer, register, logic, physical
set class [dict create]
set group_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    dict set class $name sram
    dict set group_of $name "SRAM [string map {\\ {}} $name]"
    continue
  }
  if {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell] || [$master getType] eq "CORE_SPACER"} {
    dict set class $name physical
    continue
  }
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set out [$iterm getNet]
      break
    }
  }
  if {[string match sg13g2_*lgcp* $cell]} {
    dict set class $name gate
    dict set group_of $name [domain_of [clock_root [[$inst findITerm CLK] getNet]]]
  } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    dict set class $name register
    dict set group_of $name [domain_of [clock_root [[$inst findITerm CLK] getNet]]]
  } elseif {$out ne "" && [$out getSigType] eq "CLOCK"} {
    dict set class $name clockbuf
    dict set group_of $name [domain_of [clock_root $out]]
  } else {
    dict set class $name logic
    dict set group_of $name [unit_of $inst]
  }
}

# pass 1: the workload's activity as sign-off sets it
set scene [sta::cmd_scene]
set power1 [dict create]
foreach inst [sta::network_leaf_instances] {
  dict set power1 [string map {\\ {}} [get_full_name $inst]] [sta::instance_power $inst $scene]
}

# pass 2: only the clock network toggles, so a register's internal power is that of its clock pin
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![dict exists $class $name]} continue
  set kind [dict get $class $name]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set port [get_property $pin lib_pin_name]
    set keep 0
    if {$kind eq "clockbuf"} {
      set keep 1
    } elseif {$kind eq "gate" && $port in {CLK GCLK GATE SCE}} {
      set keep 1
    } elseif {$kind eq "register" && $port eq "CLK"} {
      set keep 1
    }
    if {!$keep} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
set power2 [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[dict exists $class $name] && [dict get $class $name] eq "register"} {
    dict set power2 $name [sta::instance_power $inst $scene]
  }
}

# sums in mW: internal, switching, leakage
set rows [dict create]
proc add {key watts} {
  global rows
  if {![dict exists $rows $key]} {
    dict set rows $key 0.0
  }
  dict set rows $key [expr {[dict get $rows $key] + 1000.0 * $watts}]
}
set total 0.0
set leakage 0.0
set missing 0
dict for {name values} $power1 {
  lassign $values internal switching leak all
  set total [expr {$total + 1000.0 * $all}]
  set leakage [expr {$leakage + 1000.0 * $leak}]
  if {![dict exists $class $name]} {
    if {$missing < 5} {
      puts "power_groups: no class for $name"
    }
    incr missing
    continue
  }
  set kind [dict get $class $name]
  set dynamic [expr {$internal + $switching}]
  switch $kind {
    sram {
      add [dict get $group_of $name] $dynamic
    }
    gate {
      add "clock [dict get $group_of $name]: clock gates" $dynamic
    }
    clockbuf {
      add "clock [dict get $group_of $name]: tree buffers" $dynamic
    }
    register {
      lassign [dict get $power2 $name] clock_internal clock_switching
      add "clock [dict get $group_of $name]: register clock pins" $clock_internal
      add "register data" [expr {$dynamic - $clock_internal}]
    }
    logic {
      add "logic [dict get $group_of $name]" $dynamic
    }
    physical {
      add "physical cells" $dynamic
    }
  }
}
if {$missing > 0} {
  puts "power_groups: $missing instances without a class"
  exit 1
}
add "leakage, every cell" [expr {$leakage / 1000.0}]

set table [open $::env(POWER_TABLE) w]
puts $table "group\tmW"
set sum 0.0
foreach key [lsort [dict keys $rows]] {
  puts $table [format "%s\t%.3f" $key [dict get $rows $key]]
  set sum [expr {$sum + [dict get $rows $key]}]
}
puts $table [format "total\t%.3f" $total]
close $table
puts [format "power_groups: total %.3f mW, groups sum %.3f mW" $total $sum]
if {abs($sum - $total) > 0.01} {
  puts "power_groups: groups do not add up to the total"
  exit 1
}
