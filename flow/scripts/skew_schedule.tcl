source [file join [file dirname [info script]] common.tcl]

# TABLE
# One row a sink: level, sink instance, clock pin, clock, kind (data, or clock path for a cell of a
# generated clock's source), offset at SS in ps (earlier than the registers around it), tap levels
# above the nearest leaf of the tree, root, or nearest for the level whose offset comes nearest the
# row's, the buffer that drives the sink from its tap or none, reason.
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
    if {!(($levels in {root nearest}) || ([string is integer -strict $levels] && $levels >= 1))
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

# REGISTERS AROUND A SINK
# The registers that launch into the sink's inputs or capture from its outputs, not counting other
# macros and partitions.
proc neighbour_clock_pins {inst_name pin_name} {
  set data_in {}
  set data_out {}
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend data_in $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend data_out $pin
    }
  }
  set cells {}
  if {$data_in ne {}} {
    lappend cells {*}[get_fanin -to $data_in -startpoints_only -only_cells -flat]
  }
  if {$data_out ne {}} {
    lappend cells {*}[get_fanout -from $data_out -endpoints_only -only_cells -flat]
  }
  set clock_pins {}
  foreach cell $cells {
    if {[is_macro [[ord::get_db_block] findInst [get_full_name $cell]]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  return [lsort -unique $clock_pins]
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
  set block [ord::get_db_block]
  foreach row $::scheduled_sinks {
    set iterm [schedule_iterm $row]
    set former [$block findNet [dict get $row net]]
    set leaf [nearest_leaf $iterm [dict get $row net]]
    if {$leaf eq "NULL"} {
      error "skew schedule: no leaf of [dict get $row net] found for [dict get $row sink]"
    }
    if {[dict get $row levels] eq "root"} {
      set tap $former
    } elseif {[dict get $row levels] eq "nearest"} {
      set tap $leaf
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

    # An SRAM clock pin loads a net like some fifty registers, so it gets buffers of its own
    # beside it, and the tap sees only the first one's input. The row lists them from the tap
    # to the sink, joined by +.
    set chain {}
    if {[dict get $row buffer] ne "none"} {
      set box [$iterm getBBox]
      set location [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      set name [string map {. _} [dict get $row sink]]_clock
      set load [get_pins [dict get $row sink]/[dict get $row pin]]
      foreach cell [lreverse [split [dict get $row buffer] +]] {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load -location $location -buffer_name $name \
          -net_name $name]
        set inst [$block findInst [get_full_name $buffer]]
        set chain [linsert $chain 0 $inst]
        set load [get_pins [get_full_name $buffer]/[[[pin_on $inst INPUT] getMTerm] getName]]
      }
    }
    set inputs [expr {[llength $chain] ? [lmap inst $chain {pin_on $inst INPUT}] : [list $iterm]}]

    # NEAREST LEVEL
    # The delay of a level differs from branch to branch, and a tap far from the sink adds its wire,
    # so the tap is chosen by timing. Each net from the leaf up is tried, entering the buffer chain
    # at each of its buffers, and the pair whose offset comes nearest the row's is kept. The
    # buffers ahead of the chosen entry are then removed. One level of the top's tree can change
    # an SRAM's offset by 80 ps, and each leading buffer takes about 18 ps off.
    set chosen [dict get $row levels]
    if {$chosen eq "nearest"} {
      set reference [neighbour_clock_pins [dict get $row sink] [dict get $row pin]]
      set clock_pin [get_pins [dict get $row sink]/[dict get $row pin]]
      set best ""
      set net $leaf
      for {set level 1} {1} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
          break
        }
        set net [buffer_input_net [$driver getInst]]
        for {set entry 0} {$entry < [llength $inputs]} {incr entry} {
          set input [lindex $inputs $entry]
          set former_net [$input getNet]
          $input disconnect
          $input connect $net
          estimate_parasitics -placement
          set offset [expr {[mean_arrival $reference] - [get_property $clock_pin arrival_max]}]
          set error [expr {abs($offset - [dict get $row offset])}]
          puts [format "Skew schedule: %s tap %s, %d levels up, buffer %d, offset %.1f ps" [dict get $row sink] \
            [$net getName] $level $entry $offset]
          if {$offset <= 120 && ($best eq "" || $error < [lindex $best 0])} {
            set best [list $error $level $net $offset $entry]
          }
          $input disconnect
          $input connect $former_net
        }
      }
      if {$best eq ""} {
        error "skew schedule: no tap of [dict get $row sink] gives an offset of 120 ps or less"
      }
      lassign $best error chosen tap offset entry
      set input [lindex $inputs $entry]
      $input disconnect
      $input connect $tap
      foreach inst [lrange $chain 0 [expr {$entry - 1}]] {
        set output [[pin_on $inst OUTPUT] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
      puts [format "Skew schedule: %s/%s offset %.1f ps at %d levels, %d of %d buffers" [dict get $row sink] \
        [dict get $row pin] $offset $chosen [expr {[llength $chain] - $entry}] [llength $chain]]
    }
    puts "Skew schedule: [dict get $row sink]/[dict get $row pin] from [$tap getName], $chosen levels above [$leaf getName]"
  }
  estimate_parasitics -placement
}

proc pin_on {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max]}]
  }
  return [expr {$total / [llength $pins]}]
}
