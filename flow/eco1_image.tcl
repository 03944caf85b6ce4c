# picture of the changed layout, and the pixel positions of the cells that ECO 1 added
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set width $::env(IMAGE_WIDTH)
set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
set height [expr {round(([$die yMax] - [$die yMin]) * $scale)}]
save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width $width $::env(IMAGE_FILE)

set marks [open $::env(IMAGE_MARKS) w]
set added [regexp -all -inline {\S+} $::env(IMAGE_CELLS)]
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] ni $added} continue
  set box [$inst getBBox]
  set x [expr {round((([$box xMin] + [$box xMax]) / 2 - [$die xMin]) * $scale)}]
  set y [expr {round($height - (([$box yMin] + [$box yMax]) / 2 - [$die yMin]) * $scale)}]
  puts $marks "$x $y"
}
close $marks
