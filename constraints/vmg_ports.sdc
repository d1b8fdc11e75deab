# Port groups, drivers, loads and derates shared by every mode (times in ps, loads in fF)

set clock_ports [get_ports {core_clk smp_clk hclk scan_clk}]
set reset_inputs [get_ports {core_rst_n smp_rst_n}]
set sample_inputs [get_ports {smp_valid smp_data[*] smp_track[*] smp_sof smp_eof}]
set sample_outputs [get_ports smp_ready]
set record_inputs [get_ports rec_ready]
set record_outputs [get_ports {rec_valid rec_data[*]}]
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp}]
set other_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $reset_inputs $sample_inputs $record_inputs $fabric_inputs $other_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl
