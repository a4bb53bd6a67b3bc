source [file join [file dirname [info script]] common.tcl]

# The routed database of the level, or the one that LEGAL_ODB names
read_db [setting LEGAL_ODB [file join [required_setting RESULTS_DIR] 6_final.odb]]

# BAD INPUT
# LEGAL_OVERLAP moves the first two standard cells of one row onto each other, for the check's
# own test.
if {[setting LEGAL_OVERLAP 0]} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_macro $inst] && ![is_tap $inst] && [[$inst getMaster] getType] eq "CORE"} {
      lappend cells $inst
    }
    if {[llength $cells] == 2} {
      break
    }
  }
  lassign [[lindex $cells 0] getLocation] x y
  [lindex $cells 1] setLocation $x $y
  puts "Moved [[lindex $cells 1] getName] onto [[lindex $cells 0] getName]"
}

check_placement -verbose
puts "Placement of [[ord::get_db_block] getName]: legal"
