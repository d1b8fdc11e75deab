# Stuck-at capture: scan_mode high and scan_en low for one scan_clk edge. Every register takes its functional D
# input and every clock gate follows its functional enable, all clocked by scan_clk through the root multiplexers.

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Capture holds scan_mode high, which selects scan_clk at every root. scan_en is left free: it falls after the last
# shift edge and rises again before the next one, so its paths into every scan flop's SE and every clock gate's
# test enable are timed against scan_clk at the test controller's budget below.
set_case_analysis 1 [get_ports scan_mode]

source constraints/vmg_ports.sdc

# Test controller, at half the scan period on every port, scan_en included
set outside [at_mean_arrival scan_clk]
set capture_inputs [concat $sample_inputs $record_inputs $fabric_inputs $other_inputs]
set capture_outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $capture_inputs
set_input_delay {*}$outside -min 0 $capture_inputs
set_output_delay {*}$outside -max 5000 $capture_outputs
set_output_delay {*}$outside -min 0 $capture_outputs

# The root multiplexers block the functional clocks in this mode, as in shift. Case analysis holds those inputs
# low, so no blocked input is timed as data or as a gating check against scan_clk.
set_case_analysis 0 [get_ports {core_clk smp_clk hclk}]

# The test controller keeps both asynchronous resets released from before scan_mode rises until after it falls,
# through shift and capture alike. With scan_mode high the reset synchronizers pass the raw reset straight
# through, so a reset edge in capture would reach smp_ready combinationally (no tester strobe times a port-to-port
# path against scan_clk) and clear the unscanned synchronizer stages asynchronously under scan_clk.
set_case_analysis 1 [get_ports {core_rst_n smp_rst_n}]
