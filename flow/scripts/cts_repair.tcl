source [file join [file dirname [info script]] common.tcl]

# SKEW SCHEDULE
# The sinks that the schedule took off the clock net before the tree go on their taps now.
source [file join [file dirname [info script]] skew_schedule.tcl]
attach_scheduled_sinks

# PARTITION CLOCK PINS
# The tree builder places a partition's clock pin by the clock tree path of the partition's view.
# Where that leaves the partition's registers ahead of the top's, each pin that PARTITION_CLOCK_DELAY
# names goes behind buffers of its own, listed from the tree to the pin.
set block [ord::get_db_block]
foreach entry [setting PARTITION_CLOCK_DELAY] {
  lassign $entry pattern cells
  foreach pin [get_pins $pattern] {
    set name [string map {/ _ . _} [get_full_name $pin]]_delay
    set load $pin
    foreach cell [lreverse $cells] {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name $name -net_name $name]
      set input [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
      set load $input
    }
    puts "Partition clock pin [get_full_name $pin] behind [llength $cells] buffers"
  }
}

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

# INPUT BUFFERS
# Sign-off wants a buffer between each signal input and the logic. Timing repair removes buffers
# where that gains slack, and in run r45 it took out the one at the partition's tx_pre_valid. The
# buffers that the inputs meet now are kept from here on; an input that meets other cells is listed.
# Output buffers stay free, since the drive that the top sees at a partition output comes from their
# sizing (with them kept as placed, four partition scan outputs broke the top's slew limit in r45).
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    } else {
      puts "Input [$bterm getName] meets [$inst getName] ([[$inst getMaster] getName]) with no buffer"
    }
  }
}
puts "Input buffers kept from timing repair: $kept"

# CONSTANT NETS
# Case analysis gives a port held constant, and every net behind it, no transition, so repair
# leaves their drivers as they are, while sign-off judges their slew. Slew and load are repaired
# with the case analysis lifted, and it is set again for timing repair.
foreach pair [setting REPAIR_CONSTANT_PORTS] {
  lassign [split $pair :] port value
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design_helper
foreach pair [setting REPAIR_CONSTANT_PORTS] {
  lassign [split $pair :] port value
  set_case_analysis $value [get_ports $port]
}
estimate_parasitics -placement

# REPAIR
# Setup at the slow corner and hold at the fast one, with HOLD_SLACK_MARGIN in hand at FF.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]
clock_report cts
