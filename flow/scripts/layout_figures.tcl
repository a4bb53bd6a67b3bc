source [file join [file dirname [info script]] common.tcl]

# INPUTS
# Only the slow corner is read: CORNERS must be empty so that the platform's LIB_FILES of CORNER
# are taken, as for the partition views.
if {[setting CORNERS] ne ""} {
  error "CORNERS is [setting CORNERS]; the figures are measured at one corner, so run with CORNERS= CORNER=WC"
}
if {[required_setting CORNER] ne "WC"} {
  error "CORNER is [setting CORNER]; the figures are measured at the slow corner (WC)"
}
set results [required_setting RESULTS_DIR]
set layout [setting FIGURES_LAYOUT [file join $results 6_final.odb]]
set parasitics [setting FIGURES_SPEF [file join $results 6_final.spef]]
set figures_file [setting FIGURES_FILE [file join [required_setting REPORTS_DIR] layout_figures.txt]]
set timed [expr {[setting FIGURES_TIMING 1] != 0}]

# Old figures are removed first, so that a run that stops half way leaves no file to be judged.
file delete -force $figures_file
set figures {}
proc figure {key value} {
  if {[dict exists $::figures $key]} {
    error "figure $key is measured twice"
  }
  dict set ::figures $key $value
}

# LAYOUT
if {$timed} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
if {[string match *.def $layout]} {
  read_lef [required_setting TECH_LEF]
  read_lef [required_setting SC_LEF]
  foreach lef [setting ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set level [$block getName]
figure level $level
figure layout [file normalize $layout]

# CELLS
# Fill and decap are known by their LEF class as well as by name. Taps count in the utilization
# only; macros count in neither figure.
proc fill_cell {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [matches_any [$master getName] {FILLER* DECAP*}]}]
}

proc tap_cell {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP" || [matches_any [$master getName] [list [setting TAP_CELL_NAME TAPCELL*] TAPCELL*]]}]
}

set placed_area 0.0
set macro_area 0.0
set cells 0
set cell_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + [to_um $width] * [to_um $height]}]
    }
    continue
  }
  if {[fill_cell $master]} {
    continue
  }
  set area [cell_area_um2 $inst]
  set placed_area [expr {$placed_area + $area}]
  if {[tap_cell $master]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[matches_any [$inst getName] [setting HOLD_BUFFER_NAMES hold*]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  error "$layout holds no standard cells"
}

# UTILIZATION
# Standard cells and taps over the core area. At the top the macros' footprints are taken out
# of the core area first.
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]] - $macro_area}]
figure utilization_pct [format %.2f [expr {100.0 * $placed_area / $core_area}]]
figure utilization.cell_area_um2 [format %.1f $placed_area]
figure utilization.core_area_um2 [format %.1f $core_area]

# CELL SHARES
figure cells $cells
figure cell_area_um2 [format %.1f $cell_area]
figure slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
figure slvt.cells $slvt
figure hold_buffer_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
figure hold_buffer.cells $hold_buffers
figure hold_buffer.area_um2 [format %.1f $hold_area]

# CHANNELS
# A gap is measured between facing edges: two boxes that overlap along the edge, with no other
# macro in the strip between them.
set partitions {}
set srams {}
set macros {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  lappend macros $inst
  if {[string match u_port* [$inst getName]]} {
    lappend partitions $inst
  } elseif {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}

proc strip_clear {x0 y0 x1 y1 ends} {
  foreach inst $::macros {
    if {$inst in $ends} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 0
    }
  }
  return 1
}

set gaps {}
foreach first $partitions {
  set a [$first getBBox]
  foreach second $partitions {
    set b [$second getBBox]
    if {[$a xMax] <= [$b xMin]} {
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      if {$y0 < $y1 && [strip_clear [$a xMax] $y0 [$b xMin] $y1 [list $first $second]]} {
        lappend gaps [list [$first getName] [$second getName] [to_um [expr {[$b xMin] - [$a xMax]}]]]
      }
    }
    if {[$a yMax] <= [$b yMin]} {
      set x0 [expr {max([$a xMin], [$b xMin])}]
      set x1 [expr {min([$a xMax], [$b xMax])}]
      if {$x0 < $x1 && [strip_clear $x0 [$a yMax] $x1 [$b yMin] [list $first $second]]} {
        lappend gaps [list [$first getName] [$second getName] [to_um [expr {[$b yMin] - [$a yMax]}]]]
      }
    }
  }
}

