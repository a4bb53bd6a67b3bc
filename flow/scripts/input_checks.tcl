source [file join [file dirname [info script]] partition_views.tcl]

# CHECK TABLES OF THE DATA INPUTS
# The written model errs twice at a data input with a long wire behind the pin. Its setup tables
# take less delay along that wire than this session does, more so as the data slew grows. And the
# top sees the wire as a lump at the pin, which its driver charges in full, where in flat timing
# the wire's resistance hides part of it and adds a delay of its own, so hold reads optimistic.

# LIBERTY TABLES
# The tables of every input pin that has setup or hold checks, with the lines that hold their values.
proc read_input_checks {lines} {
  set templates {}
  set pins {}
  set pin ""
  set template ""
  for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      dict set templates $template {}
      continue
    }
    if {$template ne "" && [regexp {^\s*(variable_\d|index_\d)\s*[:(]\s*"?([^";)]*)"?} $line -> key value]} {
      dict set templates $template $key [string trim $value]
      continue
    }
    if {[regexp {^\s*\}\s*$} $line]} {
      set template ""
    }
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
      set direction ""
      continue
    }
    if {$pin eq ""} continue
    regexp {^\s*direction : (\w+);} $line -> direction
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {![regexp {^\s*(rise|fall)_constraint\((\w+)\) \{$} $line -> edge table_template]} continue
    if {$direction ne "input" || $type ni {setup_rising hold_rising}} continue
    set first [expr {$number + 1}]
    set last $first
    while {![string match {*);} [string trim [lindex $lines $last]]]} {
      incr last
    }
    set text [join [lrange $lines $first $last] " "]
    regexp {values\((.*)\);} $text -> body
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $body] {
      lappend rows [split [string trim $row {"}] ,]
    }
    dict set pins $pin arcs [list $related $type $edge] [dict create template $table_template first $first last $last rows $rows]
  }

  # Every table is indexed by the clock slew first and the data slew second.
  dict for {pin entry} $pins {
    dict for {arc table} [dict get $entry arcs] {
      set template [dict get $templates [dict get $table template]]
      if {[dict get $template variable_1] ne "related_pin_transition"
          || [dict get $template variable_2] ne "constrained_pin_transition"} {
        error "input checks: the $arc table of $pin is not indexed by related and constrained pin transition"
      }
      dict set pins $pin arcs $arc index1 [split [dict get $template index_1] ,]
      dict set pins $pin arcs $arc index2 [split [dict get $template index_2] ,]
    }
  }
  return $pins
}

proc liberty_number {value} {
  set text [format %.2f $value]
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  if {$text eq "-0"} {
    set text 0
  }
  return $text
}

# The values lines of one table, laid out as the model writer lays them.
proc table_lines {rows} {
  set lines {}
  set count [llength $rows]
  for {set row 0} {$row < $count} {incr row} {
    set text "\"[join [lmap value [lindex $rows $row] {liberty_number $value}] ,]\""
    if {$row == 0} {
      set text " values($text"
    } else {
      set text " $text"
    }
    append text [expr {$row == $count - 1 ? ");" : ",\\"}]
    lappend lines $text
  }
  return $lines
}

# SESSION TIMING
# Arrival at a pin or port for one side and edge, as the session has it.
proc arrival_at {object side edge} {
  return [get_property $object arrival_${side}_$edge]
}

proc interpolate {xs ys x} {
  set count [llength $xs]
  for {set i 1} {$i < $count - 1} {incr i} {
    if {$x <= [lindex $xs $i]} break
  }
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Where the delay of each data input is read: behind the first cell when that cell has a single
# input, so that its delay under the slew of the wire counts, else at the cell's input.
proc measure_points {port} {
  set points {}
  foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      set inverting [get_property [get_lib_cells -of_objects $cell] is_inverter]
      lappend points [list $load [lindex $outputs 0] $inverting]
    } else {
      lappend points [list $load $load 0]
    }
  }
  return $points
}

proc point_edge {edge inverting} {
  if {!$inverting} {
    return $edge
  }
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

# BOUNDARY WIRES AS A LUMP
# A parasitics file in which each named input's net is its wire capacitance at the pin. Read over
# the full file, it gives the driver the load that the top will give it. Each load hangs on the pin
# through 1 mOhm, so that the net stays one network with no delay of its own.
proc write_lumped_parasitics {file ports} {
  set handle [open $file w]
  puts $handle "*SPEF \"ieee 1481-1999\""
  puts $handle "*DESIGN \"[required_setting DESIGN_NAME]\""
  foreach line {{*DATE ""} {*VENDOR ""} {*PROGRAM ""} {*VERSION ""}
      {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []}
      {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY}} {
    puts $handle $line
  }
  puts $handle ""
  foreach port $ports {
    set net [get_nets -of_objects $port]
    set capacitance [expr {[get_property $net wire_capacitance] / 1000.0}]
    puts $handle "*D_NET [get_full_name $net] $capacitance"
    puts $handle "*CONN"
    puts $handle "*P [get_name $port] I"
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set instance [regsub -all {([^A-Za-z0-9_])} [get_full_name [get_cells -of_objects $load]] {\\\1}]
      lappend loads $instance:[get_property $load lib_pin_name]
    }
    foreach load $loads {
      puts $handle "*I $load I"
    }
    puts $handle "*CAP"
    puts $handle "1 [get_name $port] $capacitance"
    puts $handle "*RES"
    set number 0
    foreach load $loads {
      puts $handle "[incr number] [get_name $port] $load 0.001"
    }
    puts $handle "*END\n"
  }
  close $handle
}

