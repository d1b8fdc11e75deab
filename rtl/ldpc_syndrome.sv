// Unsatisfied checks: per-row parity of the written signs, counted per layer and summed per pass
module ldpc_syndrome (
  // add-write stage after the add, clocked on its valid columns
  input  logic        accumulate_clk,
  input  logic        first_column,
  input  logic [31:0] signs,

  // layer and pass totals, clocked at the end of each layer
  input  logic        count_clk,
  input  logic        total_clk,
  input  logic        first_layer,
  output logic [7:0]  pass_unsat,
  output logic        pass_clean
);

  logic [31:0] parity;
  logic [5:0]  layer_count;
  logic [5:0]  ones;
  logic [7:0]  next_total;

  always_ff @(posedge accumulate_clk) begin
    parity <= (first_column ? 32'd0 : parity) ^ signs;
  end

  // population count
  always_comb begin
    ones = 6'd0;
    for (int row = 0; row < 32; row++) begin
      ones = ones + {5'd0, parity[row]};
    end
  end

  always_ff @(posedge count_clk) begin
    layer_count <= ones;
  end

  assign next_total = (first_layer ? 8'd0 : pass_unsat) + {2'd0, layer_count};
  assign pass_clean = next_total == 8'd0;

  always_ff @(posedge total_clk) begin
    pass_unsat <= next_total;
  end

endmodule
