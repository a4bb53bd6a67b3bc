source [file join [file dirname [info script]] common.tcl]

# PIN GROUPS
# Each entry of PIN_GROUPS is {edge reference from to patterns ?align?}. The span runs from..to
# along the reference (die, or a partition instance) as a share of its width. Ports are taken in
# the order of the patterns, bus bits in index order, and spread evenly over the free tracks of
# the span on every layer of PIN_LAYERS. With align, a port wired straight to a partition pin is
# put on that pin's track instead, so that the wire between them is straight.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set layers [required_setting PIN_LAYERS]
set step [required_setting PIN_TRACK_STEP]

# FREE TRACKS
# Tracks are taken every PIN_TRACK_STEP of the layer's grid, away from the corners and from
# supply straps of the layer that come within PIN_STRAP_REACH of the edge.
set corner [to_dbu [required_setting PIN_CORNER_AVOIDANCE]]
set reach [to_dbu [required_setting PIN_STRAP_REACH]]
foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
  set blocked(north) {}
  set blocked(south) {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        set span [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        if {[$wire yMax] >= [$die yMax] - $reach} {
          lappend blocked(north) $span
        }
        if {[$wire yMin] <= [$die yMin] + $reach} {
          lappend blocked(south) $span
        }
      }
    }
  }
  set grid_x [[$block findTrackGrid $layer] getGridX]
  set ::pin_pitch($layer_name) [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set ::pin_first($layer_name) [lindex $grid_x 0]
  foreach edge {north south} {
    set tracks {}
    set index 0
    foreach x $grid_x {
      if {$index % $step == 0 && $x >= [$die xMin] + $corner && $x <= [$die xMax] - $corner} {
        set open 1
        foreach span $blocked($edge) {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            set open 0
            break
          }
        }
        if {$open} {
          lappend tracks $x
        }
      }
      incr index
    }
    set ::pin_tracks($edge,$layer_name) $tracks
  }
}

# Pins taken on each edge and layer. A track is free when no pin of the layer lies within
# PIN_TRACK_STEP tracks of it.
array set ::pin_taken {}

proc take_slot {edge layer_name x} {
  set ::pin_taken($edge,$layer_name,$x) 1
}

proc slot_free {edge layer_name x} {
  set step [required_setting PIN_TRACK_STEP]
  for {set offset [expr {1 - $step}]} {$offset < $step} {incr offset} {
    if {[info exists ::pin_taken($edge,$layer_name,[expr {$x + $offset * $::pin_pitch($layer_name)}])]} {
      return 0
    }
  }
  return 1
}

# Pins are four widths long, which meets the least area of M3 and M5, and lie wholly inside the
# die on their track.
proc place_on_edge {port edge layer_name x} {
  set die [[ord::get_db_block] getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [expr {2 * [[ord::get_db_tech] getManufacturingGrid]}]
  set width [$layer getWidth]
  set length [expr {int(ceil(4.0 * $width / $grid)) * $grid}]
  set y [expr {$edge eq "north" ? [$die yMax] - $length / 2 : [$die yMin] + $length / 2}]
  place_pin -pin_name $port -layer $layer_name -location [list [to_um $x] [to_um $y]] \
    -pin_size [list [to_um $width] [to_um $length]]
  take_slot $edge $layer_name $x
}

# Track of the layer nearest to x that is free on the edge. The search takes every track, not
# only the spread slots, so that a pin over a partition pin lies on that pin's own track.
proc nearest_slot {edge layer_name x} {
  set die [[ord::get_db_block] getDieArea]
  set pitch $::pin_pitch($layer_name)
  set track [expr {$::pin_first($layer_name) + round(double($x - $::pin_first($layer_name)) / $pitch) * $pitch}]
  for {set distance 0} {$distance < 200} {incr distance} {
    foreach candidate [list [expr {$track - $distance * $pitch}] [expr {$track + $distance * $pitch}]] {
      if {$candidate > [$die xMin] && $candidate < [$die xMax] && [slot_free $edge $layer_name $candidate]} {
        return $candidate
      }
    }
  }
  return ""
}

# The partition pin that a port drives or reads, directly or through one buffer.
proc partition_pin {bterm} {
  set nets [list [$bterm getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_macro $inst] && [[$inst getMaster] getName] eq [setting PARTITION_MASTER]} {
          return $iterm
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          lappend next [[lindex $inputs 0] getNet]
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc iterm_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

# PORTS OF EACH GROUP
# A port goes to the first group with a pattern that matches it.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
    set unplaced([$bterm getName]) 1
  }
}
set groups {}
foreach group [required_setting PIN_GROUPS] {
  lassign $group edge reference from to patterns align
  set members {}
  foreach pattern $patterns {
    set matched {}
    foreach port $ports {
      if {[info exists unplaced($port)] && [string match $pattern $port]} {
        lappend matched $port
        unset unplaced($port)
      }
    }
    if {![llength $matched]} {
      error "pin pattern $pattern of PIN_GROUPS matches no port that is still free"
    }
    lappend members {*}[lsort -command bit_order $matched]
  }
  if {$reference eq "die"} {
    set left [$die xMin]
    set width [$die dx]
  } else {
    set inst [$block findInst $reference]
    if {$inst eq "NULL"} {
      error "PIN_GROUPS names $reference, which is no instance"
    }
    set left [[$inst getBBox] xMin]
    set width [[$inst getBBox] getDX]
  }
  lappend groups [list $edge [expr {round($left + $from * $width)}] [expr {round($left + $to * $width)}] \
    $members [expr {$align eq "align"}]]
}
if {[array size unplaced]} {
  error "ports in no group of PIN_GROUPS: [lrange [lsort [array names unplaced]] 0 9]"
}

# ALIGNED PORTS FIRST
set aligned 0
set spread_groups {}
foreach group $groups {
  lassign $group edge x0 x1 members align
  set rest {}
  foreach port $members {
    set iterm ""
    if {$align} {
      set iterm [partition_pin [$block findBTerm $port]]
    }
    if {$iterm eq ""} {
      lappend rest $port
      continue
    }
    set layer_name [iterm_layer $iterm]
    set x [nearest_slot $edge $layer_name [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
    if {$x eq ""} {
      error "no free track on $layer_name for $port"
    }
    place_on_edge $port $edge $layer_name $x
    incr aligned
  }
  lappend spread_groups [list $edge $x0 $x1 $rest]
}

# SPREAD PORTS
set spread 0
foreach group $spread_groups {
  lassign $group edge x0 x1 members
  if {![llength $members]} {
    continue
  }
  set slots {}
  foreach layer_name $layers {
    foreach x $::pin_tracks($edge,$layer_name) {
      if {$x >= $x0 && $x <= $x1 && [slot_free $edge $layer_name $x]} {
        lappend slots [list $x $layer_name]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set count [llength $members]
  if {[llength $slots] < $count} {
    error "$count ports on the $edge edge from [to_um $x0] to [to_um $x1] um find only [llength $slots] free tracks"
  }
  for {set index 0} {$index < $count} {incr index} {
    set slot [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
    place_on_edge [lindex $members $index] $edge [lindex $slot 1] [lindex $slot 0]
    incr spread
  }
}

puts "Pins: $aligned placed over partition pins, $spread spread along their spans"
