# each revision bit's unused tie cell goes beside the one in use, so that the bit's wire can move
# between them in metal; detailed placement then makes both legal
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
    set unused $low
  } else {
    set used $low
    set unused $high
  }
  lassign [$used getOrigin] x y
  $unused setOrigin [expr {$x + [[$used getMaster] getWidth]}] $y
  utl::info FLW 602 "revision bit $bit: [$used getName] in use, [$unused getName] beside it"
}
