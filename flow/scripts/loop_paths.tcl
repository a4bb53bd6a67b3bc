source [file join [file dirname [info script]] common.tcl]

# SETTINGS
set root [file normalize [file join [file dirname [info script]] .. ..]]
set design [required_setting DESIGN_NAME]
set corner [required_setting CORNER]
set out [required_setting LOOP_OUT]
file mkdir $out
switch -- $corner {
  WC {
    set delay max
    set check setup
  }
  BC {
    set delay min
    set check hold
  }
  default {
    error "CORNER is $corner, not WC or BC"
  }
}
set csv_file [file join $out loop_paths_$corner.csv]
file delete $csv_file

# DESIGN
# One corner a session, on the routed netlist and its SPEF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results [required_setting RESULTS_DIR]
read_verilog [file join $results 6_final.v]
link_design $design
read_spef [file join $results 6_final.spef]

# The level configs free scan_en for layout. Unset here, the constraints hold it at 0 as in
# functional sign-off.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc [file join $root constraints ${design}_func.sdc]
set_propagated_clock [all_clocks]

# The functional data pins of a cell. Scan inputs are left out, since in functional mode the
# stitched chain from one state bit to the next is no loop of the design.
proc data_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
    if {[get_name $pin] in {SI SE}} continue
    lappend pins $pin
  }
  return $pins
}

# LOOP REGISTERS
# A group is one register of the RTL with every bit of it (name, name[bit] or name[word][bit]),
# each with the cell suffix that synthesis adds.
set registers [all_registers -cells]
proc group_cells {group registers} {
  set pattern [string map [list @ [string map {. \\.} $group]] {^@(\\?\[[0-9]+\\?\])*\$}]
  set cells {}
  foreach cell $registers {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

# Clock network delay at launch and at capture, as the path report gives them.
proc clock_delays {path_end delay} {
  with_output_to_variable text {
    report_checks -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
      -path_delay $delay -digits 1
  }
  set delays {}
  set pessimism 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      lappend delays $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set pessimism $value
    }
  }
  if {[llength $delays] != 2} {
    error "path report of [get_full_name [get_property $path_end endpoint]] gives [llength $delays] clock network delays, not 2"
  }
  return [list {*}$delays $pessimism]
}

set groups [setting LOOP_REGISTERS]
set handle [open $csv_file w]
puts $handle "group,corner,check,bits,startpoint,endpoint,slack_ps,launch_clock_ps,capture_clock_ps,pessimism_ps"
set report_file [file join $out loop_paths_$corner.rpt]
set report [open $report_file w]
foreach group $groups {
  set cells [group_cells $group $registers]
  if {![llength $cells]} {
    error "no register of $design is named $group"
  }
  set ends [find_timing_paths -from $cells -to [concat {*}[lmap cell $cells {data_pins $cell}]] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $handle [format "%s,%s,%s,%d,none,none,,,," $group $corner $check [llength $cells]]
    continue
  }
  set worst [lindex $ends 0]
  lassign [clock_delays $worst $delay] launch capture pessimism
  puts $handle [format "%s,%s,%s,%d,%s,%s,%.1f,%s,%s,%s" $group $corner $check [llength $cells] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [get_property $worst slack] $launch $capture $pessimism]
  puts $report "\n# [string toupper $group]"
  close $report
  report_checks -from [get_property $worst startpoint] -to [get_property $worst endpoint] -path_delay $delay \
    -format full_clock_expanded -digits 1 >> $report_file
  set report [open $report_file a]
}
close $handle
close $report

# OFFSET CANDIDATES
# The startpoints of the setup paths under LOOP_CANDIDATE_SLACK that are no loop register, each
# with the worst setup slack into its own data pins. An early clock of d ps gives d to the paths
# it launches and takes d from the paths it captures, so the register gains up to half the
# difference, within the 120 ps that bounds a scheduled offset. Sinks that the skew schedule
# already lists are marked.
if {$check eq "setup"} {
  set loop_cells {}
  foreach group $groups {
    foreach cell [group_cells $group $registers] {
      dict set loop_cells [get_full_name $cell] 1
    }
  }
  set scheduled {}
  set schedule [setting LOOP_SKEW_TABLE]
  if {$schedule ne ""} {
    set handle [open $schedule]
    foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
      lassign [split $line ,] level sink
      if {$level eq $design} {
        dict set scheduled $sink 1
      }
    }
    close $handle
  }

  # A partition in the top is timed by its views and takes no offset as a whole.
  set partition_master [setting PARTITION_MASTER mms_port]
  set seen {}
  set candidates {}
  set limit [setting LOOP_CANDIDATE_SLACK 100]
  foreach end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 10000 -endpoint_path_count 1 \
      -sort_by_slack] {
    set start [get_property $end startpoint]
    if {[string first / [get_full_name $start]] < 0} continue
    set cell [get_cells -of_objects $start]
    set name [get_full_name $cell]
    if {[dict exists $seen $name] || [dict exists $loop_cells $name]} continue
    if {[get_property $cell ref_name] eq $partition_master} continue
    dict set seen $name 1
    set out_slack [get_property $end slack]
    set pins [data_pins $cell]
    set in_ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set self_ends [find_timing_paths -from $cell -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set in_slack [expr {[llength $in_ends] ? [get_property [lindex $in_ends 0] slack] : "INF"}]
    set self_slack [expr {[llength $self_ends] ? [format %.1f [get_property [lindex $self_ends 0] slack]] : "none"}]
    set gain [expr {$in_slack eq "INF" ? 120.0 : min(120.0, ($in_slack - $out_slack) / 2.0)}]
    lappend candidates [list $name [get_name [get_property $end endpoint_clock]] $out_slack $in_slack $self_slack \
      $gain [dict exists $scheduled $name]]
  }
  set handle [open [file join $out offset_candidates.csv] w]
  puts $handle "register,clock,launch_slack_ps,capture_slack_ps,loop_slack_ps,gain_ps,scheduled"
  foreach entry [lsort -real -decreasing -index 5 $candidates] {
    lassign $entry name clock out_slack in_slack self_slack gain listed
    puts $handle [format "%s,%s,%.1f,%s,%s,%.1f,%s" $name $clock $out_slack \
      [expr {$in_slack eq "INF" ? "none" : [format %.1f $in_slack]}] $self_slack $gain [expr {$listed ? "yes" : "no"}]]
  }
  close $handle
}
# An early clock takes as much from the hold slack of the paths that the register launches, so
# the FF session adds their worst hold slack to the candidates of the SS session.
set candidates_file [file join $out offset_candidates.csv]
if {$check eq "hold" && [file exists $candidates_file]} {
  set handle [open $candidates_file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set header [lindex $lines 0]
  if {[lindex [split $header ,] end] ne "launch_hold_slack_ps"} {
    set rows [list $header,launch_hold_slack_ps]
    foreach line [lrange $lines 1 end] {
      set cell [get_cells [lindex [split $line ,] 0]]
      set ends [find_timing_paths -from $cell -path_delay min -group_path_count 1 -endpoint_path_count 1]
      lappend rows [format "%s,%s" $line [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]]
    }
    set handle [open $candidates_file w]
    puts $handle [join $rows \n]
    close $handle
  }
}

puts "Loop paths of $design at $corner: $csv_file"
