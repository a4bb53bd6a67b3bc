source [file join [file dirname [info script]] common.tcl]

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean clock arrival at the registers, which the constraints can only
# measure once the tree stands. They are read again here, ahead of timing repair, and the clocks
# that create_clock made ideal again are propagated.
set ::clock_tree_built 1
read_sdc [required_setting FLOW_SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup at the slow corner and hold at the fast one, with HOLD_SLACK_MARGIN in hand at FF.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]
clock_report cts
