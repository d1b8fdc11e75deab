# Timing model and parasitics of the final layout at one corner

set corner $::env(CORNER)
set kind [dict get {slow SS fast FF typical TT} $corner]

# Cell views of this corner alone
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kind}_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${kind}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kind}_nldm_220122.lib.gz
}

# The SRAM views are typical only and serve every corner. The SDC derates them.
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(ODB)

# Every cell that is not a filler, decap or tap needs a timing view, or the model loses its paths
set missing {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type ni {CORE_SPACER CORE_WELLTAP} && ![llength [get_lib_cells -quiet */$master]]} {
    lappend missing $master
  }
}
if {[llength $missing]} {
  puts "ERROR no timing view for [join $missing {, }]"
  exit 1
}

# Parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "WARNING the database is not routed, so the model rests on placement estimates and no SPEF is written"
}

# Constraints of the built tree. The SDC sets port loads after the parasitics are in, and those nets are timed
# wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$routed} {
  read_spef $::env(SPEF)
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name vmg_top_$corner -cell_name vmg_top $::env(LIBERTY)
