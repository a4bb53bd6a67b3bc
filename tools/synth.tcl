set top ""
set out_dir ""
set sdc {}
set parameters {}
set blackboxes {}
set resets {}
set rtl_files {}
set record ""
set units 0
set keep 1
set gating 0
set gating_banks ""
set gating_enable ""
set power 0
foreach word $argv {
  if {[regexp {^(top|out|sdc|parameter|blackbox|reset|record|units|keep|gating|gating_banks|gating_enable|power)=(.+)$} $word -> key value]} {
    switch $key {
      top       { set top $value }
      out       { set out_dir $value }
      sdc       { lappend sdc $value }
      parameter { lappend parameters $value }
      blackbox  { lappend blackboxes $value }
      reset     { lappend resets $value }
      record    { set record $value }
      units     { set units $value }
      keep      { set keep $value }
      gating    { set gating $value }
      gating_banks { set gating_banks $value }
      gating_enable { set gating_enable $value }
      power     { set power $value }
    }
  } else {
    lappend rtl_files $word
  }
}
if {$top eq "" || $out_dir eq "" || ![llength $sdc] || ![llength $rtl_files]} {
  error "usage: synth.tcl top=T out=DIR sdc=FILE.. \[parameter=NAME=VALUE\] \[blackbox=MODULE\] \[reset=PORT\] \[record=FILE\] \[units=1\] \[keep=0\] \[gating=BITS gating_enable=PORT \[gating_banks=FILE\]\] \[power=WEIGHT\] FILES.."
}
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
# Slow corner, RVT first so that it sets the units; the SRAM views go last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x21.lib
read_liberty $libraries

# SLVT is left to timing repair after placement. Flops, latches and clock gates are RVT only.
# DFFHQx4 has no scan twin and SDF* are placed by the scan step, so neither is mapped here.
# The platform bars its weakest sizes in layout, and synthesis follows it.
set_dont_use {
  *_ASAP7_75t_SL
  DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L ICG*_ASAP7_75t_L SDF*_ASAP7_75t_L
  DFFHQx4_ASAP7_75t_R SDF*_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
}

# DESIGN
set read_options [list -top $top]
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
# The size report's run keeps every module apart but optimises over the borders, so that each cell
# carries the path of its unit. Its netlist is never laid out.
if {$units} {
  set_keep_hierarchy -all -across
}
read_rtl {*}$read_options $rtl_files
if {[llength $resets]} {
  set_reset_inputs $resets
}

# Registers keep their RTL names and values, so that the sign-off RTL check can pair them.
# keep=0 serves size studies only. Without the policy that check loses the merged registers
# of u_rx_parse and fails on all that reads them (run r36).
set_design_rules -same_polarity
if {$keep} {
  set_register_policy keep
  set_keep_registers
}

# CONSTRAINTS
foreach file $sdc {
  read_sdc -read_dir /opt/signoff $file
}

# Port budgets count from the registers' mean clock arrival, which is what ideal clocks give.
# Without a latency synthesis would take the tree's estimated depth off every output budget.
set_clock_latency 0 [all_clocks]

# CLOCK GATES
# Banks of at least $gating bits that share an enable get an ICGx1, never behind the RTL's own gates,
# and with gating_banks only the registers that its lines name. Synthesis ties the test pin of the
# gates it adds to test_mode, which would load a bank in capture while the RTL holds it, so the
# netlist is rewritten below to give them the scan enable instead.
set gate_cell ICGx1_ASAP7_75t_R
if {$gating > 0} {
  if {$gating_enable eq ""} {
    error "gating=$gating needs gating_enable=PORT for the test pin of the inferred gates"
  }
  set gating_options [list -cells $gate_cell -min_bits $gating -not_behind_gates]
  set banks {}
  if {$gating_banks ne ""} {
    set handle [open $gating_banks]
    foreach line [split [read $handle] \n] {
      set line [string trim [lindex [split $line #] 0]]
      if {$line ne ""} {
        lappend banks [lindex [split $line ,] 0]
      }
    }
    close $handle
    if {![llength $banks]} {
      error "$gating_banks names no register"
    }
  }
  set_clock_gating {*}$gating_options {*}$banks
}

# BUILD
# power=WEIGHT prices switching against area. Beside gating_banks it also groups a bank behind fewer
# gates, each with a tree of its own, where the flat run gives every eight bits a gate.
set build_options [list -stages $out_dir/stages]
if {$power > 0} {
  lappend build_options -power $power
}
synthesize {*}$build_options

# With gating the hints are written over the stages, and their hints.lec asks the job to take each
# inferred gate as the enable of its registers. The netlist is the same as without them.
if {$gating > 0} {
  write_hints $out_dir/stages
}

# RESULTS
write_netlist $out_dir/$top.v
if {$gating > 0} {
  set handle [open $out_dir/$top.v]
  set netlist [read $handle]
  close $handle
  set pattern "($gate_cell \\\\?clockgate\\\$_\\d+ +\\(\[^;\]*\\.SE\\()(\[^)\]*)\\)"
  set inferred [regsub -all $pattern $netlist "\\1$gating_enable)" netlist]
  set gates [regexp -all "\n *$gate_cell " $netlist]
  set own [regexp -all "\n *$gate_cell \[^(\]*\\.u_icg +\\(" $netlist]
  if {$inferred == 0 || $inferred + $own != $gates} {
    error "test pin moved to $gating_enable on $inferred inferred clock gates, with $own of the RTL among $gates"
  }
  set handle [open $out_dir/$top.v w]
  puts -nonewline $handle $netlist
  close $handle
  set handle [open $out_dir/clock_gates.txt w]
  puts $handle "clock gates $gates: $own of the RTL, $inferred inferred with the test pin on $gating_enable"
  close $handle
}
report_results -power > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv
if {$units} {
  write_netlist -flat -paths $out_dir/$top.units.v
}

# CELL COUNT RECORD
if {$record ne ""} {
  set handle [open $out_dir/results.txt]
  set results [read $handle]
  close $handle
  regexp {cells (\d+)} $results -> cells
  regexp {registers (\d+)} $results -> registers
  regexp {area ([0-9.]+)} $results -> area
  set line "$top cells $cells registers $registers area_um2 $area"
  foreach parameter $parameters {
    append line " $parameter"
  }
  set handle [open $record a]
  puts $handle $line
  close $handle
}
