source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN INPUT BUFFERS
# The port buffers of the flow leave out inputs held by case analysis, as the scan inputs are in
# functional mode, and sign-off asks for a buffer at every port that switches. Each scan input
# that drives anything other than one buffer gets one beside its pin, kept from later repair.
set port_buffer_master [[ord::get_db] findMaster [required_setting SCAN_IN_BUFFER]]
if {$port_buffer_master eq "NULL"} {
  error "SCAN_IN_BUFFER [setting SCAN_IN_BUFFER] has no LEF view"
}
set added 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $port_buffer_master} {
    continue
  }
  set name scan_in_buffer_[string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set inner [odb::dbNet_create $block ${name}_out]
  foreach load $loads {
    $load connect $inner
  }
  [pin_of $buffer INPUT] connect $net
  [pin_of $buffer OUTPUT] connect $inner
  set box [lindex [$bterm getBPins] 0]
  set pin_box [$box getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  incr added
}
global_connect
puts "Scan stitch: $added scan inputs buffered"
