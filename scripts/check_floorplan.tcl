set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow scripts common.tcl]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# LAYOUT
read_lef [required_setting TECH_LEF]
read_lef [required_setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
  read_lef $lef
}
set def [required_setting CHECK_DEF]
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set level [$block getName]
puts "Checking $def ($level)"

# ROUTING LAYERS
# The specification's limits name the highest routing and supply layers of the level.
set limits [file join $root signoff $level.limits.toml]
set handle [open $limits]
set text [read $handle]
close $handle
foreach key {top_layer top_supply_layer} {
  if {![regexp -line "^$key\\s*=\\s*\"(\\w+)\"" $text -> planned($key)]} {
    fail "$limits has no $key"
    set planned($key) ""
  }
}
if {[setting MAX_ROUTING_LAYER] ne $planned(top_layer)} {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], the plan routes up to $planned(top_layer)"
}
set top_routing [[$tech findLayer $planned(top_layer)] getRoutingLevel]
if {[[$tech findLayer [required_setting MIN_ROUTING_LAYER]] getRoutingLevel] > 2} {
  fail "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER] leaves M2 unused"
}

# UTILIZATION
# Standard cells and taps over the rows; macros and the gaps cut around them have no rows.
set row_area 0.0
set narrow_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [to_um [$box dx]] * [to_um [$box dy]]}]
  if {[to_um [$box dx]] < [required_setting TAP_ROW_MIN_WIDTH]} {
    incr narrow_rows
  }
}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {![is_macro $inst]} {
    set cell_area [expr {$cell_area + [cell_area_um2 $inst]}]
  }
}
set utilization [expr {100.0 * $cell_area / $row_area}]
lassign [required_setting PLACED_UTILIZATION] low high
puts [format "Utilization %.1f%% (%.1f um2 of cells and taps in %.1f um2 of rows), planned %s to %s%%" \
  $utilization $cell_area $row_area $low $high]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% is outside the planned %s to %s%%" $utilization $low $high]
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}
if {$narrow_rows} {
  fail "$narrow_rows rows are narrower than [setting TAP_ROW_MIN_WIDTH] um and would get no tap"
}

# MACROS, HALOS AND KEEP-OUTS
set grid [$tech getManufacturingGrid]
set halo [to_dbu [setting MACRO_HALO 0]]
set macros {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  set macro_halo [$inst getHalo]
  if {$macro_halo eq "NULL" || [$macro_halo xMin] < $halo || [$macro_halo yMin] < $halo ||
      [$macro_halo xMax] < $halo || [$macro_halo yMax] < $halo} {
    fail "macro $name has no halo of [setting MACRO_HALO] um"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      fail "row [$row getName] runs into the keep-out of macro $name"
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "Macros: [llength $macros] checked"

# FENCES
# Each fence of PLACE_REGIONS must be in the layout with all its cells inside it.
foreach entry [setting PLACE_REGIONS] {
  set name [lindex $entry 0]
  set region [$block findRegion $name]
  if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
    fail "fence $name is missing"
    continue
  }
  set fence [lindex [$region getBoundaries] 0]
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
        fail "[$inst getName] lies outside its fence $name"
      }
      incr members
    }
  }
  if {$members == 0} {
    fail "fence $name holds no cell"
  }
  puts "Fence $name: $members cells inside"
}

