# BOUNDARY SLACK
# Worst slack of the paths that cross a partition boundary, one row a matched point. A path into a
# partition is keyed by the partition's input pin, a path out of it by the top endpoint that it
# reaches. The partition's clock and reset pins are left out: the clocks are no data, and the
# resets are bounded by a max delay into synchronizers, not by a check against a clock.
set boundary_skip_pins {core_clk rx_clk tx_clk core_rst_n rx_rst_n tx_rst_n}

proc boundary_path_row {direction key end} {
  return [list $direction $key [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [format %.1f [get_property $end slack]]]
}

proc write_boundary_slack {file partition_names delay skip_pins} {
  set rows {}
  set unconstrained 0
  set outputs {}
  foreach instance $partition_names {
    foreach pin [get_pins $instance/*] {
      set name [get_property $pin lib_pin_name]
      if {$name eq ""} {
        set name [lindex [split [get_full_name $pin] /] end]
      }
      regsub {\[\d+\]$} $name {} base
      if {$base in $skip_pins} continue
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
        continue
      }

      # A pin of a timing model ends its path, a hierarchical pin lies on it.
      if {[get_property $pin is_hierarchical]} {
        set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      }
      set worst ""
      foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        incr unconstrained
        continue
      }
      lappend rows [boundary_path_row in [get_full_name $pin] $worst]
    }
  }

  # Paths out of the partitions, the worst one to each endpoint.
  foreach end [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend rows [boundary_path_row out [get_full_name [get_property $end endpoint]] $end]
  }

  set handle [open $file w]
  puts $handle "direction\tkey\tstartpoint\tendpoint\tslack_ps"
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
  return [list [llength $rows] $unconstrained]
}
