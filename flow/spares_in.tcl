# spare cells back in place, as flow/spares_out.tcl took them out
set block [ord::get_db_block]
set db [ord::get_db]
foreach cell $::spare_cells {
  lassign $cell name master location orient status keep pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [$block findNet $net_name]
  }
  $inst setDoNotTouch $keep
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect
utl::info FLW 411 "[llength $::spare_cells] spare cells back in place"

# cells that the tree put on their sites move off them before the macro clocks are balanced
detailed_placement
