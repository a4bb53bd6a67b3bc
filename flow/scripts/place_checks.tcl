source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set failures {}
set report_dir [required_setting REPORTS_DIR]

# CONSTRAINTS
# Exceptions on cells that the flow rebuilt are dropped with them, so the flow's constraints
# must still hold as many as were written after synthesis.
proc count_exceptions {file} {
  set handle [open $file]
  set count [regexp -all -line {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} [read $handle]]
  close $handle
  return $count
}
set flow_constraints [file join $report_dir place_constraints.sdc]
write_sdc -no_timestamp $flow_constraints
set synthesized [count_exceptions [file join [required_setting RESULTS_DIR] 1_synth.sdc]]
set placed [count_exceptions $flow_constraints]
if {$placed != $synthesized} {
  lappend failures "the placed design holds $placed timing exceptions, synthesis gave $synthesized"
}

# The constraints are read once more with the object queries watched, so that a pattern that
# matches nothing fails here instead of being dropped with a warning. They are read as sign-off
# reads them, with scan_en held: layout leaves it free for hold repair, and no mode times it.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::sdc_misses {}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query watched_$query
  proc $query args [format {
    set found [watched_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::sdc_misses "%1$s $args"
    }
    return $found
  } $query]
}
read_sdc [required_setting FLOW_SDC]
foreach query $queries {
  rename $query {}
  rename watched_$query $query
}
foreach miss $::sdc_misses {
  lappend failures "constraint matches nothing: $miss"
}

check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report_dir/place_check_setup.rpt
set findings [string trim [read [set handle [open $report_dir/place_check_setup.rpt]]]]
close $handle
if {$findings ne ""} {
  lappend failures "check_setup: [lindex [split $findings \n] 0] (see place_check_setup.rpt)"
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Cells that repair added since the grid was built are joined first.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $report_dir/place_check_placement.rpt} violations]} {
  lappend failures "check_placement: $violations"
} elseif {$violations ne "" && $violations != 0} {
  lappend failures "check_placement: $violations violations"
}

# SCAN
# Every scan flop has SI and SE joined, and no net drives more scan enables than a leaf of the
# scan_en tree may.
set enables_of {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend failures "scan flop [$inst getName] has $pin open"
      }
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL"} {
      dict incr enables_of [$enable getName]
    }
  }
}
dict for {net count} $enables_of {
  if {$count > [required_setting SCAN_EN_FANOUT]} {
    lappend failures "scan enable net $net drives $count scan flops"
  }
}

# TIMING
# Reported per clock for the run record; placement timing gates nothing.
estimate_parasitics -placement
set handle [open $report_dir/place_timing.rpt w]
puts $handle [format "%-12s %10s %10s %9s" clock wns_ps tns_ps failing]
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
  set worst ""
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set worst [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  set line [format "%-12s %10s %10.1f %9d" $clock $worst $total $failing]
  puts $handle $line
  puts "Placed timing: $line"
}
close $handle

# VERDICT
# A failed check keeps the placed design beside the results, for a look at what failed.
if {[llength $failures]} {
  foreach failure $failures {
    puts "Place check failed: $failure"
  }
  write_db [file join [required_setting RESULTS_DIR] 3_5_place_dp-failed.odb]
  error "[llength $failures] place checks failed"
}
puts "Place checks passed: constraints, macros, supplies, placement and scan pins"
