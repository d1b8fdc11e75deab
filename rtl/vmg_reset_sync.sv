// Reset synchronizer: asserts at once, releases after two clock edges. In scan mode the raw reset passes through,
// so the test controller drives reset directly.
module vmg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n_out = scan_mode ? rst_n_in : second_stage;

endmodule
