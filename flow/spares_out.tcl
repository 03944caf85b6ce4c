# spare cells out of the tree builder's sight
# With the spare cells in place the tree builder made the core tree four levels deeper than release 1.2's,
# 0.55 ns later; without them it is 1.63 to 2.02 ns in its own estimate, against 2.19 to 2.56 (run r30).
# They are taken out for the tree alone and put back unchanged by flow/spares_in.tcl, which then moves
# what the tree put on their sites.
set block [ord::get_db_block]
set ::spare_cells {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  lappend ::spare_cells [list $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [$inst isDoNotTouch] $pins]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
utl::info FLW 410 "[llength $::spare_cells] spare cells out for the clock tree"
