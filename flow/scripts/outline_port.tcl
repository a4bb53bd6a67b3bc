source [file join [file dirname [info script]] common.tcl]

# CELL AREA
# The scan swap is known exactly, so the outline is set from the area with the scan twins counted.
# The tree, hold buffers, repair and taps then grow it by OUTLINE_GROWTH on the way to the routed figure.
set cell_area 0.0
set scan_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set cell_area [expr {$cell_area + [cell_area_um2 $inst]}]
  set scan_area [expr {$scan_area + [scan_area_um2 $inst]}]
  incr cell_count
}

# OUTLINE
# The width is fixed by the column pitch of the top, and the height follows from the area. The
# core is held to whole sites and rows, and to an even number of rows so that both rails of the
# outer rows are the same at the south and north edges.
set site [find_site [required_setting PLACE_SITE]]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set margin [required_setting OUTLINE_MARGIN]
set utilization [expr {[required_setting OUTLINE_UTILIZATION] / 100.0}]
set growth [required_setting OUTLINE_GROWTH]

set die_width [snap_down [required_setting OUTLINE_WIDTH] $site_width]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$scan_area * $growth / $utilization / $core_width}]
set core_height [snap_up $core_height [expr {2 * $row_height}]]
# A later revision of the same block keeps the outline that integration already holds.
if {[setting OUTLINE_DIE_HEIGHT] ne ""} {
  set core_height [expr {[setting OUTLINE_DIE_HEIGHT] - 2 * $margin}]
}
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set core_area [expr {$core_width * $core_height}]
puts [format "Outline: %d cells, %.1f um2 synthesized (%.1f%% of the core), %.1f um2 with scan (%.1f%%),\
 %.1f%% expected routed, core %.3f x %.3f um, die %s" $cell_count $cell_area [expr {100 * $cell_area / $core_area}] \
  $scan_area [expr {100 * $scan_area / $core_area}] [expr {100 * $scan_area * $growth / $core_area}] \
  $core_width $core_height $::env(DIE_AREA)]
