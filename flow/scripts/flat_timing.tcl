source [file join [file dirname [info script]] common.tcl]

# SETTINGS
set root [file normalize [file join [file dirname [info script]] .. ..]]
proc absolute {path} {
  return [file join [pwd] $path]
}
set started [clock seconds]
set top [setting FLAT_TOP [setting DESIGN_NAME mms_top]]
set partition_master [setting PARTITION_MASTER mms_port]
set mode [required_setting FLAT_MODE]
set corner [required_setting FLAT_CORNER]
set out [absolute [required_setting FLAT_OUT]]
file mkdir $out
file delete [file join $out figures.txt]

# LIBRARIES
# One corner a session: setup is judged at SS and hold at FF. The SRAM views are typical only,
# and the top's constraints derate them.
switch -- $corner {
  SS {
    set cell_libraries [required_setting WC_NLDM_LIB_FILES]
    set delay max
    set check setup
  }
  FF {
    set cell_libraries [required_setting BC_NLDM_LIB_FILES]
    set delay min
    set check hold
  }
  default {
    error "FLAT_CORNER is $corner, not SS or FF"
  }
}
foreach library $cell_libraries {
  read_liberty $library
}
foreach master [list [setting BANK_MASTER fakeram_256x128] [setting STORE_MASTER fakeram7_64x21]] {
  read_liberty [file join [required_setting PLATFORM_DIR] lib NLDM $master.lib]
}

# NETLISTS
# The partition enters as its routed netlist, so that its module is linked under every instance
# and no timing model stands in for it.
set top_results [file join $root build $top results asap7 $top base]
set partition_results [file join $root build $partition_master results asap7 $partition_master base]
set top_netlist [absolute [setting FLAT_TOP_NETLIST [file join $top_results 6_final.v]]]
set top_spef [absolute [setting FLAT_TOP_SPEF [file join $top_results 6_final.spef]]]
set partition_netlist [absolute [setting FLAT_PORT_NETLIST [file join $partition_results 6_final.v]]]
set partition_spef [absolute [setting FLAT_PORT_SPEF [file join $partition_results 6_final.spef]]]
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier $top

set partitions [get_cells -quiet -filter "ref_name == $partition_master" *]
if {![llength $partitions]} {
  error "$top has no instance of $partition_master"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    error "[get_full_name $partition] is linked as a black box, not as the module of $partition_netlist"
  }
}
set partition_names [lsort [lmap partition $partitions {get_full_name $partition}]]

# PARASITICS
read_spef $top_spef
foreach name $partition_names {
  read_spef -path $name $partition_spef
}

# Drivers left without parasitics, apart from those whose net has no load, such as unused outputs.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section unannotated
set unannotated {}
set partly_annotated {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ partially} $line]} {
    set section partly_annotated
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {[string first / $name] >= 0} {
      set others [expr {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]] - 1}]
    } else {
      set others [llength [get_pins -of_objects [get_nets -of_objects [get_ports $name]]]]
    }
    if {$others > 0} {
      lappend $section $name
    }
  }
}

# TOP CONSTRAINTS
# The level configs export SCAN_EN_FREE for layout. Unset here, the constraints hold scan_en in
# each mode, as sign-off does.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set top_sdc [file join $root constraints ${top}_$mode.sdc]

