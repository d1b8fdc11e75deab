source flow/stage_slack.tcl
estimate_parasitics -placement
report_stage_slack placed

# Clock wires priced as M5, where the tree is routed, in place of the platform's mean over all layers
set_wire_rc -clock -layer M5

# Clock ports drive their root multiplexers directly. Each gets a buffer of its own, as every port that
# switches needs one, and the tree starts behind it.
set block [ord::get_db_block]
foreach port {core_clk smp_clk hclk scan_clk} {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name ${port}_port_buffer \
      -net_name ${port}_port
  }
}

# Macro clock gates of the scheduled groups leave the tree. The clock scripts hang each on a chain of its own after
# the tree is built, so balancing them against the registers here would be undone.
source flow/skew_schedule.tcl
set detached 0
foreach entry $skew_schedule {
  lassign $entry group query
  foreach pin [get_pins $query] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 948 "[get_full_name $pin] is not driven by its clock gate"
    }
    [[$driver getInst] findITerm CLK] disconnect
    incr detached
  }
}
utl::info FLW 949 "$detached macro clock gates taken off the tree for their chains"
