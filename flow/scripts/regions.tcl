source [file join [file dirname [info script]] common.tcl]

# EDGE REGISTERS
# Each entry of PLACE_REGIONS is {name edge from to depth patterns}: the cells whose names match
# the patterns are fenced into a band of the given depth (um) along the south or north edge of the
# core, between the shares from..to of its width. Fences are closed to all other cells, so a band
# is sized to its registers alone.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach entry [setting PLACE_REGIONS] {
  lassign $entry name edge from to depth patterns
  set x0 [expr {[$core xMin] + round($from * [$core dx])}]
  set x1 [expr {[$core xMin] + round($to * [$core dx])}]
  if {$edge eq "south"} {
    set y0 [$core yMin]
    set y1 [expr {[$core yMin] + [to_dbu $depth]}]
  } else {
    set y0 [expr {[$core yMax] - [to_dbu $depth]}]
    set y1 [$core yMax]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  set members 0
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [matches_any [$inst getName] $patterns]} {
      $group addInst $inst
      set area [expr {$area + [cell_area_um2 $inst]}]
      incr members
    }
  }
  if {$members == 0} {
    error "region $name takes no cell"
  }
  puts [format "Region %s: %d cells, %.1f um2 in %.1f um2 along the %s edge" $name $members $area \
    [expr {[to_um [expr {$x1 - $x0}]] * $depth}] $edge]
}
