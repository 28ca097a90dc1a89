source $::env(FLOW_DIR)/clock_gates.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/revision_pairs.tcl
