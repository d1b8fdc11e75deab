// Packs 32 detector LLRs into one 256-bit posterior word per block column
//
// Lane j of the word takes the LLR of bit 32c + j as it arrives, and word_valid follows the lane 31 write.
// Lane 0 is written from a staging register together with lane 1, so word_data and word_column still hold
// the finished word in the cycle after word_valid, when the second packer's word goes to the decoder.
// The packer runs on the root clock and moves only in the cycles in which run clocks its detector, so that
// its gates hang off the root instead of behind the detector's gate.
module llr_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [7:0]   in_llr,
  output logic         word_valid,
  output logic [5:0]   word_column,
  output logic [255:0] word_data,
  output logic         word_last
);

  // bit index in the codeword
  logic [10:0] index;
  logic [10:0] next_index;
  logic        index_enable;
  logic        index_clk;

  assign index = in_first ? 11'd0 : next_index;
  assign index_enable = !rst_n || (run && in_valid);

  vmg_clock_gate u_index_clock_gate (
    .clk         (clk),
    .enable      (index_enable),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      next_index <= 11'd0;
    end else begin
      next_index <= index + 11'd1;
    end
  end

  // lane clocks, one per lane of the word
  logic [31:0] lane_enable;
  logic [31:0] lane_clk;

  for (genvar j = 0; j < 32; j++) begin : g_lane
    assign lane_enable[j] = run && in_valid && index[4:0] == 5'(j);

    vmg_clock_gate u_lane_clock_gate (
      .clk         (clk),
      .enable      (lane_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[j])
    );
  end

  // lanes
  logic [7:0] first_lane;

  always_ff @(posedge lane_clk[0]) begin
    first_lane <= in_llr;
  end

  for (genvar j = 0; j < 32; j++) begin : g_lane_data
    logic [7:0] data;

    if (j == 0) begin : g_staged
      always_ff @(posedge lane_clk[1]) begin
        data <= first_lane;
      end
    end else begin : g_direct
      always_ff @(posedge lane_clk[j]) begin
        data <= in_llr;
      end
    end

    assign word_data[8*j +: 8] = data;
  end

  // word done
  logic word_done;

  assign word_done = lane_enable[31];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_column <= 6'd0;
      word_last <= 1'b0;
    end else if (run) begin
      word_valid <= word_done;
      if (word_done) begin
        word_column <= index[10:5];
        word_last <= index[10:5] == 6'd63;
      end
    end
  end

endmodule
