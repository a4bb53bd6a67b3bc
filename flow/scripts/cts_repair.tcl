source [file join [file dirname [info script]] common.tcl]

# SKEW SCHEDULE
# The sinks that the schedule took off the clock net before the tree go on their taps now.
source [file join [file dirname [info script]] skew_schedule.tcl]
attach_scheduled_sinks

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean clock arrival at the registers, which the constraints can only
# measure once the tree stands. They are read again here, ahead of timing repair, and the clocks
# that create_clock made ideal again are propagated.
set ::clock_tree_built 1
read_sdc [required_setting FLOW_SDC]
if {[setting LAYOUT_SDC] ne ""} {
  read_sdc [setting LAYOUT_SDC]
}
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
