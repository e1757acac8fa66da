# After the clock tree

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(XFB_FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold against them, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the repair buffers
global_connect
