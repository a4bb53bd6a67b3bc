source [file join [file dirname [info script]] common.tcl]

# PLACEMENT
# Each instance finds its column from the digit in its name (u_port<N>, u_reasm<N>).
set block [ord::get_db_block]
set geometry [top_geometry]
set halo [to_dbu [required_setting MACRO_HALO]]
set placed 0

foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq [setting PARTITION_MASTER] && [regexp {u_port(\d+)} $name -> column]} {
    set slot partition
  } elseif {$master eq [setting BANK_MASTER] && [regexp {u_reasm(\d+).*u_bank([01])} $name -> column bank]} {
    set slot bank$bank
  } elseif {$master eq [setting STORE_MASTER] && [regexp {u_reasm(\d+)} $name -> column]} {
    set slot store
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
  lassign [dict get $geometry column $column $slot] x y orientation

  $inst setOrient $orientation
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "Macro %-32s %-16s at %9.3f %9.3f %s" $name $master $x $y $orientation]
  incr placed
}

if {$placed == 0} {
  error "no macro was found to place"
}
