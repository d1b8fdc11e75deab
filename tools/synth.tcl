# Synthesis of vmg_top at the slow corner: gatesyn tools/synth.tcl FILELIST OUTDIR

lassign $argv file_list out_dir
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Slow corner, three thresholds, SRAM views last
set_thread_count $::env(NUM_CORES)
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# DFFHQx4 has no scan twin. Scan flops and clock gates come from the layout scripts and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*}

# Sources
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list
read_rtl -top vmg_top {*}$sources

# Registers stay as written, in their own polarity, so that the netlist pairs with the RTL by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/vmg_func.sdc
synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/vmg_synth.v
