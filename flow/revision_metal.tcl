# Metal-only change of the revision bits on a copy of the final database: each bit whose value
# changes moves its net from the tie cell in use to the one beside it. No cell is added, moved,
# resized or removed, fill included, so only wires and vias change.
#
# Runs in the stock flow's environment (its 'run' target), in the results folder of its variant,
# from 6_0_base.odb; writes 6_1_fill.odb for the final report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]
set revision $::env(METAL_REVISION)
set placed_before [llength [$block getInsts]]

global_route -start_incremental

set changed 0
for {set bit 0} {$bit < 4} {incr bit} {
  set high [$block findInst "u_ahb_regs.u_revision.g_bit\[$bit\].u_high"]
  set low [$block findInst "u_ahb_regs.u_revision.g_bit\[$bit\].u_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 611 "revision bit $bit has lost a tie cell"
  }
  set high_pin [$high findITerm L_HI]
  set low_pin [$low findITerm L_LO]

  # the bit's net is the one with loads
  set high_net [$high_pin getNet]
  if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
    set net $high_net
    set from $high_pin
    set to $low_pin
  } else {
    set net [$low_pin getNet]
    set from $low_pin
    set to $high_pin
  }
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    utl::error FLW 612 "revision bit $bit: neither tie cell drives the read mux"
  }
  set value [expr {($revision >> $bit) & 1}]
  set in_use [expr {$from eq $high_pin ? 1 : 0}]
  if {$value == $in_use} continue

  # the cells are dont-touch, which bars every connection change until it is lifted
  $high setDoNotTouch false
  $low setDoNotTouch false

  # an open output may still hold a net of its own, without loads
  set stale [$to getNet]
  if {$stale ne "NULL"} {
    $to disconnect
    if {[llength [$stale getITerms]] == 0} {
      odb::dbNet_destroy $stale
    }
  }
  $from disconnect
  $to connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $high setDoNotTouch true
  $low setDoNotTouch true
  incr changed
  utl::info FLW 613 "revision bit $bit: [$net getName] moved to [[$to getInst] getName]"
}
utl::info FLW 614 "revision $revision: $changed bits moved"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 615 "revision: nets left unrouted"
}
if {[llength [$block getInsts]] != $placed_before} {
  utl::error FLW 616 "revision: the instance count changed"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
