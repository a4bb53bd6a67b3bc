source [file join [file dirname [info script]] common.tcl]

# TABLE
# One row a sink: level, sink instance, clock pin, clock, kind (data, or clock path for a cell of a
# generated clock's source), offset at SS in ps (earlier than the registers around it), tap levels
# above the nearest leaf of the tree or root, the buffer that drives the sink from its tap or none,
# reason.
proc skew_schedule_rows {} {
  set file [setting SKEW_SCHEDULE]
  if {$file eq ""} {
    return {}
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set header [split [lindex $lines 0] ,]
  if {[lrange $header 0 7] ne {level sink pin clock kind offset_ps tap_levels buffer}} {
    error "skew schedule $file: unexpected header $header"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] < 9} {
      error "skew schedule $file: short row $line"
    }
    lassign $fields level sink pin clock kind offset levels buffer
    if {$level ne [required_setting DESIGN_NAME]} {
      continue
    }
    if {!(($levels eq "root") || ([string is integer -strict $levels] && $levels >= 1))
        || ![string is double -strict $offset] || $kind ni {data {clock path}}} {
      error "skew schedule $file: bad offset or tap levels in $line"
    }
    lappend rows [dict create sink $sink pin $pin clock $clock kind $kind offset $offset levels $levels \
      buffer $buffer]
  }
  return $rows
}

proc schedule_iterm {row} {
  set block [ord::get_db_block]
  set inst [$block findInst [dict get $row sink]]
  if {$inst eq "NULL"} {
    error "skew schedule: no instance [dict get $row sink]"
  }
  set iterm [$inst findITerm [dict get $row pin]]
  if {$iterm eq "NULL"} {
    error "skew schedule: [dict get $row sink] has no pin [dict get $row pin]"
  }
  return $iterm
}

# DETACH
# Scheduled sinks are taken off the clock net ahead of the tree, so that the tree builder neither
# balances them nor puts them on a macro tree of their own.
proc detach_scheduled_sinks {} {
  set ::scheduled_sinks {}
  foreach row [skew_schedule_rows] {
    set iterm [schedule_iterm $row]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "skew schedule: [dict get $row sink]/[dict get $row pin] has no clock net"
    }
    dict set row net [$net getName]
    $iterm disconnect
    lappend ::scheduled_sinks $row
    puts "Skew schedule: [dict get $row sink]/[dict get $row pin] taken off [$net getName]"
  }
}

# TAPS
proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The net at the root of a clock net, up through the tree's buffers.
proc tree_root {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
      return $net
    }
    set net [buffer_input_net [$driver getInst]]
  }
  return NULL
}

# The leaf net nearest to a sink whose tree starts at the sink's former net.
proc nearest_leaf {iterm root_name} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set sinks 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![is_tree_buffer [$load getInst]] && ![is_macro [$load getInst]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best ne "NULL" && $distance >= $best_distance} {
      continue
    }
    set root [tree_root $net]
    if {$root eq "NULL" || [$root getName] ne $root_name} {
      continue
    }
    set best $net
    set best_distance $distance
  }
  return $best
}

# ATTACH
# Each scheduled sink goes on the net that many buffer levels above the leaf nearest to it, so that
# its clock comes earlier than that of the registers around it by the delay of those buffers.
proc attach_scheduled_sinks {} {
  if {![info exists ::scheduled_sinks]} {
    return
  }
  foreach row $::scheduled_sinks {
    set iterm [schedule_iterm $row]
    set block [ord::get_db_block]
    set former [$block findNet [dict get $row net]]
    set leaf [nearest_leaf $iterm [dict get $row net]]
    if {$leaf eq "NULL"} {
      error "skew schedule: no leaf of [dict get $row net] found for [dict get $row sink]"
    }
    if {[dict get $row levels] eq "root"} {
      set tap $former
    } else {
      set tap $leaf
      for {set level 0} {$level < [dict get $row levels]} {incr level} {
        set driver [net_driver $tap]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
          error "skew schedule: the tree above [$leaf getName] has fewer than [dict get $row levels] levels"
        }
        set tap [buffer_input_net [$driver getInst]]
      }
    }
    $iterm connect $tap

    # An SRAM clock pin loads a net like some fifty registers, so it gets a buffer of its own
    # beside it, and the tap sees only that buffer's input.
    if {[dict get $row buffer] ne "none"} {
      set box [$iterm getBBox]
      set location [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      set name [string map {. _} [dict get $row sink]]_clock
      insert_buffer -buffer_cell [dict get $row buffer] -load_pins [get_pins [dict get $row sink]/[dict get $row pin]] \
        -location $location -buffer_name $name -net_name $name
    }
    puts "Skew schedule: [dict get $row sink]/[dict get $row pin] from [$tap getName], [dict get $row levels] levels above [$leaf getName]"
  }
}
