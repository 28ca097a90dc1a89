# repair buffers from placement join the supply nets
global_connect

# the revision field's pairs stay where legalization put them, side by side
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_regs.u_revision.*" [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
