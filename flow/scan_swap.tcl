# replace every flip-flop by its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $pins { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

# every register must now be a scan flop
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    utl::error FLW 101 "[$inst getName] ($master) has no scan twin"
  }
}
utl::info FLW 102 "$swapped flip-flops swapped for scan flip-flops"
