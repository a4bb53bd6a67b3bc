source [file join [file dirname [info script]] common.tcl]

# START
# The routed database of the released layout. Everything below edits it in place: no cell of the
# start moves, and only the nets whose pins change are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [required_setting ECO_START]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl

# The global router follows every change of a pin from here on, to route those nets again below.
global_route -start_incremental

# REGISTERS
# Each entry names a register, how its value relates to a register that stays, and that register
# or the constant. A twin loads the same D net. A complement loads the inverse of the twin's D
# net through one inverter. A constant register loads a tie cell of that value.
# The database keeps the brackets of a bit's name escaped.
proc register_cell {name} {
  set prefix [string map {\[ \\\[ \] \\\]} $name]\$
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_matches {inst pattern} {
  return [string match $pattern [[$inst getMaster] getName]]
}

# TOUCHED NETS
# Every net that gains or loses a pin is routed again.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

set removed {}
set added {}
set moved_loads 0
set scan_links 0

proc move_iterm {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# RELATIONS
# Each register must relate to the one that stays exactly as its entry says.
proc check_relation {flop relation other} {
  set d_net [pin_net $flop D]
  set driver [net_driver $d_net]
  switch $relation {
    twin {
      if {[pin_net [register_cell $other] D] ne $d_net} {
        error "ECO: $other does not load the D net of [$flop getName]"
      }
    }
    complement {
      if {$driver eq "NULL" || ![master_matches [$driver getInst] INVx*]
          || [pin_net [$driver getInst] A] ne [pin_net [register_cell $other] D]} {
        error "ECO: the D net of [$flop getName] is not the inverse of the D net of $other"
      }
    }
    constant {
      set kind [expr {$other ? "TIEHI" : "TIELO"}]
      if {$driver eq "NULL" || ![master_matches [$driver getInst] ${kind}x*]} {
        error "ECO: [$flop getName] does not load a constant $other"
      }
    }
    default {
      error "ECO: unknown relation $relation"
    }
  }
}

# DRIVERS
# The loads keep their net and its wires, and take their value from the register that stays
# through a cell in the freed site. Wired straight to the twin, the loads of in_near_end_q[2:3]
# missed setup by 63 ps at SS, since the twins sit up to 35 um away and an inverter of the twin
# already had loads of its own. The flops have an inverted output only, so a twin takes a buffer
# of the twin's QN, a complement an inverter of it, and a constant register a tie cell of the
# opposite value.
proc driver_cell {flop relation other} {
  switch $relation {
    twin {
      set master [required_setting ECO_BUFFER]
      set pins {A Y}
    }
    complement {
      set master [required_setting ECO_INVERTER]
      set pins {A Y}
    }
    constant {
      set master [expr {$other ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
      set pins [list {} [expr {$other ? "L" : "H"}]]
    }
  }
  set name eco_[string map {\\ {} . _ \[ _ \] {}} [lindex [split [$flop getName] \$] 0]]
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lassign [$flop getLocation] x y
  $cell setOrient [$flop getOrient]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lassign $pins input output
  if {$input ne ""} {
    set twin_output [pin_net [register_cell $other] QN]
    [$cell findITerm $input] connect $twin_output
    touch $twin_output
  }
  lappend ::added $name
  return [$cell findITerm $output]
}

# RELINKING
# A scan input that the register fed takes the register's own scan input instead, so the chain
# closes over the gap.
proc is_scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI" && [master_matches [$iterm getInst] SDF*]}]
}

set remove_cells {}
foreach entry [required_setting ECO_REGISTERS] {
  lassign $entry name relation other
  set flop [register_cell $name]
  check_relation $flop $relation $other
  set output [pin_net $flop QN]
  if {[llength [$output getBTerms]] > 0} {
    error "ECO: $name drives a port"
  }
  foreach load [net_loads $output] {
    if {[is_scan_input $load]} {
      move_iterm $load [pin_net $flop SI]
      incr scan_links
    } else {
      incr moved_loads
    }
  }
  set driver [driver_cell $flop $relation $other]
  [$flop findITerm QN] disconnect
  $driver connect $output
  touch $output
  puts "ECO: $name ($relation $other): [llength [net_loads $output]] loads now driven by [[$driver getInst] getName]"
  lappend remove_cells $flop
}

# REMOVAL
# The registers go first, then every cell that is left driving nothing, net by net back from
# their inputs.
set dangling {}
proc remove_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    touch $net
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      lappend ::dangling [$net getName]
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  lappend ::removed [$inst getName]
  odb::dbInst_destroy $inst
}

foreach flop $remove_cells {
  remove_cell $flop
}

while {[llength $dangling] > 0} {
  set net [$block findNet [lindex $dangling 0]]
  set dangling [lrange $dangling 1 end]
  if {$net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_macro $inst]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set used 1
    }
  }
  if {!$used} {
    remove_cell $inst
  }
}

# Nets that lost every pin
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# FILL
# The freed sites take fill cells, around the ties that went into them.
check_placement -verbose
set cells_before [llength [$block getInsts]]
filler_placement [required_setting FILL_CELLS]
set fill_added [expr {[llength [$block getInsts]] - $cells_before}]

# The new cells' supply pins join the grid by the database's own connection rules.
global_connect
check_placement -verbose

# ROUTING
# Only the touched nets lose their wires and are routed again. The rest keep every segment.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc [file join [required_setting REPORTS_DIR] eco_route_drc.rpt] -verbose 1]
foreach {name option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[setting $name] ne ""} {
    lappend route_args $option [setting $name]
  }
}
detailed_route {*}$route_args
check_placement -verbose

# RESULTS
# The chains lose the removed registers and keep their order.
set chains_in [open [required_setting ECO_START_CHAINS]]
set chains_out [open [required_setting SCAN_CHAIN_FILE] w]
set position [dict create]
foreach line [split [string trimright [read $chains_in] \n] \n] {
  if {[string match "#*" $line]} {
    puts $chains_out $line
    continue
  }
  lassign $line chain index inst clock
  if {[string map {\[ \\\[ \] \\\]} $inst] in $removed} {
    continue
  }
  dict incr position $chain
  puts $chains_out "$chain [expr {[dict get $position $chain] - 1}] $inst $clock"
}
close $chains_in
close $chains_out

set results [required_setting RESULTS_DIR]
write_db [file join $results 6_final.odb]
write_def [file join $results 6_final.def]
write_verilog [file join $results 6_final.v] -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [required_setting RCX_RULES]
write_spef [file join $results 6_final.spef]

# FIGURES
set figures [open [file join [required_setting REPORTS_DIR] eco_figures.txt] w]
puts $figures "cells_removed [llength $removed] [lsort $removed]"
puts $figures "cells_added [llength $added] [lsort $added]"
puts $figures "fill_added $fill_added"
puts $figures "loads_moved $moved_loads"
puts $figures "scan_links $scan_links"
puts $figures "nets_rerouted [dict size $touched] [lsort [dict keys $touched]]"
close $figures
puts "ECO: removed [llength $removed] cells: $removed"
puts "ECO: added [llength $added] cells: $added"
puts "ECO: moved $moved_loads loads, relinked $scan_links scan inputs"
puts "ECO: rerouted [dict size $touched] nets"
