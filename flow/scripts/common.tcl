# SETTINGS
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc required_setting {name} {
  set value [setting $name]
  if {$value eq ""} {
    error "$name is not set in the level's config.mk"
  }
  return $value
}

# UNITS
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {int(floor($value / double($grid) + 1e-9)) * $grid}]
}

proc snap_up {value grid} {
  return [expr {int(ceil($value / double($grid) - 1e-9)) * $grid}]
}

# NAMES
# Bus bits sort by their index, so that a bus lies in order along an edge.
proc bit_order {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
  set by_base [string compare $base_a $base_b]
  if {$by_base != 0} {
    return $by_base
  }
  if {$index_a eq ""} { set index_a -1 }
  if {$index_b eq ""} { set index_b -1 }
  return [expr {$index_a - $index_b}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# MASTERS
proc cell_area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name is in no library"
}

proc is_tap {inst} {
  return [string match [setting TAP_CELL_NAME TAPCELL*] [[$inst getMaster] getName]]
}

# SCAN
proc scan_excluded {inst} {
  return [matches_any [$inst getName] [setting SCAN_EXCLUDE]]
}

# The mux-D scan twin of a plain flop, or "" for a cell that keeps its master. SCAN_SWAP pairs the
# prefix of each plain flop with that of its twin; drive and threshold voltage carry over.
proc scan_twin {inst} {
  set master_name [[$inst getMaster] getName]
  foreach pair [setting SCAN_SWAP] {
    lassign $pair plain scan
    if {[string match "${plain}x*" $master_name] && ![scan_excluded $inst]} {
      set twin [[ord::get_db] findMaster $scan[string range $master_name [string length $plain] end]]
      if {$twin eq "NULL"} {
        error "$master_name of [$inst getName] has no scan twin in the libraries"
      }
      return $twin
    }
  }
  return ""
}

# Area that a cell will take once the scan swap is done.
proc scan_area_um2 {inst} {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    return [cell_area_um2 $inst]
  }
  return [expr {[to_um [$twin getWidth]] * [to_um [$twin getHeight]]}]
}

proc is_scan_flop {inst} {
  foreach pair [setting SCAN_SWAP] {
    if {[string match "[lindex $pair 1]*" [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# CLOCK DOMAINS
# The clock of a register is named after what drives its clock pin, found by walking back through
# buffers, inverters and clock gates: an input port, or else the first other cell (a divider
# register or a clock multiplexer).
proc clock_gate_master {master} {
  return [string match ICG* [$master getName]]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Whether a net is driven from the port, or reaches it, through buffers and inverters only.
proc driven_from_port {net port} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || [llength [set inputs [signal_inputs [$driver getInst]]]] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && ![is_macro $inst] && [llength [signal_inputs $inst]] == 1} {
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
  return 0
}

proc clock_root {clock_iterm} {
  set net [$clock_iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[clock_gate_master [$inst getMaster]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$inst getName]
    }
  }
  error "clock of [[$clock_iterm getInst] getName] not traced within 100 cells"
}

proc clock_domain {root} {
  foreach chain [setting SCAN_CHAINS] {
    if {[string match [lindex $chain 1] $root]} {
      return [lindex $chain 1]
    }
  }
  return ""
}

# TOP GEOMETRY
# Partitions sit in columns along the south edge, each with its reassembly column above it, and
# the strip of stream registers and register files runs along the north edge. The outline and
# the macro placement both take their positions from here.
proc top_geometry {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set partition [$db findMaster [required_setting PARTITION_MASTER]]
  set bank [$db findMaster [required_setting BANK_MASTER]]
  set store [$db findMaster [required_setting STORE_MASTER]]
  foreach master [list $partition $bank $store] name {PARTITION_MASTER BANK_MASTER STORE_MASTER} {
    if {$master eq "NULL"} {
      error "$name [setting $name] has no LEF view"
    }
  }

  # Partitions and columns keep to a grid that holds whole sites and whole M3 and M5 pitches,
  # so that the tracks inside a partition continue those of the top.
  set grid [required_setting TOP_ALIGN_GRID]
  set row [required_setting TOP_ROW_HEIGHT]
  set pitch [required_setting TOP_COLUMN_PITCH]
  set columns [required_setting TOP_COLUMNS]
  set halo [required_setting MACRO_HALO]

  set partition_width [to_um [$partition getWidth]]
  set partition_height [to_um [$partition getHeight]]
  set bank_width [to_um [$bank getWidth]]
  set bank_height [to_um [$bank getHeight]]
  set store_width [to_um [$store getWidth]]
  set store_height [to_um [$store getHeight]]

  set partition_y [required_setting TOP_PARTITION_Y]
  # SRAM pins lie on M4 tracks only when the macro's y keeps to MACRO_Y_GRID.
  set macro_grid [required_setting MACRO_Y_GRID]
  set band_y [snap_up [expr {$partition_y + $partition_height + [required_setting TOP_BAND_GAP]}] $macro_grid]
  set strip_y [snap_up [expr {$band_y + $bank_height + $halo}] $row]

  # The strip holds the cells named in TOP_STRIP_CELLS at TOP_STRIP_UTILIZATION.
  set strip_area 0.0
  foreach inst [$block getInsts] {
    if {![is_macro $inst] && [matches_any [$inst getName] [setting TOP_STRIP_CELLS]]} {
      set strip_area [expr {$strip_area + [scan_area_um2 $inst]}]
    }
  }
  set width [expr {$columns * $pitch}]
  set strip_height [expr {$strip_area / ([required_setting TOP_STRIP_UTILIZATION] / 100.0) / $width}]
  set strip_height [snap_up [expr {max($strip_height, [required_setting TOP_STRIP_MIN])}] $row]
  # A later revision of the same top keeps the outline that integration already holds.
  if {[setting TOP_STRIP_HEIGHT] ne ""} {
    set strip_height [setting TOP_STRIP_HEIGHT]
  }
  set margin [required_setting OUTLINE_MARGIN]
  set height [snap_up [expr {$strip_y + $strip_height + $margin}] $row]

  set geometry [dict create width $width height $height margin $margin \
    partition_y $partition_y band_y $band_y strip_y $strip_y strip_height $strip_height \
    strip_area $strip_area]
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {$column * $pitch}]
    set partition_x [snap_down [expr {$left + ($pitch - $partition_width) / 2.0}] $grid]
    set bank0_x [snap_up [expr {$left + [required_setting TOP_BANK_INSET]}] $grid]
    set bank1_x [snap_down [expr {$left + $pitch - [required_setting TOP_BANK_INSET] - $bank_width}] $grid]
    set store_x [snap_down [expr {$bank1_x - $halo - $store_width}] $grid]
    set store_y [snap_down [expr {$band_y + $bank_height - $store_height}] $macro_grid]
    dict set geometry column $column [dict create \
      partition [list $partition_x $partition_y R0] \
      bank0 [list $bank0_x $band_y MY] \
      bank1 [list $bank1_x $band_y R0] \
      store [list $store_x $store_y R0]]
  }
  return $geometry
}
