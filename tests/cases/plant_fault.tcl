# a copy of a placed design with one fault planted: cell, metal, lanes, revision_pair, spare_group or spare_moved
foreach lef $::env(FPCHECK_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fault $::env(FAULT)

# the keep-out from the flow's settings
set config [open [expr {[info exists ::env(FPCHECK_CONFIG)] ? $::env(FPCHECK_CONFIG) : "flow/config.mk"}]]
regexp -line {^export\s+KEEPOUT_AREA\s*\??=\s*(.*)$} [read $config] -> keepout
close $config
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2

switch $fault {
  cell {
    # a buffer moved into the keep-out
    foreach inst [$block getInsts] {
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    }
    $inst setLocation [ord::microns_to_dbu [expr {$keepout_x1 + 60.0}]] [ord::microns_to_dbu [expr {$keepout_y1 + 60.48}]]
  }
  metal {
    # a Metal1 strap of VSS across the keep-out
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer Metal1] [ord::microns_to_dbu [expr {$keepout_x1 + 10.0}]] \
      [ord::microns_to_dbu [expr {$keepout_y1 + 100.0}]] [ord::microns_to_dbu [expr {$keepout_x2 - 10.0}]] \
      [ord::microns_to_dbu [expr {$keepout_y1 + 100.44}]] STRIPE
  }
  lanes {
    # the clock pins of lanes 0 and 3 swapped
    set first [lindex [[$block findBTerm lane_clk0] getBPins] 0]
    set second [lindex [[$block findBTerm lane_clk3] getBPins] 0]
    set first_box [lindex [$first getBoxes] 0]
    set second_box [lindex [$second getBoxes] 0]
    set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
    set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
    odb::dbBox_destroy $first_box
    odb::dbBox_destroy $second_box
    odb::dbBox_create $first {*}$second_shape
    odb::dbBox_create $second {*}$first_shape
  }
  revision_pair {
    # revision bit 0's open tie cell moved a row up
    # a DEF keeps the escapes of the netlist's names
    set open [$block findInst "u_ahb_regs.u_revision.g_bit\\\[0\\\].u_low"]
    lassign [$open getLocation] x y
    # the flow sets the pair FIRM, which forbids a move
    $open setPlacementStatus PLACED
    $open setLocation $x [expr {$y + [ord::microns_to_dbu 3.78]}]
  }
  spare_group {
    # the spare gate group g30 removed with its tie nets
    foreach inst [$block getInsts] {
      if {[string match spare_g30_* [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    foreach net [$block getNets] {
      if {[string match spare_g30_* [$net getName]]} { odb::dbNet_destroy $net }
    }
  }
  spare_moved {
    # a spare gate freed and moved against a macro's edge
    set spare [$block findInst spare_g10_nand2_1]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} break
    }
    $spare setPlacementStatus PLACED
    $spare setLocation [expr {[[$inst getBBox] xMax] + [ord::microns_to_dbu 0.96]}] [[$inst getBBox] yMin]
  }
  default {
    error "unknown fault $fault"
  }
}
write_def $::env(FAULT_OUT)
