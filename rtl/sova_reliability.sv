// Register-exchange survivors and reliability update, one step behind the ACS
module sova_reliability #(
  parameter int WINDOW = vmg_pkg::RELIABILITY_WINDOW
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      decision,
  input  logic [7:0][5:0] metric_difference,
  output logic            oldest_bit,
  output logic [5:0]      oldest_reliability
);

  // position j holds bit k-3-j after step k
  logic [7:0][WINDOW-1:0]      survivor;
  logic [7:0][WINDOW-1:0][5:0] reliability;
  logic [7:0][WINDOW-1:0]      next_survivor;
  logic [7:0][WINDOW-1:0][5:0] next_reliability;

  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int P0 = 2 * (s % 4);
    localparam int P1 = P0 + 1;

    logic [WINDOW-2:0] disagree;

    assign disagree = survivor[P0][WINDOW-2:0] ^ survivor[P1][WINDOW-2:0];

    assign next_survivor[s][0] = decision[s];
    assign next_reliability[s][0] = metric_difference[s];

    for (genvar j = 1; j < WINDOW; j++) begin : g_position
      logic [5:0] winner;

      assign winner = decision[s] ? reliability[P1][j-1] : reliability[P0][j-1];

      assign next_survivor[s][j] = decision[s] ? survivor[P1][j-1] : survivor[P0][j-1];
      assign next_reliability[s][j] = (disagree[j-1] && metric_difference[s] < winner) ? metric_difference[s] : winner;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survivor <= '0;
      reliability <= {(8 * WINDOW){6'd63}};
    end else begin
      survivor <= next_survivor;
      reliability <= next_reliability;
    end
  end

  assign oldest_bit = survivor[0][WINDOW-1];
  assign oldest_reliability = reliability[0][WINDOW-1];

endmodule