# The top's port budgets count from the mean clock arrival at its own registers, since in its own
# run the partitions are macros and no sinks. A copy of its constraints keeps that reference in
# the hierarchy too, so that flat timing judges the ports as the top's sign-off does.
set handle [open $top_sdc]
set text [read $handle]
close $handle
set helper {source /opt/signoff/sdc.tcl}
if {[string first $helper $text] < 0} {
  error "flat timing: $top_sdc does not source the sign-off helper"
}
set own_registers {
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {corner pins} [::clock_arrival::all_sinks $clock] {
      dict for {pin latency} $pins {
        if {[string first / [get_full_name [$pin instance]]] < 0} {
          dict set found $corner $pin $latency
        }
      }
    }
    return $found
  }
}
set flat_sdc [file join $out ${top}_${mode}_flat.sdc]
set handle [open $flat_sdc w]
puts $handle [string map [list $helper "$helper\n$own_registers"] $text]
close $handle
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# PARTITION CONSTRAINTS
# The partition's constraints are read into a separate interpreter whose commands only record
# what they are given. Clock, port delay, driver, load and derate commands describe the
# partition's own boundary, which the top's constraints replace in the hierarchy, and are
# left out. Exceptions are written once for each instance, with u_portN/ before every cell,
# pin and net name, each partition clock replaced by the top clock that reaches its pin, and
# each partition port replaced by the instance pin. A pin of a module cannot start or end a
# path, so -from and -to a port become -through that pin.
set boundary_commands {create_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_input_delay set_output_delay set_driving_cell set_load
  set_input_transition set_timing_derate}
set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay
  set_multicycle_path set_disable_timing}

proc record_constraints {file recorded} {
  set reader [interp create]
  $reader eval {
    set ::commands {}
    proc object {kind words} {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
          -filter { lappend options -filter [lindex $words [incr i]] }
          -quiet - -hierarchical { lappend options $word }
          -regexp - -nocase - -of_objects - -hsc { error "get_$kind $word is not carried into the hierarchy" }
          default { lappend patterns {*}$word }
        }
      }
      return [list @object $kind $options $patterns]
    }
    foreach kind {cells pins ports clocks nets} {
      proc get_$kind {args} "object $kind \$args"
    }
    proc all_inputs {args} { object ports {-filter {direction == input} *} }
    proc all_outputs {args} { object ports {-filter {direction == output} *} }
    proc all_clocks {} { object clocks * }
    proc at_mean_arrival {clock} { list -clock $clock }
    rename source real_source
    # The sign-off helper only places port delays, which are not carried over.
    proc source {file} {
      if {[file dirname [file normalize $file]] ne "/opt/signoff"} {
        uplevel #0 [list real_source $file]
      }
    }
  }
  foreach name $recorded {
    $reader eval [list proc $name {args} "lappend ::commands \[list $name \$args\]"]
  }
  $reader eval [list real_source $file]
  set commands [$reader eval {set ::commands}]
  interp delete $reader
  return $commands
}

proc is_object {word} {
  return [expr {[llength $word] == 4 && [lindex $word 0] eq "@object"}]
}

# The constraint text of one object for one instance of the partition.
proc instance_object {object instance clock_map} {
  lassign $object tag kind options patterns
  set names [lmap pattern $patterns {string cat $instance/ $pattern}]
  switch -- $kind {
    cells - pins - nets {
      return "\[get_$kind [list {*}$options $names]\]"
    }
    ports {
      return "\[get_pins [list {*}$options $names]\]"
    }
    clocks {
      set clocks {}
      foreach pattern $patterns {
        dict for {clock top_clock} [dict get $clock_map $instance] {
          if {[string match $pattern $clock] && $top_clock ni $clocks} {
            lappend clocks $top_clock
          }
        }
      }
      if {![llength $clocks]} {
        error "no partition clock matches $patterns"
      }
      return "\[get_clocks [list $clocks]\]"
    }
  }
}

# One exception for one instance: the words in their order, with port endpoints moved into
# the -through list ahead of or behind the given ones.
proc instance_exception {command instance clock_map} {
  lassign $command name words
  set head {}
  set starts {}
  set first_throughs {}
  set throughs {}
  set last_throughs {}
  set ends {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word -> edge side]} {
      set object [lindex $words [incr i]]
      if {![is_object $object]} {
        error "$name $word takes [list $object], which is no object"
      }
      set text [instance_object $object $instance $clock_map]
      if {[lindex $object 1] eq "ports" || $side eq "through"} {
        set through [list -${edge}through $text]
        switch -- $side {
          from { lappend first_throughs {*}$through }
          through { lappend throughs {*}$through }
          to { lappend last_throughs {*}$through }
        }
      } elseif {$side eq "from"} {
        lappend starts $word $text
      } else {
        lappend ends $word $text
      }
    } elseif {[is_object $word]} {
      lappend head [instance_object $word $instance $clock_map]
    } else {
      lappend head [list $word]
    }
  }
  return [join [list $name {*}$head {*}$starts {*}$first_throughs {*}$throughs {*}$last_throughs {*}$ends]]
}

