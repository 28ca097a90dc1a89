# port budgets against the built tree
# The SDC is read again once the tree exists, so that at_mean_arrival gives
# each port delay its reference pin.
set ::clock_tree_built 1
read_sdc $::env(PSA_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
