source [file join [file dirname [info script]] common.tcl]

# Worst slack and the sum of negative slacks of one clock's endpoints, setup (max) or hold (min).
proc clock_slack {clock delay} {
  set worst ""
  set total 0.0
  foreach end [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    return [list - 0.0]
  }
  return [list [format %.1f $worst] [format %.1f $total]]
}

# Slack per clock, the tree's latency and skew at both corners, and the shares of hold buffers and
# SLVT cells, written to clock_STAGE.rpt for the run records.
proc clock_report {stage} {
  set file [file join [required_setting REPORTS_DIR] clock_$stage.rpt]
  set handle [open $file w]

  # SLACK
  puts $handle [format "%-10s %12s %12s %12s" clock setup_wns setup_tns hold_wns]
  foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
    lassign [clock_slack $clock max] setup_worst setup_total
    lassign [clock_slack $clock min] hold_worst
    set line [format "%-10s %12s %12s %12s" $clock $setup_worst $setup_total $hold_worst]
    puts $handle $line
    puts "Clock report $stage: $line"
  }
  close $handle

  # TREE
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $file
    report_clock_skew -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
  }

  # CELL SHARES
  # Taps, fill, decap and macros count in neither share. Hold buffers are known by the names that repair
  # gives them.
  set cells 0
  set area 0.0
  set slvt 0
  set hold_count 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_macro $inst] || [matches_any $master {TAPCELL* FILLER* DECAP*}]} {
      continue
    }
    set cell_area [cell_area_um2 $inst]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $master]} {
      incr slvt
    }
    if {[matches_any [$inst getName] [setting HOLD_BUFFER_NAMES hold*]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set handle [open $file a]
  set line [format "cells %d, area %.1f um2, SLVT %d (%.1f%%), hold buffers %d, %.1f um2 (%.1f%% of the area)" \
    $cells $area $slvt [expr {100.0 * $slvt / $cells}] $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]
  puts $handle $line
  close $handle
  puts "Clock report $stage: $line"
}
