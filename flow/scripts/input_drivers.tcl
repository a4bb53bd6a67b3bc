source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] boundary_slack.tcl]

# ROUTED TOP
read_db [file join [required_setting RESULTS_DIR] 6_final.odb]
set partition_master [setting PARTITION_MASTER mms_port]
set out [required_setting INPUT_DRIVERS_FILE]

# DRIVERS OF THE PARTITION INPUTS
# The master of the cell that drives each data input of every partition instance. Clock and reset
# pins are left out, and so are tie cells, which drive no timed path.
set masters {}
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set name [[$iterm getMTerm] getName]
    regsub {\[\d+\]$} $name {} base
    if {$base in $boundary_skip_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    if {$driver eq ""} {
      error "[$inst getName]/$name has no driving cell at the top"
    }
    if {[string match -nocase tie* $driver]} continue
    dict incr masters $driver
    incr pins
  }
}
if {!$pins} {
  error "no instance of $partition_master has a driven data input"
}

set handle [open $out w]
puts $handle [lsort [dict keys $masters]]
close $handle
puts "Partition inputs: $pins driven by [dict size $masters] masters; $out"
dict for {master count} $masters {
  puts [format "%6d %s" $count $master]
}
