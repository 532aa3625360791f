# Timing repair on the built tree

# Port budgets count from the mean clock arrival at the registers, which only
# exists once the tree does, so the SDC is read again first.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
