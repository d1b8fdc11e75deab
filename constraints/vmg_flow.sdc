# Layout: both modes at once, with scan_mode and scan_en free so that shift paths are repaired too

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name smp_clk -period 4000 [get_ports smp_clk]
set_clock_uncertainty -setup 120 [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks smp_clk]

create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_clk meets the functional clocks only in the root multiplexers, which pass one of them at a time.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk smp_clk hclk}]

# scan_mode is static in both modes and changes only while the clocks stand, so its paths into the root
# multiplexers and reset bypasses are not timed here. The sign-off modes hold it by case analysis.
set_false_path -from [get_ports scan_mode]

# scan_en is low whenever a functional clock runs, and the functional clocks stand whenever it is high, so it is
# timed against scan_clk alone. Left on core_clk's port budget, its tree to every scan-enable pin was the worst
# setup path of the flow at 1.0 GHz (-75 ps after the tree), a path that neither sign-off mode has.
set_false_path -from [get_ports scan_en] -to [get_clocks {core_clk smp_clk hclk}]

source constraints/vmg_ports.sdc

# Read channel
set outside [at_mean_arrival smp_clk]
set_input_delay {*}$outside -max 1800 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 1800 $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# Rewrite controller
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs
set_output_delay {*}$outside -max 400 $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# Fabric
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 2500 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 2500 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Test ports
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 400 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# Shift budgets on every port beside the functional ones
set outside [at_mean_arrival scan_clk]
set shift_inputs [concat $sample_inputs $record_inputs $fabric_inputs $other_inputs]
set_input_delay {*}$outside -max 5000 -add_delay $shift_inputs
set_input_delay {*}$outside -min 0 -add_delay $shift_inputs
set_output_delay {*}$outside -max 5000 -add_delay [all_outputs]
set_output_delay {*}$outside -min 0 -add_delay [all_outputs]

source constraints/vmg_crossings.sdc
