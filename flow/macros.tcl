# macro places, derived from the core box and the macros' sizes
set block [ord::get_db_block]
set ::core [$block getCoreArea]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc row_span {count} { expr {$count * $::row_height} }
proc site_span {count} { expr {$count * $::site_width} }
proc row_above {y} { expr {[$::core yMin] + (($y - [$::core yMin] + $::row_height - 1) / $::row_height) * $::row_height} }
proc row_below {y} { expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_height) * $::row_height} }
proc site_left {x} { expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width} }

# macros by role
set accumulators {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[$master getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [regexp {^u_accumulator\..*\[(\d+)\]} $name -> index]} {
    dict set accumulators $index $inst
  } elseif {[$master getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist" && [string match u_nsu.* $name]} {
    set nsu_macro $inst
  } elseif {[$master getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [string match u_correlator.* $name]} {
    set correlator_macro $inst
  } else {
    utl::error FLW 111 "macro $name ([$master getName]) has no place in the floorplan"
  }
}
if {[dict size $accumulators] != 8 || ![info exists nsu_macro] || ![info exists correlator_macro]} {
  utl::error FLW 112 "found [dict size $accumulators] accumulator macros, the floorplan has 8 and two north macros"
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# accumulator block: two columns of four from the west edge, above the lane strip
# Accumulator macro m holds antenna m/2 in row m/2 from the bottom, the west column phases 0 and 1 and the
# middle column phases 2 and 3. Rows 0 and 2 are mirrored so that each pair of rows faces one pin channel,
# and rows 1 and 2 stand back to back. Vertical wires pass the block only beside its columns, because
# the macros block Metal2 to Metal4, so the west margin and the gap between columns are kept wide.
set edge_margin [site_span 126]
set column_gap [site_span 210]
set lane_strip [row_span 51]
set pin_channel [row_span 28]
set back_gap [row_span 5]
set accumulator_master [[dict get $accumulators 0] getMaster]
set accumulator_width [$accumulator_master getWidth]
set accumulator_height [$accumulator_master getHeight]
set column_x [list [expr {[$::core xMin] + $edge_margin}] [expr {[$::core xMin] + $edge_margin + $accumulator_width + $column_gap}]]
set row_y [list [expr {[$::core yMin] + $lane_strip}]]
lappend row_y [row_above [expr {[lindex $row_y 0] + $accumulator_height + $pin_channel}]]
lappend row_y [row_above [expr {[lindex $row_y 1] + $accumulator_height + $back_gap}]]
lappend row_y [row_above [expr {[lindex $row_y 2] + $accumulator_height + $pin_channel}]]
set row_orient {MX R0 MX R0}
dict for {index inst} $accumulators {
  set row [expr {$index / 2}]
  place_fixed $inst [lindex $column_x [expr {$index % 2}]] [lindex $row_y $row] [lindex $row_orient $row]
}

# null-steering unit north-west and correlator north-east, along the north edge with their pins down
set north_margin [row_span 1]
place_fixed $nsu_macro [expr {[$::core xMin] + $edge_margin}] \
  [row_below [expr {[$::core yMax] - $north_margin - [[$nsu_macro getMaster] getHeight]}]] R0
place_fixed $correlator_macro [site_left [expr {[$::core xMax] - $edge_margin - [[$correlator_macro getMaster] getWidth]}]] \
  [row_below [expr {[$::core yMax] - $north_margin - [[$correlator_macro getMaster] getHeight]}]] R0

# pins follow the macros
source $::env(PROJECT_DIR)/flow/pins.tcl
