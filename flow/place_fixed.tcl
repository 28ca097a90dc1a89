# Before global placement: the slice registers at their planned sites, then
# the spare-cell clusters clear of the slice rows. Both are locked.
source $::env(FLOW_DIR)/slices.tcl
source $::env(FLOW_DIR)/spares.tcl
