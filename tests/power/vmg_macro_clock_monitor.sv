// Accesses and clock edges at one macro clock pin over the testbench's steady-traffic window

module vmg_macro_clock_monitor #(
  parameter string PIN = "clk"
) (
  input logic clock,
  input logic enable
);

  // The pin's clock is not known here, so every pin is counted against both testbench clocks, and the check takes
  // the one that clocks it. Each falling edge of a reference samples the enable for the rising edge that follows and
  // closes the period before it. A pin edge therefore never shares a time step with the edge that ends its period,
  // whatever order zero-delay events take.
  longint pin_edges = 0;

  always @(posedge clock)
    pin_edges++;

  for (genvar r = 0; r < 2; r++) begin : g_reference
    logic reference;
    longint cycles = 0;
    longint accesses = 0;
    longint edges = 0;
    longint missed = 0;
    longint extra = 0;
    longint seen = 0;
    longint period = 0;
    bit counting = 0;
    bit access = 0;

    assign reference = (r == 0) ? vmg_tb.core_clk : vmg_tb.smp_clk;

    always @(negedge reference) begin
      if (counting) begin
        period = pin_edges - seen;
        cycles++;
        edges += period;
        if (access) begin
          accesses++;
          if (period == 0)
            missed++;
          else
            extra += period - 1;
        end else begin
          extra += period;
        end
      end
      seen = pin_edges;
      counting = vmg_tb.expect_ready_high;
      access = (enable === 1'b1);
    end
  end

  // Fields: pin, then for core_clk and smp_clk each cycles, accesses, edges, accesses without an edge and edges
  // without an access, then the monitor's own path
  final
    $display("MACRO CLOCK %s core_clk %0d %0d %0d %0d %0d smp_clk %0d %0d %0d %0d %0d %m", PIN,
             g_reference[0].cycles, g_reference[0].accesses, g_reference[0].edges, g_reference[0].missed,
             g_reference[0].extra, g_reference[1].cycles, g_reference[1].accesses, g_reference[1].edges,
             g_reference[1].missed, g_reference[1].extra);

endmodule

bind fakeram_256x64 vmg_macro_clock_monitor #(.PIN("clk")) u_clk_monitor (.clock(clk), .enable(ce_in));
bind fakeram7_64x256 vmg_macro_clock_monitor #(.PIN("clk")) u_clk_monitor (.clock(clk), .enable(ce_in));
bind fakeram7_256x32 vmg_macro_clock_monitor #(.PIN("clk")) u_clk_monitor (.clock(clk), .enable(ce_in));
bind fakeregfile_128x64 vmg_macro_clock_monitor #(.PIN("wclk")) u_wclk_monitor (.clock(wclk), .enable(wen_in));
bind fakeregfile_128x64 vmg_macro_clock_monitor #(.PIN("rclk")) u_rclk_monitor (.clock(rclk), .enable(ren_in));