set partition_sdc [absolute [setting FLAT_PORT_SDC [file join $root constraints ${partition_master}_$mode.sdc]]]
set commands [record_constraints $partition_sdc [concat $boundary_commands $exception_commands]]

# Partition clocks by the port that they are created on, and the top clock at that pin of each instance.
set clock_map {}
foreach name $partition_names {
  dict set clock_map $name {}
}
set left_out {}
set exceptions {}
foreach command $commands {
  lassign $command name words
  set objects {}
  foreach word $words {
    if {[is_object $word]} {
      lappend objects $word
    }
  }
  set kinds [lsort -unique [lmap object $objects {lindex $object 1}]]
  if {$name eq "create_clock"} {
    if {$kinds ne "ports" || [llength $objects] != 1 || [llength [lindex $objects 0 3]] != 1} {
      error "create_clock $words is not on one port of the partition"
    }
    set port [lindex $objects 0 3 0]
    set clock_name $port
    set at [lsearch -exact $words -name]
    if {$at >= 0} {
      set clock_name [lindex $words $at+1]
    }
    foreach instance $partition_names {
      set top_clocks [lmap clock [get_property [get_pins $instance/$port] clocks] {get_name $clock}]
      if {[llength $top_clocks] != 1} {
        error "$instance/$port carries [llength $top_clocks] clocks ($top_clocks), so partition clock $clock_name has no single top clock"
      }
      dict set clock_map $instance $clock_name [lindex $top_clocks 0]
    }
    dict incr left_out $name
  } elseif {$name in $boundary_commands} {
    dict incr left_out $name
  } elseif {$name eq "set_case_analysis" && $kinds eq "ports"} {
    # The top's case analysis reaches the partition's pins through the top's nets.
    dict incr left_out "set_case_analysis on ports"
  } elseif {$name in $exception_commands} {
    lappend exceptions $command
  } else {
    error "$partition_sdc: $name is not carried into the hierarchy"
  }
}

set exceptions_sdc [file join $out ${partition_master}_exceptions.sdc]
set handle [open $exceptions_sdc w]
puts $handle "# Exceptions of $partition_sdc for each instance of $partition_master in $top"
puts $handle "# Left out: [join [lmap {name count} $left_out {string cat "$name ($count)"}] {, }]"
foreach instance $partition_names {
  puts $handle "\n# [string toupper $instance]"
  puts $handle "# Clocks: [join [lmap {clock top_clock} [dict get $clock_map $instance] {string cat "$clock is $top_clock"}] {, }]"
  foreach command $exceptions {
    puts $handle [instance_exception $command $instance $clock_map]
  }
}
close $handle
read_sdc $exceptions_sdc

# CLOCK GATES IN SHIFT
# The timer can stop the rising clock edge at a clock gate whose SE or ENA is held at 1 by case
# analysis, which leaves every register behind the gate untimed in shift. The shift sessions
# therefore move the case analysis of scan_en and test_mode from the ports to their loads past
# buffers and inverters, and leave it off the test enable of every clock gate.
proc case_loads {port value} {
  set loads {}
  set nets [list [list [get_nets -of_objects [get_ports $port]] $value]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net level
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      # A partition input carries the net on under the same name inside the instance.
      if {[get_property $pin is_hierarchical]} {
        lappend nets [list [get_nets [get_full_name $pin]] $level]
        continue
      }
      set cell [get_cells -of_objects $pin]
      set library_cell [get_lib_cells -of_objects $cell]
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[get_property $library_cell is_buffer]} {
        lappend nets [list $output $level]
      } elseif {[get_property $library_cell is_inverter]} {
        lappend nets [list $output [expr {1 - $level}]]
      } else {
        lappend loads [list $pin $level]
      }
    }
  }
  return $loads
}

