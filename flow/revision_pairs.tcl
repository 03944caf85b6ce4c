# Each revision bit's open tie cell abuts the one in use, in the same row and orientation, so that the
# bit's wire can move between them in metal. Both are set firm, which later legalization leaves in
# place, and the cells that the open one now overlaps are legalized around them.
set block [ord::get_db_block]
for {set bit 0} {$bit < 4} {incr bit} {
  set high [$block findInst "u_ahb_regs.u_revision.g_bit\[$bit\].u_high"]
  set low [$block findInst "u_ahb_regs.u_revision.g_bit\[$bit\].u_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 601 "revision bit $bit lost a tie cell"
  }
  set high_net [[$high findITerm L_HI] getNet]
  if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
    set used $high
    set open $low
  } else {
    set used $low
    set open $high
  }
  set box [$used getBBox]
  $open setOrient [$used getOrient]
  $open setLocation [$box xMax] [$box yMin]
  $used setPlacementStatus FIRM
  $open setPlacementStatus FIRM
  utl::info FLW 602 "revision bit $bit: [$used getName] in use, [$open getName] beside it"
}

detailed_placement
utl::info FLW 603 "placement violations after the revision pairs: [check_placement -verbose]"