# PINS
# Each port must lie on the edge of its PIN_GROUPS entry, on a layer of PIN_LAYERS, and inside
# its span unless it is aligned to a partition pin. Supply pins lie on the planned supply layer.
foreach group [required_setting PIN_GROUPS] {
  lassign $group edge reference from to patterns align
  if {$reference eq "die"} {
    set left [$die xMin]
    set width [$die dx]
  } else {
    set inst [$block findInst $reference]
    if {$inst eq "NULL"} {
      fail "PIN_GROUPS names $reference, which is no instance"
      continue
    }
    set left [[$inst getBBox] xMin]
    set width [[$inst getBBox] getDX]
  }
  foreach pattern $patterns {
    lappend pin_plan [list $pattern $edge [expr {$left + $from * $width}] [expr {$left + $to * $width}] [expr {$align eq "align"}]]
  }
}
set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fail "port $name has no pin shape"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne $planned(top_supply_layer)} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName], planned on $planned(top_supply_layer)"
        break
      }
    }
    continue
  }
  set plan ""
  foreach entry $pin_plan {
    if {[string match [lindex $entry 0] $name]} {
      set plan $entry
      break
    }
  }
  if {$plan eq ""} {
    fail "port $name is in no group of PIN_GROUPS"
    continue
  }
  lassign $plan pattern edge from to align
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni [required_setting PIN_LAYERS]} {
    fail "port $name is on $layer, not on [setting PIN_LAYERS]"
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
    fail "port $name is above $planned(top_layer)"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "port $name reaches outside the die"
  }
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$side ne $edge} {
    fail "port $name lies on the $side side, planned on the $edge edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {!$align && ($x < $from || $x > $to)} {
    fail [format "port %s at x %.3f um is outside its span %.3f to %.3f um" $name [to_um $x] [to_um $from] [to_um $to]]
  }
  incr pins_checked
}
puts "Pins: $pins_checked signal ports checked"

# SCAN CHAINS
# Each chain is followed through the netlist from scan_in to scan_out, through any buffers, and
# must hold flops of its own clock only. Every scan flop must be on exactly one chain.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[is_macro $inst]} {
          lappend found [list macro $iterm]
        } elseif {[llength [signal_inputs $inst]] == 1} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set on_chain {}
foreach chain [required_setting SCAN_CHAINS] {
  lassign $chain index clock
  set port [$block findBTerm scan_in\[$index\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $index has no scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] > 1} {
      fail "chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      if {[dict exists $on_chain [$inst getName]]} {
        fail "chain $index meets [$inst getName] a second time"
        break
      }
      set root [clock_root [$inst findITerm CLK]]
      if {![string match $clock $root]} {
        fail "chain $index ($clock) holds [$inst getName], clocked from $root"
      }
      dict set on_chain [$inst getName] $index
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $index ends at [$inst getName], whose QN is open"
        break
      }
      continue
    }
    if {"scan_out\[$index\]" ni [lmap entry $ports {lindex $entry 1}]} {
      fail "chain $index does not reach scan_out\[$index\]"
    }
    break
  }
  if {$last ne "" && [scan_excluded $last]} {
    fail "chain $index ends on the synchronizer flop [$last getName]"
  }
  puts "Chain $index ($clock): $length flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fail "scan flop [$inst getName] is on no chain"
    }
    if {[scan_excluded $inst]} {
      fail "synchronizer flop [$inst getName] was made a scan flop"
    }
  }
}
if {$scan_flops == 0} {
  fail "the layout has no scan flops"
}

# PARTITION CHAINS
foreach inst $macros {
  if {[[$inst getMaster] getName] ne [setting PARTITION_MASTER]} {
    continue
  }
  regexp {u_port(\d+)} [$inst getName] -> column
  set per_partition [required_setting SCAN_PARTITION_CHAINS]
  for {set chain 0} {$chain < $per_partition} {incr chain} {
    set index [expr {$column * $per_partition + $chain}]
    set input [[$inst findITerm scan_in\[$chain\]] getNet]
    set output [[$inst findITerm scan_out\[$chain\]] getNet]
    if {![driven_from_port $input scan_in\[$index\]]} {
      fail "scan_in\[$index\] does not reach [$inst getName] chain $chain"
    }
    if {![reaches_port $output scan_out\[$index\]]} {
      fail "[$inst getName] chain $chain does not reach scan_out\[$index\]"
    }
  }
}

# VERDICT
if {[llength $failures]} {
  puts "Floorplan check of $level: [llength $failures] failures"
  exit 1
}
puts "Floorplan check of $level: passed ($scan_flops scan flops on [llength [setting SCAN_CHAINS]] chains)"
