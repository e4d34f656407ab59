# PORT BUDGETS AFTER THE TREE
# The SDC is read again now that the tree exists, so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(LTI_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
