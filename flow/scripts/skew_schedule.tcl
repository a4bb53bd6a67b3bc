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
  if {$::scheduled_sinks ne {}} {
    estimate_parasitics -placement
    set ::original_stage_delays [tree_stage_delays]
  }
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
    # A tap also loads its net, and the tree builder balanced that net without it: in run r31 nine
    # SRAM chains hung on one trunk net that spans the die, its wire grew to 360 um, and the branch
    # at its far end came 35 to 45 ps late. So a tap counts only if the net's delay, from its
    # driver's input to each load that was on it after the tree, grows by at most
    # SKEW_SCHEDULE_TAP_LOAD_PS over all the taps on that net. The chain's entry buffer stands
    # beside the pin of the net nearest to the sink, so that the net sees one buffer input and a
    # short stub, and the entry buffer drives the wire to the rest of the chain at the sink.
    set load_limit [required_setting SKEW_SCHEDULE_TAP_LOAD_PS]
    set chosen [dict get $row levels]
    if {$chosen eq "nearest"} {
      set reference [neighbour_clock_pins [dict get $row sink] [dict get $row pin]]
      set clock_pin [get_pins [dict get $row sink]/[dict get $row pin]]
      set candidates {}
      set net $leaf
      for {set level 1} {1} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
          break
        }
        set net [buffer_input_net [$driver getInst]]
        set tap_point [nearest_pin_location $net $iterm $inputs]
        # The chain's last buffer drives the sink and stays beside it. Entered there, it would
        # drive the whole wire from the tap, whose delay the placement estimate put 70 ps too
        # high on the top of run r44 (offset 98.3 ps estimated, 168.1 ps routed).
        set entries [expr {[llength $chain] > 1 ? [llength $inputs] - 1 : [llength $inputs]}]
        for {set entry 0} {$entry < $entries} {incr entry} {
          set input [lindex $inputs $entry]
          set former_net [$input getNet]
          $input disconnect
          $input connect $net
          if {[llength $chain]} {
            set entry_inst [lindex $chain $entry]
            set home [$entry_inst getLocation]
            $entry_inst setLocation {*}$tap_point
          }
          estimate_parasitics -placement
          set offset [expr {[mean_arrival $reference] - [get_property $clock_pin arrival_max]}]
          set error [expr {abs($offset - [dict get $row offset])}]
          set added [added_stage_delay [$net getName]]
          puts [format "Skew schedule: %s tap %s, %d levels up, buffer %d, offset %.1f ps, net delay +%.1f ps" \
            [dict get $row sink] [$net getName] $level $entry $offset $added]
          # Routed offsets of the top of run r44 came out 8 ps below to 21 ps above the estimate,
          # the most on long taps, so the estimate aims at the row's offset or below it, and the
          # 20 ps up to the 120 ps bound is left for that error.
          if {$offset <= [dict get $row offset]} {
            lappend candidates [list $error $level $net $offset $entry $added $tap_point]
          }
          $input disconnect
          $input connect $former_net
          if {[llength $chain]} {
            $entry_inst setLocation {*}$home
          }
        }
      }
      if {$candidates eq {}} {
        error "skew schedule: no tap of [dict get $row sink] gives an offset of [dict get $row offset] ps or less"
      }
      set within [lsearch -all -inline -exact -index 0 [lmap c $candidates {list [expr {[lindex $c 5] <= $load_limit}] $c}] 1]
      if {$within ne {}} {
        set best [lindex [lsort -real -index 0 [lmap c $within {lindex $c 1}]] 0]
      } else {
        set best [lindex [lsort -real -index 5 $candidates] 0]
        puts [format "Skew schedule: %s: no tap within %.1f ps of added net delay, the least (%.1f ps) taken" \
          [dict get $row sink] $load_limit [lindex $best 5]]
      }
      lassign $best error chosen tap offset entry added tap_point
      set input [lindex $inputs $entry]
      $input disconnect
      $input connect $tap
      if {[llength $chain]} {
        [lindex $chain $entry] setLocation {*}$tap_point
      }
      foreach inst [lrange $chain 0 [expr {$entry - 1}]] {
        set output [[pin_on $inst OUTPUT] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
      puts [format "Skew schedule: %s/%s offset %.1f ps at %d levels, %d of %d buffers, net delay +%.1f ps" \
        [dict get $row sink] [dict get $row pin] $offset $chosen [expr {[llength $chain] - $entry}] \
        [llength $chain] $added]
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

# NET DELAY OF THE TREE
# For each net driven by a tree buffer or by a clock port, the delay from the driver's input (the
# port: zero) to each load, keyed by net and load pin.
proc net_stage_delays {net_name} {
  set base 0.0
  set delays {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "output"} {
      foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        set base [get_property $input arrival_max]
      }
    } elseif {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  foreach pin $loads {
    dict set delays [get_full_name $pin] [expr {[get_property $pin arrival_max] - $base}]
  }
  return $delays
}

proc tree_stage_delays {} {
  set all {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] == 0 || ![string match *clk* [$net getName]]} {
        continue
      }
    } elseif {![is_tree_buffer [$driver getInst]] || ![string match clk* [$net getName]]} {
      continue
    }
    dict set all [$net getName] [net_stage_delays [$net getName]]
  }
  return $all
}

# How much later than after the tree the net now brings its signal to the loads that the tree put
# on it, at the worst of them.
proc added_stage_delay {net_name} {
  if {![dict exists $::original_stage_delays $net_name]} {
    return 0.0
  }
  set original [dict get $::original_stage_delays $net_name]
  set worst 0.0
  dict for {pin delay} [net_stage_delays $net_name] {
    if {[dict exists $original $pin]} {
      set worst [expr {max($worst, $delay - [dict get $original $pin])}]
    }
  }
  return $worst
}

# The location of the pin of a net nearest to a sink, leaving out the sink's own chain, in DBU.
proc nearest_pin_location {net sink_iterm own_inputs} {
  set box [$sink_iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach iterm [$net getITerms] {
    if {$iterm in $own_inputs} {
      continue
    }
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  return [lrange $best 1 2]
}
