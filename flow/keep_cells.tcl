# Cells that no stage may remove, size or buffer, set dont_touch before the
# floorplan's dead-logic removal and tie fanout repair: the revision field's
# tie pairs (psa_revision), of which one cell in each pair drives nothing.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[string match "u_regs.u_revision.*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 16} {
  utl::error FLW 940 "revision field: $kept tie cells found, 16 expected"
}
utl::info FLW 941 "revision field: $kept tie cells kept"
