source [file join [file dirname [info script]] common.tcl]

# LIBRARIES AND LAYOUT
# One corner a session: CORNER picks the platform's libraries for it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed [expr {[setting VIEW_STAGE place] eq "final"}]
if {$routed} {
  read_db [file join [required_setting RESULTS_DIR] 6_final.odb]
  set ::clock_tree_built 1
} else {
  read_db [file join [required_setting RESULTS_DIR] 3_place.odb]
}

# CONSTRAINTS
# The timing model counts the driving cell of the clock ports into every arc, which would hide
# hold at the top. The views are therefore written from a copy of the constraints without it.
set source [open [required_setting SDC_FILE]]
set view_sdc [file join [required_setting OBJECTS_DIR] views_[required_setting VIEW_NAME].sdc]
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $view_sdc

# ASYNCHRONOUS INPUTS
# These ports lead only to reset synchronizers, and the partition's own run bounds the way from them.
# The model leaves those paths out, so that the top bounds the way to the pin alone.
set_false_path -from [get_ports [required_setting VIEW_ASYNC_INPUTS]]

# PARASITICS
# The routed partition is timed on its extracted wires and its built tree.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef [file join [required_setting RESULTS_DIR] 6_final.spef]
} else {
  estimate_parasitics -placement
}

# VIEWS
# The top adds its own clock latency, so the model carries none.
set_clock_latency -source 0 [all_clocks]
set design [required_setting DESIGN_NAME]
write_timing_model -library_name ${design}_[required_setting VIEW_NAME] \
  [file join [required_setting RESULTS_DIR] ${design}_[required_setting VIEW_NAME].lib]
if {[required_setting VIEW_NAME] eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join [required_setting RESULTS_DIR] $design.lef]
}
