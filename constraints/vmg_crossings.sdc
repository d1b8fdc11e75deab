# Crossings between the functional clocks

# The FIFO's write pointer and reset handshake reach the core through synchronizers. One core period bounds
# the pointer bits' skew, so no Gray code step is seen out of order.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# The write state's step from RUN to HOLD in a reset changes both bits, and the read side takes a state only
# when two successive samples agree. Half a core period bounds the two bits, so a mixed code can't be sampled at
# two core edges.
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_fifo.write_state*}] \
  -to [get_cells {u_fifo.u_state_sync.first_stage*}]

# The read pointer and reset handshake return to the sample side through synchronizers, bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# Settings cross from the fabric under a synchronized handshake. The bound keeps each word settled before the
# core samples it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Status words return to the fabric under the same handshake, bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# The core and sample resets are asserted asynchronously and released through the reset synchronizers, so only
# a bound of one core period applies to them.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]

# Either raw reset also drops smp_ready at once through the asynchronous clear of the sample-side reset
# synchronizer, while the FIFO takes no beat. That edge is asynchronous to the read channel by design, and the
# port's output budget can't apply to it, so it is cut. The release reaches smp_ready from a clocked flop and
# stays timed.
set_false_path -from [get_ports {core_rst_n smp_rst_n}] -to [get_ports smp_ready]
