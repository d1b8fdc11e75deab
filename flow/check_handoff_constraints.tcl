# Hand-off constraints of one mode and corner, read by the timer with the hand-off netlist and parasitics alone
source flow/kit_views.tcl
source flow/reset_arcs.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set kind [dict get {slow SS fast FF typical TT} $corner]

# Cell views of this corner. The sequential views come from the run-time copy that handoff.mk makes.
read_kit_liberty $kind "" $::env(SEQUENTIAL_DIR)

read_verilog $::env(NETLIST)
link_design vmg_top
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Nothing unconstrained. A register whose clock pin case analysis holds still is stopped on purpose (in shift, the
# SRAMs, whose clock comes from core_clk alone), and an asynchronous input has a bound instead of an input delay.
set stopped {}
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict set stopped [get_full_name [get_cells -of_objects $pin]] 1
  }
}
proc bounded {name} {
  set port [get_ports -quiet $name]
  expr {[llength $port] && [llength [find_timing_paths -from $port -path_delay max -group_path_count 1]]}
}
set failed 0
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set names [lrange $finding 1 end]
  set open [lmap name $names {
    expr {[dict exists $stopped [file dirname $name]] || [bounded $name] ? [continue] : $name}
  }]
  if {[llength $open] || ![llength $names]} {
    puts "FAIL [regsub {^Warning: } [lindex $finding 0] {}] [join [lrange $open 0 9] {, }]"
    set failed 1
  } else {
    puts "[lindex $finding 0] All are stopped by case analysis or bounded: [join [lrange $names 0 3] {, }]"
  }
}

# Worst slack of each interface, from its input ports and to its output ports
set interfaces {
  samples {smp_valid smp_sof smp_eof smp_track[*] smp_data[*] smp_ready}
  records {rec_ready rec_valid rec_data[*]}
  fabric {hresetn hsel htrans[*] hwrite hsize[*] hready haddr[*] hwdata[*] hrdata[*] hreadyout hresp}
  test {scan_mode scan_en scan_in[*] scan_out[*]}
  resets {core_rst_n smp_rst_n}
}
set timed {}
proc port_slack {ports side direction} {
  global timed
  set worst ""
  foreach port [get_ports $ports] {
    if {[get_property $port direction] ne $direction} continue
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths $from_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      dict set timed [get_full_name $port] 1
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
puts [format "%-8s %10s %10s %10s %10s   (ps)" interface "in setup" "in hold" "out setup" "out hold"]
dict for {interface ports} $interfaces {
  set row {}
  foreach direction {input output} {
    foreach side {max min} {
      set slack [port_slack $ports $side $direction]
      lappend row [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
      if {$slack ne "" && $slack < 0} {
        set failed 1
      }
    }
  }
  puts [format "%-8s %10s %10s %10s %10s" $interface {*}$row]
}

# In capture scan_en switches under scan_clk: it falls after the last shift edge, for the capture edge, and rises
# after the capture edge, for the next shift edge. Its worst setup and hold at either edge, into the scan flops'
# enables and into the clock gates' test enables apart. Each of the eight figures must exist.
proc enable_pin {cell} {
  lmap pin [get_pins -of_objects $cell] { expr {[get_property $pin lib_pin_name] eq "SE" ? $pin : [continue]} }
}
if {$mode eq "capture"} {
  set enables {scan {} gate {}}
  foreach cell [get_cells *] {
    set master [get_name [get_property $cell liberty_cell]]
    if {[string match SDFH* $master]} {
      dict lappend enables scan {*}[enable_pin $cell]
    } elseif {[string match ICG* $master]} {
      dict lappend enables gate {*}[enable_pin $cell]
    }
  }
  foreach {enable_kind title} {scan "scan enables" gate "clock-gate test enables"} {
    set pins [dict get $enables $enable_kind]
    if {![llength $pins]} {
      puts "FAIL no $title in the hand-off netlist"
      set failed 1
      continue
    }
    foreach {edge when} {fall "falling, into capture" rise "rising, back to shift"} {
      set row {}
      foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -${edge}_from [get_ports scan_en] -to $pins -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
          puts "FAIL scan_en $edge has no $check check into the $title"
          set failed 1
          continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {$slack < 0} {
          set failed 1
        }
        lappend row [format "%s %.1f ps at %s" $check $slack [get_full_name [get_property $path endpoint]]]
      }
      puts "worst scan_en $when, to [llength $pins] $title: [join $row {; }]"
    }
  }
}

# Ports without a timed path, clocks aside, for the exit test to hold the model to
set untimed [lsort [lmap port [get_ports *] {
  set name [get_full_name $port]
  expr {[dict exists $timed $name] || $name in {core_clk smp_clk hclk scan_clk} ? [continue] : $name}
}]]
set channel [open $::env(UNTIMED) w]
puts $channel [join $untimed \n]
close $channel
puts "not timed: [join $untimed {, }]"

# Worst slack against the last sign-off run of the same mode and corner
package require json
set figures {}
if {[file exists $::env(SIGNOFF_REPORT)]} {
  set channel [open $::env(SIGNOFF_REPORT)]
  set figures [dict get [json::json2dict [read $channel]] figures]
  close $channel
}
foreach {side check} {max setup min hold} {
  set key ${check}_slack_${mode}_${kind}_ns
  if {![dict exists $figures $key]} {
    puts "FAIL $::env(SIGNOFF_REPORT) gives no $key"
    set failed 1
    continue
  }
  set ours [worst_slack -$side]
  set theirs [expr {[dict get $figures $key] * 1000}]
  set gap [expr {$ours - $theirs}]
  puts [format "worst %s slack: %.1f ps here, %.1f ps in sign-off (%+.1f)" $check $ours $theirs $gap]
  if {$ours < 0} {
    set failed 1
  }
}

# Reset paths, for the exit test to hold the model's reset arcs to. The bounds of the resets come off on the way,
# so this is timed last.
set synchronized [synchronized_outputs $asynchronous_resets]
set reset_figures [dict merge [reset_checks $reset_ports] [output_slacks $synchronized] [reset_delays $reset_ports]]
set channel [open $::env(RESETS) w]
dict for {key value} $reset_figures {
  puts $channel [concat $key [expr {$value eq "-" ? "-" : [format %.3f $value]}]]
}
close $channel
set measured [lmap value [dict values $reset_figures] { expr {$value eq "-" ? [continue] : $value} }]
puts "reset paths: [llength $measured] figures, outputs behind the reset synchronizers: [join $synchronized {, }]"

if {$failed} {
  puts "FAIL $::env(SDC) with the hand-off netlist at $corner"
  exit 1
}
puts "PASS $::env(SDC) with the hand-off netlist at $corner: nothing unconstrained, every slack positive"