# Only the first row of SRAMs over a partition faces its channel: the lowest one, and every other
# whose south edge lies below the middle of that one. A smaller SRAM standing at the top of the
# band (the descriptor store) faces the band's cells, not the channel.
foreach partition $partitions {
  set a [$partition getBBox]
  set above {}
  foreach sram $srams {
    set b [$sram getBBox]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    if {[$a yMax] <= [$b yMin] && $x0 < $x1 && [strip_clear $x0 [$a yMax] $x1 [$b yMin] [list $partition $sram]]} {
      lappend above [list $sram [$b yMin] [expr {([$b yMin] + [$b yMax]) / 2.0}]]
    }
  }
  if {![llength $above]} {
    continue
  }
  set lowest [lindex [lsort -integer -index 1 $above] 0]
  foreach entry $above {
    lassign $entry sram bottom
    if {$bottom < [lindex $lowest 2]} {
      lappend gaps [list [$partition getName] [$sram getName] [to_um [expr {$bottom - [$a yMax]}]]]
    }
  }
}

if {[llength $partitions]} {
  if {![llength $gaps]} {
    error "[llength $partitions] partitions, but no facing edges were found"
  }
  set widest 0.0
  foreach gap $gaps {
    lassign $gap from to width
    figure channel:$from:$to [format %.3f $width]
    puts [format "Channel %s to %s: %.3f um" $from $to $width]
    set widest [expr {max($widest, $width)}]
  }
  figure channels [llength $gaps]
  figure channel_max_um [format %.3f $widest]
}

# TIMING
# Slow corner, extracted wires, propagated clocks. The constraints set the derates, and their
# port budgets count from the built tree.
if {$timed} {
  figure parasitics [file normalize $parasitics]
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc [required_setting SDC_FILE]
  set_propagated_clock [all_clocks]
}

# SCHEDULED SINKS
# Sinks that the schedule table gives an intentional offset, keyed by pin and clock.
set scheduled {}
if {$timed} {
  source [file join [file dirname [info script]] skew_schedule.tcl]
  foreach row [skew_schedule_rows] {
    dict set scheduled [dict get $row sink]/[dict get $row pin] [dict get $row clock] [dict get $row offset]
  }
}

# CLOCK ARRIVALS
# Arrival of the register's own clock edge, early and late, less the time of that edge. Clock
# gates are cells of the tree, and partitions are timed flat elsewhere, so neither is a sink
# here. SRAM clock pins are sinks. The registers of a clock include those of the clocks generated
# from it (cfg_clk under core_clk), which the clock itself never reaches: they are counted in the
# generated clock's domain only.
source [file join [file dirname [info script]] clock_arrivals.tcl]

