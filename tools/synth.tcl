set top ""
set out_dir ""
set sdc ""
set parameters {}
set blackboxes {}
set resets {}
set rtl_files {}
set record ""
set units 0
set keep 1
foreach word $argv {
  if {[regexp {^(top|out|sdc|parameter|blackbox|reset|record|units|keep)=(.+)$} $word -> key value]} {
    switch $key {
      top       { set top $value }
      out       { set out_dir $value }
      sdc       { set sdc $value }
      parameter { lappend parameters $value }
      blackbox  { lappend blackboxes $value }
      reset     { lappend resets $value }
      record    { set record $value }
      units     { set units $value }
      keep      { set keep $value }
    }
  } else {
    lappend rtl_files $word
  }
}
if {$top eq "" || $out_dir eq "" || $sdc eq "" || ![llength $rtl_files]} {
  error "usage: synth.tcl top=T out=DIR sdc=FILE \[parameter=NAME=VALUE\] \[blackbox=MODULE\] \[reset=PORT\] \[record=FILE\] \[units=1\] \[keep=0\] FILES.."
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
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, which is what ideal clocks give.
# Without a latency synthesis would take the tree's estimated depth off every output budget.
set_clock_latency 0 [all_clocks]

# BUILD
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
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