# CORRECTION
# Rewrites the setup and hold tables of the data inputs in the Liberty file. drivers lists the cells
# that drive the partition's inputs at the top. Returns the rows of the report.
proc correct_input_checks {library_file drivers spef lumped_file {test 0}} {
  set handle [open $library_file]
  set lines [split [read $handle] \n]
  close $handle
  set checks [read_input_checks $lines]
  if {![dict size $checks]} {
    error "input checks: $library_file has no input with setup or hold tables"
  }

  # The test raises one written hold value by 1 ps, which the comparison below must catch.
  if {$test} {
    set pin [lindex [dict keys $checks] 0]
    foreach arc [dict keys [dict get $checks $pin arcs]] {
      if {[lindex $arc 1] eq "hold_rising"} {
        set rows [dict get $checks $pin arcs $arc rows]
        lset rows 0 0 [expr {[lindex $rows 0 0] + 1.0}]
        dict set checks $pin arcs $arc rows $rows
        break
      }
    }
  }

  # Inputs with one related clock take session tables. An input that several clocks capture keeps
  # the written ones, since the slack at the port mixes the clocks.
  set single {}
  set clocks {}
  set points {}
  set index1 {}
  set index2 {}
  dict for {pin entry} $checks {
    set related [lsort -unique [lmap arc [dict keys [dict get $entry arcs]] {lindex $arc 0}]]
    if {[llength $related] == 1} {
      dict set single $pin $related
    }
    set clocks [lsort -unique [concat $clocks $related]]
    set table [lindex [dict values [dict get $entry arcs]] 0]
    set index1 [dict get $table index1]
    dict set index2 $pin [dict get $table index2]
    dict set points $pin [measure_points [get_ports $pin]]
  }
  set columns [llength [lindex [dict values $index2] 0]]
  dict for {pin slews} $index2 {
    if {[llength $slews] != $columns} {
      error "input checks: $pin has [llength $slews] data slews, the first input $columns"
    }
  }

  # The model carries no uncertainty, so none may stand in the slack read below.
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # COLUMNS
  # Each data slew of an input's own table in turn, at two clock slews that every template shares:
  # the first point, where the delay behind the pin is also read, and the fifth.
  set delays {}
  set session {}
  foreach row {0 4} {
    set_input_transition [lindex $index1 $row] [get_ports $clocks]
    for {set column 0} {$column < $columns} {incr column} {
      dict for {pin slews} $index2 {
        set_input_transition [lindex $slews $column] [get_ports $pin]
      }
      dict for {pin slews} $index2 {
        set port [get_ports $pin]
        foreach edge {rise fall} {
          if {[dict exists $single $pin]} {
            set period [get_property [get_clocks [dict get $single $pin]] period]
            set hold [expr {[arrival_at $port min $edge] - [get_property $port slack_min_$edge]}]
            set setup [expr {$period - [arrival_at $port max $edge] - [get_property $port slack_max_$edge]}]
            dict set session $pin $row $column $edge [list $hold $setup]
          }
          if {$row != 0} continue
          foreach point [dict get $points $pin] {
            lassign $point load measured inverting
            foreach side {min max} {
              set delay [expr {[arrival_at $measured $side [point_edge $edge $inverting]] - [arrival_at $port $side $edge]}]
              dict lappend delays [list $pin [get_full_name $measured] $side $edge] $delay
            }
          }
        }
      }
    }
  }
  set_input_transition [lindex $index1 0] [get_ports $clocks]

  # The early tables must come out as written, or the session is not the timing of the model.
  set column_offsets {}
  dict for {pin clock} $single {
    dict for {arc table} [dict get $checks $pin arcs] {
      lassign $arc related type edge
      foreach row {0 4} {
        for {set column 0} {$column < $columns} {incr column} {
          lassign [dict get $session $pin $row $column $edge] hold setup
          set written [lindex [dict get $table rows] $row $column]
          if {$type eq "hold_rising" && abs($hold - $written) > 0.05} {
            error "input checks: hold of $pin $edge at point $row,$column is $written in the model,\
              [format %.2f $hold] in the session"
          }
          if {$type eq "setup_rising"} {
            dict set column_offsets $pin $edge $row $column [expr {$setup - $written}]
          }
        }
      }
    }
  }

  # The setup error lies on the data side alone, so it must be the same at both clock slews.
  dict for {pin edges} $column_offsets {
    dict for {edge offsets} $edges {
      for {set column 0} {$column < $columns} {incr column} {
        set first [dict get $offsets 0 $column]
        set fifth [dict get $offsets 4 $column]
        if {abs($first - $fifth) > 0.05} {
          error "input checks: setup of $pin $edge at data slew point $column is off by\
            [format %.2f $first] at the first clock slew and [format %.2f $fifth] at the fifth"
        }
      }
    }
  }

  # BOUNDARY
  # Each driver at the top in turn sees the real wire, then the lump that the top will see, at a
  # fixed input slew: the excess moves by 0.2 ps or less between 10 and 60 ps there.
  set driver_slew 40
  set ports [get_ports [dict keys $checks]]
  write_lumped_parasitics $lumped_file $ports
  set excess {}
  foreach driver $drivers {
    set_driving_cell -lib_cell $driver -input_transition_rise $driver_slew -input_transition_fall $driver_slew $ports
    set real {}
    dict for {pin pin_points} $points {
      set port [get_ports $pin]
      foreach point $pin_points {
        lassign $point load measured inverting
        foreach side {min max} {
          foreach edge {rise fall} {
            dict set real $pin [get_full_name $measured] $side $edge \
              [expr {[arrival_at $measured $side [point_edge $edge $inverting]] - [arrival_at $port $side $edge]}]
          }
        }
      }
    }
    read_spef $lumped_file
    dict for {pin pin_points} $points {
      set port [get_ports $pin]
      foreach point $pin_points {
        lassign $point load measured inverting
        set name [get_full_name $measured]
        foreach side {min max} {
          foreach edge {rise fall} {
            set lump [expr {[arrival_at $load $side $edge] - [arrival_at $port $side $edge]}]
            set slew [get_property $load slew_${side}_$edge]
            set behind [interpolate [dict get $index2 $pin] [dict get $delays [list $pin $name $side $edge]] $slew]
            dict lappend excess [list $pin $side $edge] \
              [list [expr {$lump + $behind - [dict get $real $pin $name $side $edge]}] $driver]
          }
        }
      }
    }
    read_spef $spef
  }

  # TABLES
  # Hold rises by the largest excess of the model's data delay over the real one. Setup keeps its
  # excess: a long wire at the top ahead of the pin shields the lump too, and then the excess
  # measured here overstates the real one.
  set report {}
  set changes {}
  dict for {pin entry} $checks {
    foreach edge {rise fall} {
      set hold_excess 0.0
      set hold_driver -
      foreach item [dict get $excess [list $pin min $edge]] {
        lassign $item value driver
        if {$value > $hold_excess} {
          set hold_excess $value
          set hold_driver $driver
        }
      }
      set setup_excess [tcl::mathfunc::min {*}[lmap item [dict get $excess [list $pin max $edge]] {lindex $item 0}]]
      set widest 0.0
      dict for {arc table} [dict get $entry arcs] {
        lassign $arc related type arc_edge
        if {$arc_edge ne $edge} continue
        set rows {}
        foreach values [dict get $table rows] {
          set new {}
          set column 0
          foreach value $values {
            if {$type eq "hold_rising"} {
              lappend new [expr {$value + $hold_excess}]
            } else {
              set offset 0.0
              if {[dict exists $column_offsets $pin $edge 0 $column]} {
                set offset [dict get $column_offsets $pin $edge 0 $column]
              }
              set widest [expr {max($widest, $offset)}]
              lappend new [expr {$value + $offset}]
            }
            incr column
          }
          lappend rows $new
        }
        dict set changes [dict get $table first] [list [dict get $table last] [table_lines $rows]]
      }
      lappend report [list $pin $edge [format %.2f $widest] [format %.2f $hold_excess] $hold_driver \
        [format %.2f $setup_excess] [expr {[dict exists $single $pin] ? "session" : "written"}]]
    }
  }

  # The file is written again from the top, each table in place of its old values.
  set out {}
  set number 0
  foreach first [lsort -integer [dict keys $changes]] {
    lassign [dict get $changes $first] last values
    lappend out {*}[lrange $lines $number [expr {$first - 1}]] {*}$values
    set number [expr {$last + 1}]
  }
  lappend out {*}[lrange $lines $number end]
  set handle [open $library_file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return $report
}

# CORRECTED VIEW
# VIEW_INPUT_DRIVERS names the cells that drive the partition's inputs at the top. VIEW_CHECKS_TEST
# spoils one written value first, and the session must then stop.
if {!$routed} {
  error "input checks need the routed partition (VIEW_STAGE final)"
}
set name [required_setting VIEW_NAME]
set library_file [file join [required_setting RESULTS_DIR] ${design}_$name.lib]
set report [correct_input_checks $library_file [required_setting VIEW_INPUT_DRIVERS] \
  [file join [required_setting RESULTS_DIR] 6_final.spef] [file join [required_setting OBJECTS_DIR] views_${name}_lumped.spef] \
  [setting VIEW_CHECKS_TEST 0]]
set handle [open [file join [required_setting REPORTS_DIR] views_${name}_inputs.tsv] w]
puts $handle [join {pin edge setup_column_ps hold_added_ps hold_driver setup_excess_ps setup_table} \t]
foreach row $report {
  puts $handle [join $row \t]
}
close $handle
puts "Input checks of [llength $report] pin edges corrected in $library_file"