if {$timed} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set clock_object [get_clocks $clock]
    if {[$clock_object is_virtual]} {
      continue
    }
    set arrivals {}
    foreach {edge_option edge} {-rise_clock ^ -fall_clock v} {
      foreach pin [all_registers $edge_option $clock_object -edge_triggered -clock_pins] {
        if {![clock_sink $pin]} {
          continue
        }
        set arrival [edge_arrivals $pin $clock $edge]
        if {[llength $arrival]} {
          lappend arrivals [list [get_full_name $pin] $edge {*}$arrival [clock_gate_of $pin]]
        }
      }
    }
    if {![llength $arrivals]} {
      continue
    }

    # A generated clock has its edges only once timing has been updated, so they are read here.
    set waveform [lmap time [$clock_object waveform] {sta::time_sta_ui $time}]
    if {[llength $waveform] != 2} {
      error "clock $clock has no rise and fall edge ($waveform)"
    }
    set sinks {}
    foreach arrival $arrivals {
      lassign $arrival name edge early late gate
      set time [lindex $waveform [expr {$edge eq "v"}]]
      lappend sinks [list $name [expr {$early - $time}] [expr {$late - $time}] $gate]
    }

    # Scheduled sinks count in the insertion but not in the skew.
    set balanced {}
    set offsets {}
    foreach sink $sinks {
      set name [lindex $sink 0]
      if {[dict exists $scheduled $name $clock]} {
        lappend offsets $sink [dict get $scheduled $name $clock]
        dict unset scheduled $name $clock
      } else {
        lappend balanced $sink
      }
    }
    if {![llength $balanced]} {
      error "every sink of $clock is scheduled, which leaves no skew to measure"
    }
    set earliest [lindex [lsort -real -index 1 $balanced] 0]
    set latest [lindex [lsort -real -index 2 $balanced] end]
    set latest_early [lindex [lsort -real -index 2 $balanced] 0]
    set inserted [lindex [lsort -real -index 2 $sinks] end]
    figure clock.$clock.sinks [llength $balanced]
    figure clock.$clock.scheduled [expr {[llength $sinks] - [llength $balanced]}]
    figure clock.$clock.skew_ps [format %.1f [expr {[lindex $latest 2] - [lindex $earliest 1]}]]
    figure clock.$clock.late_spread_ps [format %.1f [expr {[lindex $latest 2] - [lindex $latest_early 2]}]]
    figure clock.$clock.insertion_ps [format %.1f [lindex $inserted 2]]
    figure clock.$clock.insertion_pin [lindex $inserted 0]
    figure clock.$clock.earliest_ps [format %.1f [lindex $earliest 1]]
    figure clock.$clock.earliest_pin [lindex $earliest 0]
    figure clock.$clock.latest_ps [format %.1f [lindex $latest 2]]
    figure clock.$clock.latest_pin [lindex $latest 0]
    foreach {sink offset} $offsets {
      lassign $sink name early late
      figure scheduled:$clock:$name:early_ps [format %.1f $early]
      figure scheduled:$clock:$name:late_ps [format %.1f $late]
      figure scheduled:$clock:$name:offset_ps $offset
    }
    puts [format "Clock %s: %d sinks, %d scheduled, skew %.1f ps, insertion %.1f ps" $clock \
      [llength $balanced] [expr {[llength $sinks] - [llength $balanced]}] \
      [expr {[lindex $latest 2] - [lindex $earliest 1]}] [lindex $inserted 2]]

    # Gated branches against the free registers of the domain: the earliest early arrival behind
    # any gate less that of the free registers, and the latest late arrival likewise.
    set free {}
    set gated {}
    set gates {}
    foreach sink $balanced {
      set gate [lindex $sink 3]
      if {$gate eq ""} {
        lappend free $sink
      } else {
        lappend gated $sink
        dict incr gates $gate
      }
    }
    figure clock.$clock.gates [dict size $gates]
    figure clock.$clock.gated_sinks [llength $gated]
    if {[llength $gated] && [llength $free]} {
      set early_offset [expr {[lindex [lsort -real -index 1 $gated] 0 1] - [lindex [lsort -real -index 1 $free] 0 1]}]
      set late_offset [expr {[lindex [lsort -real -index 2 $gated] end 2] - [lindex [lsort -real -index 2 $free] end 2]}]
      figure clock.$clock.gated_early_ps [format %.1f $early_offset]
      figure clock.$clock.gated_late_ps [format %.1f $late_offset]
      puts [format "Clock %s: %d gated branches with %d sinks, earliest %+.1f ps and latest %+.1f ps against %d free sinks" \
        $clock [dict size $gates] [llength $gated] $early_offset $late_offset [llength $free]]
    }
  }

  # Rows that name a point inside the tree, such as a clock select input, are no register sinks.
  # Their arrival is reported beside the others.
  dict for {name clocks} $scheduled {
    dict for {clock offset} $clocks {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        error "scheduled sink $name is not in $level"
      }
      set arrival [edge_arrivals $pin $clock ^]
      if {![llength $arrival]} {
        error "$clock does not reach the scheduled sink $name"
      }
      lassign $arrival early late
      set time [lindex [lmap time [[get_clocks $clock] waveform] {sta::time_sta_ui $time}] 0]
      figure scheduled:$clock:$name:early_ps [format %.1f [expr {$early - $time}]]
      figure scheduled:$clock:$name:late_ps [format %.1f [expr {$late - $time}]]
      figure scheduled:$clock:$name:offset_ps $offset
    }
  }
}

# FIGURES
set handle [open $figures_file.part w]
dict for {key value} $figures {
  puts $handle "$key $value"
}
close $handle
file rename -force $figures_file.part $figures_file
puts "Layout figures of $level: [dict size $figures] written to $figures_file"
