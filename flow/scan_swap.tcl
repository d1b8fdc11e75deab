# Scan flop swap after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# scan_en reaches every scan enable
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Every plain flop outside the synchronizers takes its scan twin of the same drive and threshold. scan_replace
# fails on this library, so each flop is replaced in the database under its own name.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue

  # Synchronizers and reset synchronizers stay plain flops
  if {[regexp {(^|\.)u_[^.]*sync} [$inst getName]]} {
    incr kept
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

utl::info FLW 910 "scan swap: $swapped flops replaced, $kept synchronizer flops kept"
