// Steady-traffic window of the top-level testbench, passed to the activity harness

module vmg_power_window (
  input logic steady
);

  import "DPI-C" function void power_window(input bit open);

  always @(steady)
    power_window(steady);

endmodule

bind vmg_tb vmg_power_window power_window (.steady(expect_ready_high));
