# abstract and timing view of the routed block, one corner a session
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/hamburg_acq.lef
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(VIEW_DIR)/hamburg_acq.v

  # pin order: edge, then position along it
  set die [[ord::get_db_block] getDieArea]
  set order {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
        if {$y <= [$die yMin] + 1000} {
          lappend order [list south $x [$term getName] $layer]
        } elseif {$y >= [$die yMax] - 1000} {
          lappend order [list north $x [$term getName] $layer]
        } elseif {$x <= [$die xMin] + 1000} {
          lappend order [list west $y [$term getName] $layer]
        } elseif {$x >= [$die xMax] - 1000} {
          lappend order [list east $y [$term getName] $layer]
        } else {
          lappend order [list top [expr {$x * 1000000 + $y}] [$term getName] $layer]
        }
      }
    }
  }
  set file [open $::env(VIEW_DIR)/pin_order.txt w]
  puts $file "edge   position_um  layer      pin"
  foreach entry [lsort -index 1 -integer [lsort -index 0 $order]] {
    lassign $entry edge position name layer
    puts $file [format "%-6s %11.2f  %-10s %s" $edge [expr {$position / 1000.0}] $layer $name]
  }
  close $file
}
write_timing_model -library_name hamburg_acq_$::env(VIEW_CORNER) $::env(VIEW_DIR)/hamburg_acq_$::env(VIEW_CORNER).lib
