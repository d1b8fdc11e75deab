# Scheduled clock skew of core_clk: group, members, offset at the slow corner (ps) and reason. An offset counts
# from the mean arrival at the core_clk registers outside these groups.

set skew_schedule {
  {posterior_read
    {u_decoder.u_posterior.g_set*.g_macro*.u_ram.u_macro/rclk}
    -80
    "the macro's 240 ps clock-to-output starts the read path into the lane registers; behind its gate the west pair's chain reaches -73 ps at the compact level, and the read data keeps some 600 ps"}
  {posterior_write
    {u_decoder.u_posterior.g_set*.g_macro*.u_ram.u_macro/wclk}
    -80
    "the write data leaves flops one gate from the pins, against the macro's 50 ps hold"}
  {decoder_macros
    {u_decoder.g_layer_parity*.u_difference.u_macro/clk u_decoder.g_layer_parity*.u_sign.u_macro/clk}
    -80
    "difference and sign read data feed the subtract and add stages, the tightest macro paths (147 ps placed)"}
  {sample_buffers
    {u_buffer.g_half*.g_buffer*.u_ram.u_macro/clk}
    -60
    "sample read data feeds the branch metrics"}
  {acs
    {g_half*.u_detector.u_acs.path_metric*/CLK g_half*.u_detector.u_acs.decision*/CLK
     g_half*.u_detector.u_acs.metric_difference*/CLK}
    0
    "the loop can't borrow, and the paths into and out of it keep over 170 ps of placed slack"}
  {lanes
    {u_decoder.read_lane_q*/CLK}
    0
    "the read path into the lanes keeps over 600 ps at 1.0 GHz, so they take the mean clock, held to it for the rotate-and-subtract stage behind them"}
  {fifo_read
    {u_fifo.u_ring.u_macro/rclk}
    0
    "the read clock's gate hangs on a chain of its own, which brings the pin to the mean clock that the registers after it take"}
}

# Plan and tolerance of a routed group, in ps
set skew_schedule_tolerance 20
set skew_schedule_limit 120
