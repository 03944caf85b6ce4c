# macro places, lower-left corners in um
# Accumulator macro m holds antenna m/2 in row m/2 from the bottom, the west column phases 0 and 1 and
# the middle column phases 2 and 3. Rows 0 and 2 are mirrored so that each pair of rows faces one channel.
set accumulator_x {30.24 773.28}
set accumulator_y {204.12 434.70 589.68 820.26}
set accumulator_orient {MX R0 MX R0}

# null-steering unit north-west and correlator north-east, pins down towards their logic
set nsu_place {30.24 1606.50 R0}
set correlator_place {1198.56 1553.58 R0}

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [regexp {^u_accumulator\..*\[(\d+)\]} $name -> macro]} {
    set row [expr {$macro / 2}]
    set column [expr {$macro % 2}]
    set place [list [lindex $accumulator_x $column] [lindex $accumulator_y $row] [lindex $accumulator_orient $row]]
  } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist" && [string match u_nsu.* $name]} {
    set place $nsu_place
  } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [string match u_correlator.* $name]} {
    set place $correlator_place
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 111 "macro [$inst getName] ($master) has no place in the floorplan"
  } else {
    continue
  }
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 10} {
  utl::error FLW 112 "placed $placed macros, the floorplan has 10"
}
