# timing model of the routed block, one corner a session
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name hamburg_acq_$::env(VIEW_CORNER) $::env(VIEW_DIR)/hamburg_acq_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) ne "slow"} {
  exit
}

# abstract, before the obstructions are redrawn for the keep-out and the top metals
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/hamburg_acq_abstract.lef

# netlist without fill
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(VIEW_NETLIST)

# pin order: edge, then position along it
set block [ord::get_db_block]
set die [$block getDieArea]
set order {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] <= [$die yMin]} {
        set edge south
        set position $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position $x
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set position $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position $y
      } else {
        set edge top
        set position $x
      }
      lappend order [list $edge $position $x $y [[$box getTechLayer] getName] [$term getName]]
    }
  }
}
set file [open $::env(VIEW_DIR)/pin_order.txt w]
puts $file [format "%-6s %-10s %10s %10s  %s" edge layer x_um y_um pin]
foreach edge {north east south west top} {
  foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $order $edge]] {
    lassign $entry edge position x y layer name
    puts $file [format "%-6s %-10s %10.3f %10.3f  %s" $edge $layer [expr {$x / 1000.0}] [expr {$y / 1000.0}] $name]
  }
}
close $file