set gate_test_pin [setting FLAT_GATE_TEST_PIN SE]
set moved_case_loads 0
set freed_gate_pins 0
if {$mode eq "shift"} {
  foreach port {scan_en test_mode} {
    with_output_to_variable constant {report_constant [get_ports $port]}
    if {![regexp {case=([01])} $constant -> value]} {
      error "$port has no case analysis in $mode"
    }
    set held {0 {} 1 {}}
    foreach entry [case_loads $port $value] {
      lassign $entry pin level
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate] && [get_property $pin name] eq $gate_test_pin} {
        incr freed_gate_pins
      } else {
        dict lappend held $level $pin
      }
    }
    unset_case_analysis [get_ports $port]
    dict for {level pins} $held {
      if {[llength $pins]} {
        set_case_analysis $level $pins
        incr moved_case_loads [llength $pins]
      }
    }
  }
  puts "Flat timing $mode: case analysis of scan_en and test_mode moved to $moved_case_loads loads,\
    $freed_gate_pins clock gate $gate_test_pin pins left free"
}

# CLOCKED REGISTERS
# A register clock pin counts as clocked when a clock arrives at it with the transition that
# triggers the register, read from the register's own check arcs once for each library cell.
proc active_transition {pin} {
  with_output_to_variable text {report_edges -from $pin}
  set role {}
  foreach line [split $text \n] {
    if {[regexp {^\S.* -> \S+ (.+)$} $line -> role]} continue
    if {$role ne "width" && [regexp {^\s+(\^|v) -> } $line -> mark]} {
      return [expr {$mark eq "^" ? "rise" : "fall"}]
    }
  }
  error "[get_full_name $pin] has no check or clock-to-output arc"
}

set transitions {}
set register_pins 0
set clocked_pins 0
foreach pin [all_registers -clock_pins] {
  incr register_pins
  set library_cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![dict exists $transitions $library_cell]} {
    dict set transitions $library_cell [active_transition $pin]
  }
  set arrival [get_property $pin arrival_max_[dict get $transitions $library_cell]]
  if {[string is double -strict $arrival] && ![string match -nocase *inf* $arrival]} {
    incr clocked_pins
  }
}
puts "Flat timing $mode $corner: $clocked_pins of $register_pins register clock pins are clocked"

