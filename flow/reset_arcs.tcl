# Reset paths at the block's ports, timed the same way on the hand-off netlist and on the timing model

set reset_ports {core_rst_n smp_rst_n hresetn}
set asynchronous_resets {core_rst_n smp_rst_n}

# Worst slack of the checks that each reset input meets at the registers of each clock, "-" where it has none
proc reset_checks {ports} {
  set figures {}
  foreach port $ports {
    foreach clock [all_clocks] {
      foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -from [get_ports $port] -to $clock -path_delay $side]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
        dict set figures [list check $port [get_name $clock] $check] $slack
      }
    }
  }
  return $figures
}

# Worst setup and hold slack at each of the outputs
proc output_slacks {ports} {
  set figures {}
  foreach port $ports {
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
      dict set figures [list output $port $check] $slack
    }
  }
  return $figures
}

# Latest and earliest delay from each reset input to each output that it reaches. The bounds and false paths of
# the resets are taken off first, so this comes last in a session.
proc reset_delays {ports} {
  foreach port $ports {
    unset_path_exceptions -from [get_ports $port]
  }
  set figures {}
  foreach port $ports {
    foreach side {max min} {
      foreach path [find_timing_paths -from [get_ports $port] -to [all_outputs] -path_delay $side -unconstrained \
          -group_path_count 1000 -endpoint_path_count 1] {
        set points [get_property $path points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        dict set figures [list delay $port [get_full_name [get_property $path endpoint]] $side] $delay
      }
    }
  }
  return $figures
}

# Outputs that the reset synchronizers reach, where the model's clock-to-output arcs carry reset paths. Only flat
# timing can tell them.
proc synchronized_outputs {ports} {
  set asynchronous {}
  foreach pin [all_registers -async_pins] {
    dict set asynchronous [get_full_name $pin] 1
  }
  set synchronizers {}
  foreach path [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[dict exists $asynchronous [get_full_name $endpoint]]} {
      lappend synchronizers [get_cells -of_objects $endpoint]
    }
  }
  if {![llength $synchronizers]} {
    return {}
  }
  set outputs {}
  foreach side {max min} {
    foreach path [find_timing_paths -from $synchronizers -to [all_outputs] -path_delay $side -group_path_count 1000 \
        -endpoint_path_count 1] {
      dict set outputs [get_full_name [get_property $path endpoint]] 1
    }
  }
  lsort [dict keys $outputs]
}
