// Row minima of the decoder: a working set and four stored sets of 32 rows of {sgn, idx, min2, min1}
module ldpc_row_minima (
  input  logic              clk,
  input  logic              scan_en,

  // working set, one column a cycle
  input  logic              update,
  input  logic [31:0][18:0] minima_next,
  output logic [31:0][18:0] minima,

  // stored sets, newest first
  input  logic              store,
  output logic [31:0][18:0] newest,
  output logic [31:0][18:0] oldest
);

  logic working_clk;
  logic stored_clk;

  vmg_clock_gate u_working_clock_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  vmg_clock_gate u_stored_clock_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge working_clk) begin
    minima <= minima_next;
  end

  // The stored sets shift by one at the end of every read phase. The layer just read is then the newest, which its
  // add-write phase needs, and the same layer of the pass before is the oldest, which its read phase needs.
  logic [31:0][18:0] stored [4];

  always_ff @(posedge stored_clk) begin
    stored[0] <= minima_next;
    stored[1] <= stored[0];
    stored[2] <= stored[1];
    stored[3] <= stored[2];
  end

  assign newest = stored[0];
  assign oldest = stored[3];

endmodule
