source [file join [file dirname [info script]] common.tcl]

# INPUTS
# Gating is judged at the slow corner only, so CORNERS must be empty and CORNER WC.
if {[setting CORNERS] ne ""} {
  error "CORNERS is [setting CORNERS]; the bank slacks are measured at one corner, so run with CORNERS= CORNER=WC"
}
if {[required_setting CORNER] ne "WC"} {
  error "CORNER is [setting CORNER]; the bank slacks are measured at the slow corner (WC)"
}
set design [required_setting DESIGN_NAME]
set results [required_setting RESULTS_DIR]
set output [required_setting BANK_SLACK_FILE]
file delete -force $output
file mkdir [file dirname $output]

# LAYOUT
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $results 6_final.odb]
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc [required_setting FLOW_SDC]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file join $results 6_final.spef]

# CLOCK OF EACH REGISTER
# A master clock also reaches the registers of the clocks generated from it (core_clk those of
# cfg_clk at the top), so generated clocks claim their registers first. Any other register that
# two clocks reach keeps the first and is counted.
set clocks [concat [get_clocks -quiet -filter "is_generated == 1" *] [get_clocks -quiet -filter "is_generated == 0" *]]
if {[llength $clocks] != [llength [all_clocks]]} {
  error "[llength [all_clocks]] clocks, of which [llength $clocks] are sorted by is_generated"
}
set clock_of {}
set also_of {}
set shared 0
set generated_shared 0
foreach clock $clocks {
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    if {[dict exists $clock_of $name]} {
      if {[get_property [get_clocks [dict get $clock_of $name]] is_generated]} {
        incr generated_shared
      } else {
        incr shared
        dict set also_of $name [get_name $clock]
      }
      continue
    }
    dict set clock_of $name [get_name $clock]
  }
}

# BANKS
# A bank is a register name with its bit indices and the cell suffix of synthesis taken off
# (u_tx_merge.pre_slot_data[3][17]$_DFFE_PP_ is in u_tx_merge.pre_slot_data). The partition
# instances at the top and the SRAMs have no D pin and are left out.
set banks {}
set unclocked 0
foreach cell [all_registers -cells] {
  set d_pin [get_pins -quiet [get_full_name $cell]/D]
  if {$d_pin eq ""} continue
  set name [string map {\\ {}} [get_full_name $cell]]
  regsub {\$.*$} $name {} bank
  regsub -all {\[[0-9]+\]} $bank {} bank
  set clock [expr {[dict exists $clock_of [get_full_name $cell]] ? [dict get $clock_of [get_full_name $cell]] : "none"}]
  if {$clock eq "none"} {
    incr unclocked
  }
  set slack [get_property $d_pin slack_max]
  if {![dict exists $banks $bank]} {
    dict set banks $bank [dict create clock $clock flops 0 slack INF worst "" clocks [list $clock]]
  }
  set entry [dict get $banks $bank]
  dict incr entry flops
  foreach reaching [list $clock [expr {[dict exists $also_of [get_full_name $cell]] ? [dict get $also_of [get_full_name $cell]] : $clock}]] {
    if {$reaching ni [dict get $entry clocks]} {
      dict lappend entry clocks $reaching
    }
  }
  if {$slack ne "INF" && ([dict get $entry slack] eq "INF" || $slack < [dict get $entry slack])} {
    dict set entry slack $slack
    dict set entry worst $name
  }
  dict set banks $bank $entry
}
if {![dict size $banks]} {
  error "no register with a D pin in $design"
}

set handle [open $output w]
puts $handle "bank,clock,flops,worst_d_slack_ps,worst_flop"
foreach bank [lsort [dict keys $banks]] {
  set entry [dict get $banks $bank]
  set slack [dict get $entry slack]
  puts $handle [format "%s,%s,%d,%s,%s" $bank [join [dict get $entry clocks] +] [dict get $entry flops] \
    [expr {$slack eq "INF" ? "none" : [format %.1f $slack]}] [dict get $entry worst]]
}
close $handle
puts "Bank slacks of $design at SS: [dict size $banks] banks, $unclocked registers without a clock,\
  $generated_shared of a generated clock also reached by its master, $shared reached by two clocks, in $output"
