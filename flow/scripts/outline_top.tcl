source [file join [file dirname [info script]] common.tcl]

# OUTLINE
# Width from the four columns, height from the partitions, the SRAM band and the strip.
set geometry [top_geometry]
set width [dict get $geometry width]
set height [dict get $geometry height]
set margin [dict get $geometry margin]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Outline: die %s, band at %.3f, strip at %.3f is %.3f um high for %.1f um2 of cells" \
  $::env(DIE_AREA) [dict get $geometry band_y] [dict get $geometry strip_y] \
  [dict get $geometry strip_height] [dict get $geometry strip_area]]
