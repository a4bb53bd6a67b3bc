# CLOCK ARRIVALS
# Arrival of the register's own clock edge at a pin, early and late, as the timer reports it.
proc edge_arrivals {pin clock_name edge} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set early ""
  set late ""
  foreach {-> name mark values} [regexp -all -inline {\((\S+) ([\^v])\) ([^\n]*)} $text] {
    if {$name ne $clock_name || $mark ne $edge} {
      continue
    }
    foreach {-> min max} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $values] {
      set early [expr {$early eq "" ? $min : min($early, $min)}]
      set late [expr {$late eq "" ? $max : max($late, $max)}]
    }
  }
  if {$early ne ""} {
    return [list $early $late]
  }
  if {![regexp {\(\S+ [\^v]\)} $text]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return {}
}

# Clock gates are cells of the tree, and partitions are timed flat elsewhere, so neither is a
# sink. SRAM clock pins are sinks.
proc clock_sink {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} {
    error "register [get_full_name [$pin instance]] is not in the layout"
  }
  if {[clock_gate_master [$inst getMaster]]} {
    return 0
  }
  return [expr {![is_macro $inst] || [string match fakeram* [[$inst getMaster] getName]]}]
}

# GATED BRANCHES
# The clock gate whose GCLK reaches a register clock pin through buffers and inverters, or "" for
# a pin that the tree reaches without a gate.
proc clock_gate_of {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm eq "NULL"} {
    error "no pin [get_full_name $pin] in the layout"
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[clock_gate_master [$cell getMaster]]} {
      return [$cell getName]
    }
    set inputs [signal_inputs $cell]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock of [get_full_name $pin] not traced within 100 cells"
}

# A bank is a register name with its bit indices and the cell suffix of synthesis taken off, as
# in the bank slacks of power_banks.tcl.
proc register_bank {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} bank
  regsub -all {\[[0-9]+\]} $bank {} bank
  return $bank
}
