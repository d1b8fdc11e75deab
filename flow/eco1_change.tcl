# Release 1.3: THRESH.second_pass_marginal, connected in metal from release 1.2's spare cells. Reads the routed
# database of release 1.2, changes only connections, and writes the changed database, a DEF for routing and the
# list of nets whose pins changed.

read_db $::env(BASE_ODB)
source flow/spare_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_nets [dict create]
set edits {}
set untouchable {}

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1301 "no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[cell $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1302 "$name/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 1303 "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Moves one pin to a net, and notes both nets as changed
proc hook {name pin net} {
  set iterm [[cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1304 "$name has no pin $pin"
  }
  set old [$iterm getNet]
  foreach object [list [cell $name] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::untouchable $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
  lappend ::edits [list $name $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# A spare cell must still be on its cluster's tie net before it is used
proc spare {cluster kind {index 0}} {
  set name ${::spare_prefix}${cluster}_${kind}_${index}
  set inst [cell $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
    if {![string match "*_tie_lo" [[$iterm getNet] getName]]} {
      utl::error FLW 1305 "spare $name is in use already"
    }
  }
  return $name
}

# Leaf net of a clock tree below a driver pin that is nearest to a cell, walking through the tree's buffers
proc clock_leaf_near {driver pin target} {
  set best ""
  set best_distance 1e9
  set todo [list [pin_net $driver $pin]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]]} {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {[string match "SDFH*" [[$inst getMaster] getName]]} {
        set d [distance $inst [cell $target]]
        if {$d < $best_distance} {
          set best $net
          set best_distance $d
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1306 "no register below $driver/$pin"
  }
  return $best
}

# The block's nets that the change reads
set hresetn [[[cell input15] findITerm Y] getNet]
if {[[[cell input15] findITerm A] getNet] ne [[$block findBTerm hresetn] getNet]} {
  utl::error FLW 1307 "input15 is not the hresetn input buffer"
}
set regs u_config.u_ahb_regs
set cdc u_config.u_settings_cdc
set slots u_slot_control

# THRESH read select, low when a read of THRESH is in its data phase: the term that selects rewrite[11] for
# hrdata[27]
set read_gate [[[pin_net output138 A] getFirstOutput] getInst]
set rewrite11 [pin_net "$regs.rewrite\[11\]\$_SDFF_PP0_" QN]
set thresh_read_n ""
foreach {data select} {A2 A1 B2 B1} {
  if {[[$read_gate findITerm $data] getNet] eq $rewrite11} {
    set thresh_read_n [[$read_gate findITerm $select] getNet]
  }
}
if {$thresh_read_n eq ""} {
  utl::error FLW 1308 "the read term of rewrite\[11\] was not found"
}

# Spare flops: the staged bit, the committed bit and the held bit on hclk, each on the leaf of its register's clock
# gate; the core's copy and the two slot copies on the core clock where they stand, with a load enable in front.
set staged [spare c03 flop]
set committed [spare c10 flop]
set held [spare c16 flop]
set core [spare c09 flop]
set copy0 [spare c15 flop]
set copy1 [spare c02 flop]

hook $staged CLK [clock_leaf_near $regs.u_thresholds_clock_gate.u_icg GCLK $staged]
hook $committed CLK [clock_leaf_near $cdc.u_commit_clock_gate.u_icg GCLK $committed]
hook $held CLK [clock_leaf_near $cdc.u_transfer_clock_gate.u_icg GCLK $held]

set staged_n [new_net eco1_staged_n]
set committed_n [new_net eco1_committed_n]
set held_n [new_net eco1_held_n]
set core_n [new_net eco1_core_n]
set copy0_n [new_net eco1_copy0_n]
set copy1_n [new_net eco1_copy1_n]
hook $staged QN $staged_n
hook $committed QN $committed_n
hook $held QN $held_n
hook $core QN $core_n
hook $copy0 QN $copy0_n
hook $copy1 QN $copy1_n

# THRESH write: staged <= hresetn & hwdata[31], on the THRESH clock gate, which is open during hresetn. Both ports
# arrive too early for the hold budget at the late gated clock: hwdata[31] gets a buffer, an inverter pair and a
# pair of NAND2 gates with joined inputs beside the port and a buffer at the flop, and hresetn an inverter pair, a
# NAND2 pair and a NOR2 pair. With less, the hand-off model's hold check of hresetn, set by this flop, lay 10.7 ps
# below flat timing at the slow corner.
proc delay_chain {data name stages} {
  set step 0
  foreach {cluster kind index} $stages {
    set gate [spare $cluster $kind $index]
    set next [new_net ${name}_[incr step]]
    hook $gate A $data
    if {$kind in {nand2 nor2}} {
      hook $gate B $data
    }
    hook $gate Y $next
    set data $next
  }
  return $data
}

set write_data [delay_chain [[$block findBTerm hwdata\[31\]] getNet] eco1_hwdata31 {c04 buf 0 c04 inv 0 c04 inv 1 c04 nand2 0 c04 nand2 1 c03 buf 0}]
set write_reset [delay_chain $hresetn eco1_hresetn {c03 inv 0 c03 inv 1 c03 nand2 0 c03 nand2 1 c03 nor2 0 c03 nor2 1}]
set gate [spare c03 and2]
set staged_d [new_net eco1_staged_d]
hook $gate A $write_reset
hook $gate B $write_data
hook $gate Y $staged_d
hook $staged D $staged_d

# THRESH read: hrdata[31] = THRESH read & staged, through a port buffer, in place of the tie cell. The tie cell stays,
# on a net of its own, as one more spare.
set gate [spare c04 nor2]
set buffer [spare c05 buf]
set tie [[[[$block findBTerm hrdata\[31\]] getNet] getFirstOutput] getInst]
if {[[$tie getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
  utl::error FLW 1309 "hrdata\[31\] is not tied low"
}
set hrdata31 [[$block findBTerm hrdata\[31\]] getNet]
$tie setDoNotTouch 0
lappend untouchable $tie
[$tie findITerm L] disconnect
set spare_tie [new_net eco1_spare_tie_lo]
[$tie findITerm L] connect $spare_tie
dict set changed_nets [$hrdata31 getName] 1
lappend edits [list [$tie getName] L [$hrdata31 getName] [$spare_tie getName]]
set read_data [new_net eco1_hrdata31]
hook $gate A $thresh_read_n
hook $gate B $staged_n
hook $gate Y $read_data
hook $buffer A $read_data
hook $buffer Y $hrdata31

# COMMIT: committed <= hresetn & staged, on the COMMIT clock gate. The inverted reset comes from the first stage of
# the staged flop's reset delay, which keeps this flop off hresetn's earliest paths as well.
set gate [spare c10 nor2]
set committed_d [new_net eco1_committed_d]
hook $gate A [$block findNet eco1_hresetn_1]
hook $gate B $staged_n
hook $gate Y $committed_d
hook $committed D $committed_d

# Transfer: held <= committed, on the transfer clock gate
set gate [spare c16 inv]
set held_d [new_net eco1_held_d]
hook $gate A $committed_n
hook $gate Y $held_d
hook $held D $held_d

# Load enable on the core clock: D = enable ? data : Q, as AOI22 of the enable with the data's complement and of
# the inverted enable with the flop's own complement output
proc load_enable {flop cluster enable data_n own_n name} {
  set inverter [spare $cluster inv]
  set mux [spare $cluster aoi22]
  set enable_n [new_net ${name}_enable_n]
  set d [new_net ${name}_d]
  hook $inverter A $enable
  hook $inverter Y $enable_n
  hook $mux A1 $enable
  hook $mux A2 $data_n
  hook $mux B1 $enable_n
  hook $mux B2 $own_n
  hook $mux Y $d
  hook $flop D $d
}

load_enable $core c09 [pin_net $cdc.u_take_clock_gate.u_icg ENA] $held_n $core_n eco1_core
load_enable $copy0 c15 [pin_net "$slots.g_copy\[0\].u_copy_clock_gate.u_icg" ENA] $core_n $copy0_n eco1_copy0
load_enable $copy1 c02 [pin_net "$slots.g_copy\[1\].u_copy_clock_gate.u_icg" ENA] $core_n $copy1_n eco1_copy1

# Grade: the grading slot's copy is selected by grade_set, and grade[0] becomes
# grade[0] | (copy & second_pass & !rewrite)
set grade_set_n [pin_net "$slots.grade_set\$_SDFFE_PP0P_" QN]
set second_pass_n [pin_net "u_grade.second_pass\$_DFF_P_" QN]
set rewrite [pin_net "u_grade.rec_data\[1\]\$_DFF_P_" D]
set grade0 [pin_net "u_grade.rec_data\[0\]\$_DFF_P_" D]

set inverter [spare c02 inv 1]
set select [spare c02 ao22]
set term [spare c02 nor3]
set merge [spare c02 or2]
set grade_set [new_net eco1_grade_set]
set selected_n [new_net eco1_selected_n]
set marginal_term [new_net eco1_marginal_term]
set grade0_new [new_net eco1_grade0]
hook $inverter A $grade_set_n
hook $inverter Y $grade_set
hook $select A1 $grade_set
hook $select A2 $copy1_n
hook $select B1 $grade_set_n
hook $select B2 $copy0_n
hook $select Y $selected_n
hook $term A $selected_n
hook $term B $second_pass_n
hook $term C $rewrite
hook $term Y $marginal_term
hook $merge A $grade0
hook $merge B $marginal_term
hook $merge Y $grade0_new
hook "u_grade.rec_data\[0\]\$_DFF_P_" D $grade0_new

# Scan: each used flop goes into the chain link that adds the least wire, between two registers of its own clock
# domain. As in the block's own stitching, a link whose registers sit on another leaf of the tree costs 20 um more
# for each, and the flop takes the scan enable of the register after it.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master] || [string match "ICG*" $master]} {
      set input [expr {[string match "ICG*" $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      return [$net getName]
    }
  }
}

# Release 1.2's chains, as traced from its netlist: the chain of every flop and each chain's length
set chain_of {}
set chain_length {}
set channel [open $::env(BASE_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] ne "flop"} continue
  dict set chain_of [lindex $line 5] [lindex $line 1]
  dict incr chain_length [lindex $line 1]
}
close $channel
if {![dict size $chain_length]} {
  utl::error FLW 1313 "no chain in $::env(BASE_CHAINS)"
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Best link of each chain for a flop: before, after, the link's net and its cost
proc chain_links {flop} {
  set leaf [pin_net $flop CLK]
  set root [clock_root $leaf]
  set best {}
  foreach after [$::block getInsts] {
    set name [$after getName]
    if {![string match "SDFH*" [[$after getMaster] getName]] || [string match "${::spare_prefix}*" $name]} continue
    if {[distance $after [cell $flop]] > 60} continue
    set link [[$after findITerm SI] getNet]
    set driver [$link getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} continue
    set before [$driver getInst]
    if {![string match "SDFH*" [[$before getMaster] getName]] || [string match "${::spare_prefix}*" [$before getName]]} {
      continue
    }
    if {![dict exists $::chain_of [plain_name $after]]} continue
    set chain [dict get $::chain_of [plain_name $after]]
    set cost [expr {[distance $before [cell $flop]] + [distance [cell $flop] $after] - [distance $before $after]}]
    foreach register [list $before $after] {
      set net [[$register findITerm CLK] getNet]
      if {$net ne $leaf} {
        if {[clock_root $net] ne $root} {
          set cost 1e9
        }
        set cost [expr {$cost + 20}]
      }
    }
    if {$cost < 1e9 && (![dict exists $best $chain] || $cost < [lindex [dict get $best $chain] 3])} {
      dict set best $chain [list $before $after $link $cost]
    }
  }
  return $best
}

# The flops are placed together, so that the chains stay as even as the clock domains allow: of every choice of
# one chain a flop with distinct links, the one whose chain lengths spread least, and of those the one of least
# cost. The hclk registers all lie on two chains, and the spares hold no lockup latch, so the three hclk flops can
# only join those two.
proc choose_chains {flops options lengths chosen cost} {
  if {![llength $flops]} {
    set sizes [lsort -integer [dict values $lengths]]
    set spread [expr {[lindex $sizes end] - [lindex $sizes 0]}]
    if {$spread > $::best_spread || ($spread == $::best_spread && $cost >= $::best_cost)} {
      return
    }
    set ::best_spread $spread
    set ::best_cost $cost
    set ::best_choice $chosen
    return
  }
  set flops [lassign $flops flop]
  dict for {chain link} [dict get $options $flop] {
    set after [lindex $link 1]
    if {[lsearch -exact [lmap choice [dict values $chosen] {lindex $choice 1}] $after] >= 0} continue
    set total [expr {$cost + [lindex $link 3]}]
    dict incr lengths $chain
    choose_chains $flops $options $lengths [dict merge $chosen [dict create $flop $link]] $total
    dict incr lengths $chain -1
  }
}

set stitched [list $staged $committed $held $core $copy0 $copy1]
set options {}
foreach flop $stitched {
  dict set options $flop [chain_links $flop]
  if {![dict size [dict get $options $flop]]} {
    utl::error FLW 1310 "no scan link in the clock domain of $flop"
  }
  utl::info FLW 1315 "scan: $flop can join chains [lsort -integer [dict keys [dict get $options $flop]]]"
}
set best_spread 1e9
set best_cost 1e9
set best_choice {}
choose_chains $stitched $options $chain_length {} 0
if {![dict size $best_choice]} {
  utl::error FLW 1314 "no choice of distinct links for the spare flops"
}
set lengths [dict values $chain_length]
utl::info FLW 1316 "scan: chain lengths spread by $best_spread flops, release 1.2's by\
  [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]"

# Each flop goes between its two registers: SI from the previous QN, QN to the next SI, SE from the next register.
# The link from the second slot copy into the record register, on a later gated branch, misses the hold margin at
# the fast corner by itself and takes the cluster's buffer.
set mends [dict create $copy1 {c02 buf 0}]
foreach flop $stitched {
  lassign [dict get $best_choice $flop] before after link cost
  set out [pin_net $flop QN]
  hook $flop SI $link
  if {[dict exists $mends $flop]} {
    set out [delay_chain $out ${flop}_scan [dict get $mends $flop]]
  }
  hook [$after getName] SI $out
  hook $flop SE [[$after findITerm SE] getNet]
  utl::info FLW 1311 [format "scan: %s on chain %s between %s and %s, cost %.1f um" $flop \
    [dict get $chain_of [plain_name $after]] [$before getName] [$after getName] $cost]
}

# Spare cells, tie cells and tie nets keep their dont_touch, used or not
foreach object [lsort -unique $untouchable] {
  $object setDoNotTouch 1
}

set changed [lsort [dict keys $changed_nets]]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set out [open $::env(EDITS) w]
foreach edit $edits {
  puts $out [join $edit "\t"]
}
close $out
set used [lsort -unique -dictionary [lmap edit $edits {
  expr {[string match "${::spare_prefix}*" [lindex $edit 0]] ? [lindex $edit 0] : [continue]}
}]]
set out [open $::env(USED_SPARES) w]
puts $out [join $used \n]
close $out
set out [open $::env(CHANGED_NETS) w]
puts $out [join $changed \n]
close $out
utl::info FLW 1312 "[llength $edits] pin connections changed, [llength $used] spares used, [llength $changed] nets to route"

write_db $::env(CHANGED_ODB)
write_def $::env(CHANGED_DEF)
