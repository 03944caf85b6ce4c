# temperature monitor keep-out at the south-east corner
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [lmap value $::env(KEEPOUT_AREA) { ord::microns_to_dbu $value }] keepout_x1 keepout_y1 keepout_x2 keepout_y2

# no cells
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2

# no wires or vias below TopMetal1
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {[$layer getName] in {TopMetal1 TopVia2 TopMetal2}} continue
  odb::dbObstruction_create $block $layer $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}
