# picture of a placed or routed design, and the pixel outline of each spare group
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [ord::microns_to_dbu 40.0]
set left [expr {[$die xMin] - $margin}]
set bottom [expr {[$die yMin] - $margin}]
set right [expr {[$die xMax] + $margin}]
set top [expr {[$die yMax] + $margin}]
set width $::env(IMAGE_WIDTH)
set scale [expr {double($width) / ($right - $left)}]

# spare groups
set outlines {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {![dict exists $outlines $group]} {
    dict set outlines $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  lassign [dict get $outlines $group] x1 y1 x2 y2
  dict set outlines $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}

# The supply straps cross every column of the picture, so they are left out.
save_image -area [lmap edge [list $left $bottom $right $top] { ord::dbu_to_microns $edge }] -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)

set marks [open $::env(IMAGE_MARKS) w]
dict for {group outline} $outlines {
  lassign $outline x1 y1 x2 y2
  puts $marks [format "%s %d %d %d %d %s" [expr {[string match g* $group] ? "gate" : "flop"}] \
    [expr {round(($x1 - $left) * $scale)}] [expr {round(($top - $y2) * $scale)}] \
    [expr {round(($x2 - $left) * $scale)}] [expr {round(($top - $y1) * $scale)}] $group]
}
close $marks
