# The core loses the top tenth of its rows and the cells stay where they are, so that the same
# cells stand on a smaller core.
read_db $::env(SHRINK_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 10}]
set top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $cut} {
    odb::dbRow_destroy $row
  } else {
    set top [expr {max($top, [$box yMax])}]
  }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
puts "Core cut from [$core yMax] to $top"
write_db $::env(SHRINK_FILE)
