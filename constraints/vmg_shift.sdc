# Scan shift: scan_clk reaches every register through the root multiplexers

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift holds scan_mode and scan_en high, which selects scan_clk at every root and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/vmg_ports.sdc

# Test controller, at half the scan period on every port
set outside [at_mean_arrival scan_clk]
set shift_inputs [concat $reset_inputs $sample_inputs $record_inputs $fabric_inputs $other_inputs]
set shift_outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 5000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

# The functional clock inputs reach no register in this mode, since their multiplexer inputs are blocked. They
# get a plain delay, because a reference pin behind their own multiplexers would close a loop through the tree.
set_input_delay -clock scan_clk -max 5000 [get_ports {core_clk smp_clk hclk}]
set_input_delay -clock scan_clk -min 0 [get_ports {core_clk smp_clk hclk}]
