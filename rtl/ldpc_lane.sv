// One check row of the decoder: subtract, minimum search, offset and add
module ldpc_lane (
  input  logic [2:0]  offset,

  // read phase: Q = sat(P - Rold)
  input  logic [7:0]  posterior,
  input  logic [5:0]  rold_magnitude,
  input  logic        rold_negative,
  output logic [7:0]  difference,

  // minimum search over the registered Q
  input  logic [7:0]  difference_q,
  input  logic        first_column,
  input  logic [5:0]  column,
  input  logic [18:0] minima,
  output logic [18:0] minima_next,

  // message magnitudes from stored minima {idx, min2, min1}
  input  logic [17:0] read_entry,
  input  logic [5:0]  read_column,
  output logic [5:0]  read_magnitude,
  input  logic [17:0] add_entry,
  input  logic [5:0]  add_column,
  output logic [5:0]  add_magnitude,

  // add-write phase: P = sat(Q + Rnew)
  input  logic [7:0]  stored_difference,
  input  logic [5:0]  rnew_magnitude,
  input  logic        row_sign,
  output logic [7:0]  posterior_next
);

  function automatic logic [7:0] saturate(input logic signed [8:0] value);
    if (value > 9'sd127) begin
      return 8'd127;
    end else if (value < -9'sd127) begin
      return 8'h81;
    end else begin
      return value[7:0];
    end
  endfunction

  function automatic logic [5:0] message_magnitude(input logic [17:0] entry, input logic [5:0] at_column,
                                                   input logic [2:0] subtract);
    logic [5:0] chosen;
    chosen = (at_column == entry[17:12]) ? entry[11:6] : entry[5:0];
    return (chosen > {3'd0, subtract}) ? chosen - {3'd0, subtract} : 6'd0;
  endfunction

  // subtract
  logic signed [8:0] posterior_wide;
  logic signed [8:0] rold_wide;

  assign posterior_wide = signed'({posterior[7], posterior});
  assign rold_wide = signed'({3'd0, rold_magnitude});
  assign difference = saturate(rold_negative ? posterior_wide + rold_wide : posterior_wide - rold_wide);

  // minimum search
  logic [7:0]  absolute;
  logic [5:0]  clipped;
  logic [18:0] current;

  assign absolute = difference_q[7] ? 8'd0 - difference_q : difference_q;
  assign clipped = (absolute[7:6] != 2'd0) ? 6'd63 : absolute[5:0];
  assign current = first_column ? {1'b0, 6'd0, 6'd63, 6'd63} : minima;

  always_comb begin
    minima_next = current;
    minima_next[18] = current[18] ^ difference_q[7];
    if (clipped < current[5:0]) begin
      minima_next[5:0] = clipped;
      minima_next[11:6] = current[5:0];
      minima_next[17:12] = column;
    end else if (clipped < current[11:6]) begin
      minima_next[11:6] = clipped;
    end
  end

  // offset
  assign read_magnitude = message_magnitude(read_entry, read_column, offset);
  assign add_magnitude = message_magnitude(add_entry, add_column, offset);

  // add
  logic signed [8:0] stored_wide;
  logic signed [8:0] rnew_wide;

  assign stored_wide = signed'({stored_difference[7], stored_difference});
  assign rnew_wide = signed'({3'd0, rnew_magnitude});
  assign posterior_next = saturate((row_sign ^ stored_difference[7]) ? stored_wide - rnew_wide
                                                                     : stored_wide + rnew_wide);

endmodule
