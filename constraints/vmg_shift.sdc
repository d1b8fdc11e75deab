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
set shift_inputs [concat $sample_inputs $record_inputs $fabric_inputs $other_inputs]
set shift_outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 5000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

# The root multiplexers block the functional clocks in this mode. Case analysis holds those inputs low, so no
# blocked input is timed as data or as a gating check against scan_clk.
set_case_analysis 0 [get_ports {core_clk smp_clk hclk}]

# The test controller keeps both asynchronous resets released while it shifts. With scan_mode high the reset
# synchronizers pass the raw reset straight through, so a reset edge in shift would be a combinational path to
# every register and to smp_ready that no shift pattern uses.
set_case_analysis 1 [get_ports {core_rst_n smp_rst_n}]
