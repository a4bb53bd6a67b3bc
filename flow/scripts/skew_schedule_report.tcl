source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] skew_schedule.tcl]

# LIBRARIES AND LAYOUT
# One corner a session: CORNER picks the platform's libraries and the partition's view for it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join [required_setting RESULTS_DIR] 6_final.odb]
set ::clock_tree_built 1
read_sdc [required_setting FLOW_SDC]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file join [required_setting RESULTS_DIR] 6_final.spef]

set corner [required_setting CORNER]
set delay [expr {$corner eq "BC" ? "min" : "max"}]
set output [required_setting SCHEDULE_REPORT]
set handle [open $output w]
puts $handle "sink,pin,corner,sink_arrival_ps,reference_arrival_ps,reference_registers,offset_ps,slack_ps,hold_buffers"

# The register clock pins of one clock, other than scheduled sinks and macros.
proc domain_clock_pins {clock} {
  set scheduled [lmap row [skew_schedule_rows] {dict get $row sink}]
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst_name [get_full_name [get_property $pin instance]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {[is_macro $inst] || [lsearch -exact $scheduled $inst_name] >= 0} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# SINKS
foreach row [skew_schedule_rows] {
  set sink [dict get $row sink]
  set pin_name [dict get $row pin]
  set clock_pin [get_pins $sink/$pin_name]
  set arrival [expr {[get_property $clock_pin arrival_$delay] * 1.0}]

  # An SRAM is measured against the registers around it, a cell of the clock path against the
  # domain's registers as a whole.
  if {[is_macro [[ord::get_db_block] findInst $sink]]} {
    set reference_pins [neighbour_clock_pins $sink $pin_name]
  } else {
    set reference_pins [domain_clock_pins [dict get $row clock]]
  }
  set total 0.0
  set count 0
  foreach pin $reference_pins {
    set total [expr {$total + [get_property $pin arrival_$delay]}]
    incr count
  }
  if {$count == 0} {
    error "skew schedule report: no reference register for $sink"
  }
  set reference [expr {$total / $count}]

  set slack ""
  foreach pin [get_pins -of_objects [get_cells $sink]] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      continue
    }
    set pin_slack [get_property $pin slack_$delay]
    if {$pin_slack eq "" || $pin_slack eq "INF"} {
      continue
    }
    if {$slack eq "" || $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack eq ""} {
    error "skew schedule report: no timed data pin on $sink"
  }
  # Hold buffers in the cones that end at the sink's inputs
  set data_in [get_pins -of_objects [get_cells $sink] -filter "direction == input"]
  set hold_buffers 0
  foreach cell [get_fanin -to $data_in -only_cells -flat] {
    if {[matches_any [get_full_name $cell] [setting HOLD_BUFFER_NAMES hold*]]} {
      incr hold_buffers
    }
  }

  puts $handle [format "%s,%s,%s,%.1f,%.1f,%d,%.1f,%.1f,%d" $sink $pin_name $corner $arrival $reference $count \
    [expr {$reference - $arrival}] $slack $hold_buffers]
}

# HOLD BUFFERS
# Taps, fill and decap count in neither total.
set area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_macro $inst] || [matches_any [[$inst getMaster] getName] {TAPCELL* FILLER* DECAP*}]} {
    continue
  }
  set cell_area [cell_area_um2 $inst]
  set area [expr {$area + $cell_area}]
  if {[matches_any [$inst getName] [setting HOLD_BUFFER_NAMES hold*]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts $handle [format "# hold buffers %d, %.1f um2 of %.1f um2 cell area (%.2f%%)" $hold_count $hold_area $area \
  [expr {100.0 * $hold_area / $area}]]
close $handle
puts "Skew schedule report written to $output"
