source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] boundary_slack.tcl]

# SETTINGS
set root [file normalize [file join [file dirname [info script]] .. ..]]
proc absolute {path} {
  return [file join [pwd] $path]
}
set started [clock seconds]
set top [setting MODEL_TOP [setting DESIGN_NAME mms_top]]
set partition_master [setting PARTITION_MASTER mms_port]
set mode [required_setting MODEL_MODE]
set corner [required_setting MODEL_CORNER]
set out [absolute [required_setting MODEL_OUT]]
file mkdir $out
file delete [file join $out figures.txt]

# LIBRARIES
# The partition's Liberty view of the same corner stands in for its netlist, as the chip will
# time it. The SRAM views are typical only, and the top's constraints derate them.
switch -- $corner {
  SS {
    set cell_libraries [required_setting WC_NLDM_LIB_FILES]
    set view slow
    set delay max
    set check setup
  }
  FF {
    set cell_libraries [required_setting BC_NLDM_LIB_FILES]
    set view fast
    set delay min
    set check hold
  }
  default {
    error "MODEL_CORNER is $corner, not SS or FF"
  }
}
set top_results [setting MODEL_TOP_RESULTS [file join $root build $top results asap7 $top base]]
set partition_results [setting MODEL_PORT_RESULTS [file join $root build $partition_master results asap7 $partition_master base]]
set partition_view [absolute [setting MODEL_PORT_LIB [file join $partition_results ${partition_master}_$view.lib]]]
set top_netlist [absolute [setting MODEL_TOP_NETLIST [file join $top_results 6_final.v]]]
set top_spef [absolute [setting MODEL_TOP_SPEF [file join $top_results 6_final.spef]]]
foreach file [list $partition_view $top_netlist $top_spef] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
foreach library $cell_libraries {
  read_liberty $library
}
foreach master [list [setting BANK_MASTER fakeram_256x128] [setting STORE_MASTER fakeram7_64x21]] {
  read_liberty [file join [required_setting PLATFORM_DIR] lib NLDM $master.lib]
}
read_liberty $partition_view

# NETLIST AND PARASITICS
read_verilog $top_netlist
link_design $top
set partitions [get_cells -quiet -filter "ref_name == $partition_master" *]
if {![llength $partitions]} {
  error "$top has no instance of $partition_master"
}
foreach partition $partitions {
  if {[get_property $partition is_hierarchical]} {
    error "[get_full_name $partition] is linked as a module, not as the Liberty cell of $partition_view"
  }
}
set partition_names [lsort [lmap partition $partitions {get_full_name $partition}]]
read_spef $top_spef

# Drivers left without parasitics, apart from those whose net has no load, such as unused outputs.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ partially} $line]} {
    break
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[string first / $name] >= 0} {
    set others [expr {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]] - 1}]
  } else {
    set others [llength [get_pins -of_objects [get_nets -of_objects [get_ports $name]]]]
  }
  if {$others > 0} {
    incr unannotated
  }
}

# CONSTRAINTS
# The top's constraints as sign-off reads them, after the tree, with scan_en held in each mode.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set top_sdc [file join $root constraints ${top}_$mode.sdc]
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# BOUNDARY
set boundary_file [file join $out boundary.tsv]
lassign [write_boundary_slack $boundary_file $partition_names $delay $boundary_skip_pins] rows unconstrained
if {!$rows} {
  error "no $check path crosses a partition boundary"
}

set worst {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
  lappend worst [get_property $end slack]
}

# FIGURES
set figures [list mode $mode corner $corner check $check \
  top_netlist $top_netlist top_parasitics $top_spef partition_view $partition_view top_constraints $top_sdc \
  partitions [llength $partition_names] unannotated_drivers $unannotated \
  boundary_rows $rows unconstrained_partition_inputs $unconstrained \
  worst_slack [format %.1f [tcl::mathfunc::min {*}$worst]] \
  elapsed_s [expr {[clock seconds] - $started}]]
set handle [open [file join $out figures.txt] w]
foreach {key value} $figures {
  puts $handle "$key $value"
}
close $handle
puts "Model timing $mode $corner: $rows boundary rows, worst $check slack [dict get $figures worst_slack] ps; $boundary_file"
