// Add-compare-select of the eight detector states, closed in one cycle
module sova_acs (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0][1:0][5:0] branch_metric,
  output logic [7:0]           decision,
  output logic [7:0][5:0]      metric_difference
);

  // Path metrics wrap at 1,024 and are never normalized. Every state is reached from the best one in three
  // steps, so the metrics stay within 3 x 63 of each other and the sign of a 10-bit difference gives their order.
  logic [7:0][9:0] path_metric;
  logic [7:0][9:0] next_metric;
  logic [7:0]      next_decision;
  logic [7:0][5:0] next_difference;

  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int P0 = 2 * (s % 4);
    localparam int P1 = P0 + 1;

    logic [9:0] candidate0;
    logic [9:0] candidate1;
    logic [9:0] difference;
    logic [9:0] magnitude;

    assign candidate0 = path_metric[P0] + 10'(branch_metric[s][0]);
    assign candidate1 = path_metric[P1] + 10'(branch_metric[s][1]);

    // M1 - M0 in one sum, so the select does not wait for the two candidates
    assign difference = path_metric[P1] - path_metric[P0] + 10'(branch_metric[s][1]) - 10'(branch_metric[s][0]);

    assign next_decision[s] = difference[9];
    assign next_metric[s] = difference[9] ? candidate1 : candidate0;

    assign magnitude = difference[9] ? -difference : difference;
    assign next_difference[s] = (magnitude > 10'd63) ? 6'd63 : magnitude[5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_metric <= '0;
      decision <= '0;
      metric_difference <= '0;
    end else begin
      path_metric <= next_metric;
      decision <= next_decision;
      metric_difference <= next_difference;
    end
  end

endmodule
