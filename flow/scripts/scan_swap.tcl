source [file join [file dirname [info script]] common.tcl]

# SCAN TWINS
# A master with other pins cannot be swapped in place, so each flop is rebuilt under its own name
# with its twin's master and its nets joined again. SE and SI are left open here and joined when
# the chains are stitched after global placement.
set block [ord::get_db_block]
set swapped 0
set excluded 0

# Exceptions that name a flop go with the flop when it is rebuilt. They are written out here
# and applied again after the swap, when the names stand for the scan flops.
set constraints [file join [required_setting OBJECTS_DIR] scan_swap_constraints.sdc]
write_sdc -no_timestamp $constraints
set clocks_before [llength [all_clocks]]

foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    if {[scan_excluded $inst] && [string match DFF* [[$inst getMaster] getName]]} {
      incr excluded
    }
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

set handle [open $constraints]
set command ""
set exceptions 0
foreach line [split [read $handle] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(\S+)} $command -> word] &&
      $word in {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing}} {
    uplevel #0 $command
    incr exceptions
  }
  set command ""
}
close $handle
if {[llength [all_clocks]] != $clocks_before} {
  error "the scan swap lost a clock definition"
}

puts "Scan swap: $swapped flops take their scan twin, $excluded synchronizer flops stay plain,\
 $exceptions exceptions applied again"
if {$swapped == 0} {
  error "no flop was swapped for its scan twin"
}
