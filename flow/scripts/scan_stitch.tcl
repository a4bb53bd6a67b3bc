source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  error "[[$inst getMaster] getName] has no $direction pin"
}

# Scan outputs are tied low in the RTL until the chains exist. The tie is found behind any
# buffers and the input that hung on it is moved to the new source.
proc cut_tie {port source_net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set hanging $bterm
  while {1} {
    if {$net eq "NULL"} {
      $bterm connect $source_net
      return
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] > 1} {
      error "$port is driven by logic ([$inst getName]), not by a tie"
    }
    set hanging [lindex $inputs 0]
    set net [$hanging getNet]
  }
  $hanging disconnect
  $hanging connect $source_net
  if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  } elseif {[$net getName] eq $port} {
    # A tie that also holds other inputs stays, but its net must lose the port's name. A netlist
    # written from the layout would otherwise join it to the port, which then has two drivers.
    $net rename "[string map {[ _ ] {}} $port]_tie"
  }
}

# SCAN FLOPS BY CLOCK DOMAIN
foreach chain [required_setting SCAN_CHAINS] {
  lassign $chain index clock
  lappend chains_of($clock) $index
  set flops($clock) {}
}
set flop_count 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set clock [clock_domain $root]
  if {$clock eq ""} {
    error "scan flop [$inst getName] is clocked from $root, which no chain of SCAN_CHAINS takes"
  }
  lappend flops($clock) [list $inst {*}[center $inst]]
  incr flop_count
}

puts "Scan flops by clock: [join [lmap clock [lsort [array names flops]] {format "%s %d" $clock [llength $flops($clock)]}] {, }]"

# ORDER BY LOCATION
# A domain with several chains is cut into that many equal parts from west to east. Each chain
# then runs in bands of SCAN_BAND_HEIGHT from north to south, west to east and back in turn.
set band [to_dbu [required_setting SCAN_BAND_HEIGHT]]
set top [[$block getDieArea] yMax]
foreach clock [array names chains_of] {
  set members [lsort -integer -index 1 $flops($clock)]
  set parts [llength $chains_of($clock)]
  if {[llength $members] < $parts} {
    error "$clock has [llength $members] scan flops for $parts chains"
  }
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $members] / $parts}]
    set last [expr {($part + 1) * [llength $members] / $parts - 1}]
    set keyed {}
    foreach member [lrange $members $first $last] {
      lassign $member inst x y
      set row [expr {($top - $y) / $band}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    set chain_flops([lindex $chains_of($clock) $part]) [lmap member $ordered {lindex $member 0}]
  }
}

# STITCH
set record [open [required_setting SCAN_CHAIN_FILE] w]
puts $record "# chain position instance clock (each scan flop inverts: QN takes the complement of SI;\
  a partition stands in with its own chain number as partition:N)"
foreach chain [lsort -integer -index 0 [required_setting SCAN_CHAINS]] {
  lassign $chain index clock
  set source [port_net scan_in\[$index\]]
  set position 0
  foreach inst $chain_flops($index) {
    [$inst findITerm SI] connect $source
    set source [output_net [$inst findITerm QN] "scan_q_$index\_$position"]
    puts $record "$index $position [string map {\\ {}} [$inst getName]] $clock"
    incr position
  }
  cut_tie scan_out\[$index\] $source
}

# PARTITION CHAINS
# At the top each partition's chains run between scan_in and scan_out bits of their own.
foreach inst [$block getInsts] {
  if {![is_macro $inst] || [[$inst getMaster] getName] ne [setting PARTITION_MASTER]} {
    continue
  }
  regexp {u_port(\d+)} [$inst getName] -> column
  set per_partition [required_setting SCAN_PARTITION_CHAINS]
  for {set chain 0} {$chain < $per_partition} {incr chain} {
    set index [expr {$column * $per_partition + $chain}]
    set input [$inst findITerm scan_in\[$chain\]]
    set output [$inst findITerm scan_out\[$chain\]]
    if {![driven_from_port [$input getNet] scan_in\[$index\]]} {
      $input disconnect
      $input connect [port_net scan_in\[$index\]]
    }
    if {![reaches_port [$output getNet] scan_out\[$index\]]} {
      cut_tie scan_out\[$index\] [output_net $output "scan_q_$index\_partition"]
    }
    puts $record "$index 0 [$inst getName] partition:$chain"
  }
}
close $record

# SCAN ENABLE TREE
# Leaf buffers drive SCAN_EN_FANOUT enables each, in chain order so that every leaf serves a
# compact group, and each level above groups the level below the same way up to the port.
set buffer_master [[ord::get_db] findMaster [required_setting SCAN_EN_BUFFER]]
set loads {}
foreach chain [lsort -integer -index 0 [required_setting SCAN_CHAINS]] {
  foreach inst $chain_flops([lindex $chain 0]) {
    lappend loads [$inst findITerm SE]
  }
}
# Clock gates that synthesis added take scan_en on their test pin, so that shift clocks every flop.
# Timing-driven placement has buffered that net already. The gates join the scan_en tree in rows
# from south to north, and the placement buffers that fed them go.
set gate_pins {}
set old_buffers {}
foreach inst [$block getInsts] {
  if {![clock_gate_master [$inst getMaster]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![driven_from_port $net scan_en]} {
    continue
  }
  while {[set driver [net_driver $net]] ne ""} {
    lappend old_buffers [$driver getInst]
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  $iterm disconnect
  lassign [center $inst] x y
  lappend gate_pins [list $iterm $y $x]
}
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $gate_pins]] {
  lappend loads [lindex $entry 0]
}
set fanout [required_setting SCAN_EN_FANOUT]
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    # Buffers and their nets take different names: a netlist reader refuses a cell and a wire of one name.
    set name "${level}_[expr {$first / $fanout}]"
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_$name]
    set net [odb::dbNet_create $block scan_en_$name]
    [pin_of $buffer OUTPUT] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      $load connect $net
      lassign [center [$load getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [pin_of $buffer INPUT]
    incr buffers
  }
  set loads $drivers
  incr level
}
set enable [port_net scan_en]
foreach load $loads {
  $load connect $enable
}
set removed 0
set old_buffers [lsort -unique $old_buffers]
while {[llength $old_buffers]} {
  set kept {}
  foreach buffer $old_buffers {
    set net [[pin_of $buffer OUTPUT] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $buffer
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    } else {
      lappend kept $buffer
    }
  }
  if {[llength $kept] == [llength $old_buffers]} {
    break
  }
  set old_buffers $kept
}
global_connect

puts "Scan stitch: $flop_count flops in [llength [required_setting SCAN_CHAINS]] chains,\
 scan_en to them and [llength $gate_pins] clock gates through $buffers buffers on $level levels,\
 $removed placement buffers removed"
