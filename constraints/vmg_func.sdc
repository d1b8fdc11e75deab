# Functional mode: scan_mode and scan_en low

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name smp_clk -period 4000 [get_ports smp_clk]
set_clock_uncertainty -setup 120 [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks smp_clk]

create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Functional mode holds the test inputs low, so the root multiplexers pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# The test controller holds scan_clk low outside scan shift. Case analysis says so, which also keeps the timer
# from treating the blocked multiplexer input as a clock-gating check against the functional clocks.
set_case_analysis 0 [get_ports scan_clk]

source constraints/vmg_crossings.sdc
