# revision field pairs side by side
# The open cell of each pair has no net to pull it, and global placement
# leaves it far from its partner. It is put on its partner before
# legalization, so that a change in metal joins the two over a short wire,
# and both are locked after it (place_connect.tcl).
set block [ord::get_db_block]
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst "u_regs.u_revision.g_bit\\\[$bit\\\].u_high"]
  set low [$block findInst "u_regs.u_revision.g_bit\\\[$bit\\\].u_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 942 "revision field: bit $bit has no tie pair"
  }
  set high_net [[$high findITerm H] getNet]
  set used [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1 ? $high : $low}]
  set open [expr {$used eq $high ? $low : $high}]
  lassign [$used getLocation] x y
  $open setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
}
utl::info FLW 943 "revision field: 8 open tie cells put beside their partners"
