# The spare cells of one cluster (specification, Spare cells and revision
# field), read by flow/spares.tcl and scripts/check_spares.tcl.
# kind, master, count in each cluster, tie net of its inputs (0 or 1; - for
# a cell with no input)
set spare_mix {
  {inv   INVx1_ASAP7_75t_L    2 0}
  {buf   BUFx2_ASAP7_75t_L    1 0}
  {nand2 NAND2x1_ASAP7_75t_L  2 0}
  {nor2  NOR2x1_ASAP7_75t_L   2 0}
  {xor2  XOR2x1_ASAP7_75t_L   1 0}
  {xnor2 XNOR2x1_ASAP7_75t_L  1 0}
  {dff   DFFHQNx1_ASAP7_75t_L 1 0}
  {aoi21 AOI21x1_ASAP7_75t_L  2 1}
  {oai21 OAI21x1_ASAP7_75t_L  2 1}
  {aoi22 AOI22x1_ASAP7_75t_L  1 1}
  {oai22 OAI22x1_ASAP7_75t_L  1 1}
  {tiehi TIEHIx1_ASAP7_75t_L  1 -}
}
# two tie-low cells a cluster hold the inputs low, tie0 and tie1, each under
# the fanout limit of 32 (17 and 20 inputs)
set spare_tie TIELOx1_ASAP7_75t_L
set spare_ties 2