proc level_of {pin partition_names} {
  set name [get_full_name $pin]
  foreach partition $partition_names {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

# SLACK PER CLOCK
# One path a group, worst first; a group of recovery or gating checks counts with its clock.
proc clock_of {end} {
  set clock [get_property $end endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

set clock_slack {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
  set clock [clock_of $end]
  set slack [get_property $end slack]
  if {![dict exists $clock_slack $clock] || $slack < [dict get $clock_slack $clock]} {
    dict set clock_slack $clock $slack
  }
}
if {![dict size $clock_slack]} {
  error "no $check path was found"
}

# The same for the endpoints of each level, to set the partition's paths against its own run.
set level_slack {}
foreach level [concat top $partition_names] {
  if {$level eq "top"} {
    set ends [concat [get_cells -filter "is_hierarchical == 0" *] [all_outputs]]
  } else {
    set ends [get_cells $level/*]
  }
  foreach end [find_timing_paths -to $ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [clock_of $end]
    set slack [get_property $end slack]
    if {![dict exists $level_slack $clock $level] || $slack < [dict get $level_slack $clock $level]} {
      dict set level_slack $clock $level $slack
    }
  }
}

set failing {}
foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  if {$slack < 0 && (![dict exists $failing $endpoint] || $slack < [lindex [dict get $failing $endpoint] 1])} {
    dict set failing $endpoint [list [clock_of $end] $slack]
  }
}

# PARTITION BOUNDARY
# Paths through any pin of a partition instance: into it, out of it or across it.
set boundary_pins [get_pins [lmap name $partition_names {string cat $name /*}]]
set ranked {}
foreach end [find_timing_paths -through $boundary_pins -path_delay $delay -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack] {
  lappend ranked [list [get_property $end slack] $end]
}
set crossing [lmap entry [lrange [lsort -real -index 0 $ranked] 0 19] {lindex $entry 1}]

# Every crossing path, the worst one a partition pin or top endpoint, is written on request for the
# comparison with the top timed on the partition's Liberty views.
set boundary_table [setting FLAT_BOUNDARY_TABLE]
if {$boundary_table ne ""} {
  source [file join $root flow scripts boundary_slack.tcl]
  write_boundary_slack [absolute $boundary_table] $partition_names $delay $boundary_skip_pins
}

# CLOCK ARRIVAL
# Each sink's arrival at its active edge, earliest early and latest late, read from
# report_arrival as the sign-off helper reads it in the router. Clock gates are tree cells and
# no sinks. all_registers also gives the registers of clocks generated from this one, such
# as cfg_clk, which are counted apart.
set skew_clock [setting FLAT_SKEW_CLOCK core_clk]

proc sink_arrival {pin clock source_edge shift} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set mark [expr {$source_edge eq "rise" ? "^" : "v"}]
  set early {}
  set late {}
  foreach line [split $text \n] {
    if {[scan $line "(%s %1s) r %\[^:]:%s f %\[^:]:%s" name edge rise_early rise_late fall_early fall_late] != 6} {
      continue
    }
    if {$name ne $clock || $edge ne $mark} {
      continue
    }
    foreach value [list $rise_early $fall_early] {
      if {$value ne "---"} { lappend early [expr {$value - $shift}] }
    }
    foreach value [list $rise_late $fall_late] {
      if {$value ne "---"} { lappend late [expr {$value - $shift}] }
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Sinks of one clock by pin, each with its level and arrival, and the counts of clock gates and
# of sinks of generated clocks that were passed by.
proc clock_sinks {clock_name partition_names} {
  set clock_object [get_clocks $clock_name]
  set half_period [expr {[get_property $clock_object period] / 2.0}]
  set sinks {}
  set tree_cells 0
  set generated_sinks 0
  foreach {source_edge shift} [list rise 0.0 fall $half_period] {
    foreach pin [all_registers -${source_edge}_clock $clock_object -clock_pins] {
      set instance [get_cells -of_objects $pin]
      if {[get_property $instance is_clock_gate]} {
        incr tree_cells
        continue
      }
      if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        incr generated_sinks
        continue
      }
      set arrival [sink_arrival $pin $clock_name $source_edge $shift]
      if {![llength $arrival]} {
        error "report_arrival gives no $clock_name arrival at [get_full_name $pin]"
      }
      set group [level_of $pin $partition_names]
      if {$group eq "top" && ([get_property $instance is_memory] || [get_property $instance is_macro])} {
        set group sram
      }
      dict set sinks [get_full_name $pin] [list $group {*}$arrival]
    }
  }
  if {![dict size $sinks]} {
    error "$clock_name reaches no register"
  }
  return [list $sinks $tree_cells $generated_sinks]
}

lassign [clock_sinks $skew_clock $partition_names] sinks tree_cells generated_sinks

# The receive and transmit clocks of the partitions, each held to its own spread and insertion.
set domain_clocks {}
foreach pattern [setting FLAT_DOMAIN_CLOCKS {p*_rx_clk p*_tx_clk}] {
  foreach clock [get_clocks -quiet $pattern] {
    lappend domain_clocks [get_name $clock]
  }
}
set domain_clocks [lsort -unique $domain_clocks]
if {![llength $domain_clocks]} {
  error "no clock matches FLAT_DOMAIN_CLOCKS"
}
set domain_sinks {}
foreach clock $domain_clocks {
  dict set domain_sinks $clock [lindex [clock_sinks $clock $partition_names] 0]
}

# Sinks of the skew schedule keep their offset, so they are left out of the spread. A row names
# its sink by instance and pin, or by the pin alone. Rows of the partition's level stand for the
# same sink in every instance. Rows of a receive or transmit clock are kept apart for that clock,
# and rows of other clocks are passed by. A scheduled pin that is no sink, such as a clock select
# input, is listed apart.
set schedule [setting FLAT_SKEW_TABLE]
set offset_sinks {}
set domain_offsets {}
set scheduled_points {}
if {$schedule ne ""} {
  set schedule [absolute $schedule]
  set handle [open $schedule]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set header [lmap word [split [lindex $lines 0] ,] {string trim $word}]
  if {"sink" ni $header} {
    error "$schedule has no sink column"
  }
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} continue
    set row {}
    foreach key $header value [split $line ,] {
      dict set row $key [string trim $value]
    }
    set row_clock [expr {[dict exists $row clock] ? [dict get $row clock] : $skew_clock}]
    if {$row_clock eq $skew_clock} {
      set row_sinks $sinks
    } elseif {$row_clock in $domain_clocks} {
      set row_sinks [dict get $domain_sinks $row_clock]
    } else {
      continue
    }
    set name [dict get $row sink]
    if {[dict exists $row pin] && [dict get $row pin] ne ""} {
      set name $name/[dict get $row pin]
    }
    set level [expr {[dict exists $row level] ? [dict get $row level] : $top}]
    if {$level eq $partition_master} {
      set names [lmap instance $partition_names {string cat $instance/ $name}]
    } elseif {$level eq $top} {
      set names [list $name]
    } else {
      error "$schedule names level $level, which is neither $top nor $partition_master"
    }
    foreach name $names {
      if {[dict exists $row_sinks $name] && $row_clock eq $skew_clock} {
        lappend offset_sinks $name
      } elseif {[dict exists $row_sinks $name]} {
        dict lappend domain_offsets $row_clock $name
      } elseif {[llength [get_pins -quiet $name]]} {
        lappend scheduled_points $name
      } else {
        error "$schedule names $name, which is no pin of $top"
      }
    }
  }
}

set groups {}
set insertion {}
dict for {pin entry} $sinks {
  lassign $entry group early late
  set insertion [expr {$insertion eq "" ? $late : max($insertion, $late)}]
  if {$pin in $offset_sinks} continue
  dict incr groups $group
  set middle [expr {($early + $late) / 2.0}]
  foreach {key value function} [list $group,early $early min $group,late $late max all,early $early min all,late $late max \
      all,low $middle min all,high $middle max] {
    if {[dict exists $groups $key]} {
      set value [tcl::mathfunc::$function $value [dict get $groups $key]]
    }
    dict set groups $key $value
  }
}

# Insertion is the latest late arrival over every sink of the clock, the spread runs from the
# earliest early to the latest late arrival over the sinks without an offset.
set domains {}
foreach clock $domain_clocks {
  set offsets [expr {[dict exists $domain_offsets $clock] ? [dict get $domain_offsets $clock] : {}}]
  set counted 0
  set sink_levels {}
  set early {}
  set late {}
  set insertion_late {}
  dict for {pin entry} [dict get $domain_sinks $clock] {
    lassign $entry group sink_early sink_late
    set insertion_late [expr {$insertion_late eq "" ? $sink_late : max($insertion_late, $sink_late)}]
    if {$pin in $offsets} continue
    incr counted
    dict incr sink_levels $group
    set early [expr {$early eq "" ? $sink_early : min($early, $sink_early)}]
    set late [expr {$late eq "" ? $sink_late : max($late, $sink_late)}]
  }
  if {!$counted} {
    error "every sink of $clock has a scheduled offset"
  }
  dict set domains $clock [dict create sinks $counted offsets [llength $offsets] levels $sink_levels \
    early $early late $late spread [expr {$late - $early}] insertion $insertion_late]
}

# REPORTS
set report_file [file join $out timing.rpt]
set handle [open $report_file w]
puts $handle "Flat timing of $top, $mode mode, $corner corner, $check"
puts $handle "Top: $top_netlist with $top_spef"
puts $handle "Partition: $partition_netlist with $partition_spef on [join $partition_names {, }]"
puts $handle "Drivers with loads and without parasitics: [llength $unannotated] ([join [lrange $unannotated 0 19] {, }])"
puts $handle "Drivers with parasitics on part of the net: [llength $partly_annotated] ([join [lrange $partly_annotated 0 19] {, }])\n"
set levels [concat top $partition_names]
puts $handle "Worst $check slack (ps) by clock, overall and by the level of the endpoint"
puts $handle [format "%-12s %9s %9s [join [lmap level $levels {format %9s $level}]]" clock slack failing]
dict for {clock slack} $clock_slack {
  set count [llength [lsearch -all -exact -index 0 [dict values $failing] $clock]]
  set by_level {}
  foreach level $levels {
    if {[dict exists $level_slack $clock $level]} {
      lappend by_level [format %9.1f [dict get $level_slack $clock $level]]
    } else {
      lappend by_level [format %9s -]
    }
  }
  puts $handle [format "%-12s %9.1f %9d [join $by_level]" $clock $slack $count]
}
puts $handle "\nFailing endpoints, worst first"
if {![dict size $failing]} {
  puts $handle none
}
set failing_ranked [lsort -real -index 2 [lmap {endpoint entry} $failing {list $endpoint {*}$entry}]]
foreach entry [lrange $failing_ranked 0 19] {
  lassign $entry endpoint clock slack
  puts $handle [format "%9.1f  %-10s %s" $slack $clock $endpoint]
}
if {[llength $failing_ranked] > 20} {
  puts $handle "and [expr {[llength $failing_ranked] - 20}] more"
}
puts $handle "\nWorst paths through partition pins"
puts $handle [format "%9s  %-10s %-10s %-10s %s" slack from to clock "startpoint -> endpoint"]
foreach end $crossing {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  puts $handle [format "%9.1f  %-10s %-10s %-10s %s -> %s" [get_property $end slack] \
    [level_of $start $partition_names] [level_of $finish $partition_names] [clock_of $end] \
    [get_full_name $start] [get_full_name $finish]]
}
puts $handle "\n$skew_clock arrival at the sinks, earliest early and latest late (ps)"
puts $handle [format "%-10s %7s %9s %9s %9s" group sinks earliest latest spread]
foreach group [lsort [lsearch -all -inline -not [dict keys $groups] *,*]] {
  set early [dict get $groups $group,early]
  set late [dict get $groups $group,late]
  puts $handle [format "%-10s %7d %9.1f %9.1f %9.1f" $group [dict get $groups $group] $early $late [expr {$late - $early}]]
}
puts $handle [format "%-10s %7d %9.1f %9.1f %9.1f" all [expr {[dict size $sinks] - [llength $offset_sinks]}] \
  [dict get $groups all,early] [dict get $groups all,late] [expr {[dict get $groups all,late] - [dict get $groups all,early]}]]
puts $handle [format "Spread of the middle between early and late, without the derates: %.1f" \
  [expr {[dict get $groups all,high] - [dict get $groups all,low]}]]
puts $handle "\nSinks of the skew schedule, outside the spread"
if {![llength $offset_sinks]} {
  puts $handle "none"
}
foreach pin $offset_sinks {
  lassign [dict get $sinks $pin] group early late
  puts $handle [format "%9.1f %9.1f  %s" $early $late $pin]
}
if {[llength $scheduled_points]} {
  puts $handle "Scheduled pins that are no $skew_clock sinks: [join $scheduled_points {, }]"
}

puts $handle "\nReceive and transmit clocks at their sinks, earliest early and latest late (ps)"
puts $handle [format "%-10s %7s %7s %9s %9s %9s %9s  %s" clock sinks offset earliest latest spread insertion levels]
dict for {clock domain} $domains {
  puts $handle [format "%-10s %7d %7d %9.1f %9.1f %9.1f %9.1f  %s" $clock [dict get $domain sinks] \
    [dict get $domain offsets] [dict get $domain early] [dict get $domain late] [dict get $domain spread] \
    [dict get $domain insertion] [join [lmap {level count} [dict get $domain levels] {string cat $level " " $count}] {, }]]
}
puts $handle ""
close $handle

# The worst path through partition pins and the worst failing path, in full.
if {[llength $crossing]} {
  set worst [lindex $crossing 0]
  report_checks -from [get_property $worst startpoint] -through $boundary_pins \
    -to [get_property $worst endpoint] -path_delay $delay -format full_clock_expanded -digits 1 >> $report_file
}
if {[llength $failing_ranked]} {
  set endpoint [lindex $failing_ranked 0 0]
  set endpoint [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
  report_checks -to $endpoint -path_delay $delay -format full_clock_expanded -digits 1 >> $report_file
}

set handle [open [file join $out arrivals.tsv] w]
puts $handle "pin\tgroup\tearly_ps\tlate_ps\toffset"
dict for {pin entry} $sinks {
  lassign $entry group early late
  puts $handle [format "%s\t%s\t%.1f\t%.1f\t%d" $pin $group $early $late [expr {$pin in $offset_sinks}]]
}
close $handle

# FIGURES
set figures [list \
  mode $mode corner $corner check $check \
  top_netlist $top_netlist top_parasitics $top_spef \
  partition_netlist $partition_netlist partition_parasitics $partition_spef \
  partitions [llength $partition_names] top_constraints $top_sdc partition_constraints $partition_sdc \
  partition_exceptions [llength $exceptions] skew_table [expr {$schedule eq "" ? "none" : $schedule}] \
  unannotated_drivers [llength $unannotated] partly_annotated_drivers [llength $partly_annotated]]
dict for {clock slack} $clock_slack {
  lappend figures slack_$clock [format %.1f $slack]
}
lappend figures worst_slack [format %.1f [tcl::mathfunc::min {*}[dict values $clock_slack]]]
lappend figures failing_endpoints [dict size $failing]
lappend figures boundary_paths [llength $crossing]
lappend figures boundary_worst_slack [expr {[llength $crossing] ? [format %.1f [get_property [lindex $crossing 0] slack]] : "none"}]
lappend figures skew_clock $skew_clock tree_cells $tree_cells generated_clock_sinks $generated_sinks
lappend figures sinks [dict size $sinks] offset_sinks [llength $offset_sinks]
foreach group [lsort [lsearch -all -inline -not [dict keys $groups] *,*]] {
  lappend figures sinks_$group [dict get $groups $group] \
    arrival_min_$group [format %.1f [dict get $groups $group,early]] \
    arrival_max_$group [format %.1f [dict get $groups $group,late]]
}
lappend figures arrival_min [format %.1f [dict get $groups all,early]]
lappend figures arrival_max [format %.1f [dict get $groups all,late]]
lappend figures spread [format %.1f [expr {[dict get $groups all,late] - [dict get $groups all,early]}]]
lappend figures middle_spread [format %.1f [expr {[dict get $groups all,high] - [dict get $groups all,low]}]]
lappend figures insertion [format %.1f $insertion]
lappend figures domain_clocks [join $domain_clocks ,]
dict for {clock domain} $domains {
  lappend figures sinks_$clock [dict get $domain sinks] \
    arrival_min_$clock [format %.1f [dict get $domain early]] \
    arrival_max_$clock [format %.1f [dict get $domain late]] \
    spread_$clock [format %.1f [dict get $domain spread]] \
    insertion_$clock [format %.1f [dict get $domain insertion]]
}
lappend figures register_clock_pins $register_pins clocked_register_pins $clocked_pins
lappend figures case_loads_moved $moved_case_loads gate_test_pins_freed $freed_gate_pins
lappend figures elapsed_s [expr {[clock seconds] - $started}]

set figures_file [file join $out figures.txt]
set handle [open $figures_file w]
foreach {key value} $figures {
  puts $handle "$key $value"
}
close $handle
puts "Flat timing $mode $corner: worst $check slack [dict get $figures worst_slack] ps,\
  [dict size $failing] failing endpoints, $skew_clock spread [dict get $figures spread] ps,\
  insertion [dict get $figures insertion] ps; $figures_file"
