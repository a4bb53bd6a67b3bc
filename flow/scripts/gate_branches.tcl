source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] skew_schedule.tcl]

# INPUTS
# One corner a session: setup at ENA is read at SS (WC), hold at FF (BC).
if {[setting CORNERS] ne ""} {
  error "CORNERS is [setting CORNERS]; gated branches are read one corner a session, so run with CORNERS= CORNER=WC or BC"
}
set corner [required_setting CORNER]
if {$corner ni {WC BC}} {
  error "CORNER is $corner; gated branches are read at WC (setup) or BC (hold)"
}
set delay [expr {$corner eq "BC" ? "min" : "max"}]
set results [required_setting RESULTS_DIR]
set output [required_setting GATE_REPORT]
file delete -force $output
file mkdir [file dirname $output]

# LAYOUT
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $results 6_final.odb]
set ::clock_tree_built 1
read_sdc [required_setting FLOW_SDC]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file join $results 6_final.spef]
set block [ord::get_db_block]

# CLOCK GATES
set gates {}
foreach inst [$block getInsts] {
  if {[clock_gate_master [$inst getMaster]]} {
    dict set gates [$inst getName] [dict create domain none registers {} early "" late ""]
  }
}

# REGISTERS
# Each register sink goes to the gate in front of it, or to the free registers of its clock.
# Scheduled sinks keep an offset of their own and are neither.
set scheduled {}
foreach row [skew_schedule_rows] {
  dict set scheduled [dict get $row sink]/[dict get $row pin] 1
}
set free {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set clock_object [get_clocks $clock]
  if {[$clock_object is_virtual]} {
    continue
  }
  set waveform [lmap time [$clock_object waveform] {sta::time_sta_ui $time}]
  foreach {edge_option edge} {-rise_clock ^ -fall_clock v} {
    foreach pin [all_registers $edge_option $clock_object -edge_triggered -clock_pins] {
      if {![clock_sink $pin] || [dict exists $scheduled [get_full_name $pin]]} {
        continue
      }
      set arrival [edge_arrivals $pin $clock $edge]
      if {![llength $arrival]} {
        continue
      }
      set time [lindex $waveform [expr {$edge eq "v"}]]
      set sink [list [get_full_name [$pin instance]] [expr {[lindex $arrival 0] - $time}] \
        [expr {[lindex $arrival 1] - $time}]]
      set gate [clock_gate_of $pin]
      if {$gate eq ""} {
        dict lappend free $clock $sink
        continue
      }
      set entry [dict get $gates $gate]
      if {[dict get $entry domain] ni [list none $clock]} {
        error "registers of two clocks, [dict get $entry domain] and $clock, are behind $gate"
      }
      dict set entry domain $clock
      dict lappend entry registers $sink
      dict set gates $gate $entry
    }
  }
}

# Earliest early and latest late arrival of a list of sinks
proc arrival_range {sinks} {
  return [list [lindex [lsort -real -index 1 $sinks] 0 1] [lindex [lsort -real -index 2 $sinks] end 2]]
}

proc slack_text {pin} {
  set slack [get_property $pin slack_$::delay]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return none
  }
  return [format %.1f $slack]
}

# REPORT
set handle [open $output w]
puts $handle "kind,name,domain,corner,registers,banks,clock_pin_early_ps,clock_pin_late_ps,earliest_ps,latest_ps,enable_slack_ps,data_slack_ps"
# The layout keeps the escapes of the netlist (g_row\[0\]), synthesis lists the names without them.
set names [lsort -dictionary [dict keys $gates]]
set inferred 0
set worst_enable {}
foreach gate $names {
  set entry [dict get $gates $gate]
  set name [string map {\\ {}} $gate]
  set kind [expr {[string match {clockgate$_*} $name] ? "inferred" : "rtl"}]
  if {$kind eq "inferred"} {
    incr inferred
  }
  set domain [dict get $entry domain]
  set registers [dict get $entry registers]
  set enable [slack_text [get_pins $gate/ENA]]
  if {$enable ne "none" && (![dict exists $worst_enable $domain] || $enable < [dict get $worst_enable $domain])} {
    dict set worst_enable $domain $enable
  }
  if {![llength $registers]} {
    puts $handle [format "%s,%s,none,%s,0,-,-,-,-,-,%s,none" $kind $name $corner $enable]
    continue
  }

  set clock_pin [edge_arrivals [get_pins $gate/CLK] $domain ^]
  if {![llength $clock_pin]} {
    error "$domain does not reach $gate/CLK"
  }
  set time [lindex [lmap time [[get_clocks $domain] waveform] {sta::time_sta_ui $time}] 0]
  lassign [arrival_range $registers] earliest latest

  set banks {}
  set data "none"
  foreach sink $registers {
    set register [lindex $sink 0]
    set bank [register_bank $register]
    if {$bank ni $banks} {
      lappend banks $bank
    }
    set d_pin [get_pins -quiet $register/D]
    if {$d_pin ne ""} {
      set slack [slack_text $d_pin]
      if {$slack ne "none" && ($data eq "none" || $slack < $data)} {
        set data $slack
      }
    }
  }
  puts $handle [format "%s,%s,%s,%s,%d,%s,%.1f,%.1f,%.1f,%.1f,%s,%s" $kind $name $domain $corner [llength $registers] \
    [join [lsort $banks] " "] [expr {[lindex $clock_pin 0] - $time}] [expr {[lindex $clock_pin 1] - $time}] \
    $earliest $latest $enable $data]
}

foreach clock [lsort [dict keys $free]] {
  lassign [arrival_range [dict get $free $clock]] earliest latest
  puts $handle [format "free,-,%s,%s,%d,-,-,-,%.1f,%.1f,-,-" $clock $corner [llength [dict get $free $clock]] \
    $earliest $latest]
}
puts $handle [format "# %d gates (%d inferred, %d of the RTL), %d domains with free registers" [llength $names] \
  $inferred [expr {[llength $names] - $inferred}] [dict size $free]]
close $handle

# SUMMARY
# Per domain: gates, the span of their branches against the free registers, worst enable slack.
set check [expr {$corner eq "BC" ? "hold" : "setup"}]
foreach clock [lsort [dict keys $free]] {
  lassign [arrival_range [dict get $free $clock]] free_early free_late
  set count 0
  set branch_sinks {}
  dict for {gate entry} $gates {
    if {[dict get $entry domain] eq $clock} {
      incr count
      lappend branch_sinks {*}[dict get $entry registers]
    }
  }
  if {!$count} {
    puts [format "Gated branches %s %s: no gates, free registers %.1f to %.1f ps" $corner $clock $free_early $free_late]
    continue
  }
  lassign [arrival_range $branch_sinks] branch_early branch_late
  puts [format "Gated branches %s %s: %d gates, %d registers at %.1f to %.1f ps, free registers %.1f to %.1f ps,\
    worst ENA %s %s ps" $corner $clock $count [llength $branch_sinks] $branch_early $branch_late $free_early $free_late \
    $check [expr {[dict exists $worst_enable $clock] ? [dict get $worst_enable $clock] : "none"}]]
}
puts "Gated branches written to $output"
