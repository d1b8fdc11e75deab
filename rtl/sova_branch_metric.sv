// Branch metrics of the detector trellis, three register stages ahead of the ACS
module sova_branch_metric (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [23:0]          taps,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic signed [5:0]    in_sample,
  output logic [7:0][1:0][5:0] branch_metric
);

  // input register
  logic              sample_valid;
  logic              sample_first;
  logic signed [5:0] sample;
  logic signed [5:0] tap [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_first <= in_valid & in_first;
    end
  end

  always_ff @(posedge clk) begin
    sample <= in_sample;
    for (int i = 0; i < 4; i++) begin
      tap[i] <= taps[6*i +: 6];
    end
  end

  // Bit position in the codeword, held at 3 from bit 3 on. A sample that follows an idle step or the reset
  // counts as bit 0 even without in_first.
  logic [1:0] position;
  logic [1:0] next_position;

  assign position = sample_first ? 2'd0 : next_position;

  always_ff @(posedge clk) begin
    if (!rst_n || !sample_valid) begin
      next_position <= 2'd0;
    end else if (position != 2'd3) begin
      next_position <= position + 2'd1;
    end
  end

  // taps whose bit lies before bit 0 of the codeword count 0
  logic signed [5:0] tap1_used;
  logic signed [5:0] tap2_used;
  logic signed [5:0] tap3_used;

  assign tap1_used = (position != 2'd0) ? tap[1] : 6'sd0;
  assign tap2_used = position[1] ? tap[2] : 6'sd0;
  assign tap3_used = (position == 2'd3) ? tap[3] : 6'sd0;

  // partial sums: near holds y - tap0 a(k) - tap1 a(k-1), far holds tap2 a(k-2) + tap3 a(k-3)
  logic signed [7:0] near [4];
  logic signed [7:0] far_same;
  logic signed [7:0] far_opposite;
  logic              partial_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    near[0] <= 8'(sample) - 8'(tap[0]) - 8'(tap1_used);
    near[1] <= 8'(sample) - 8'(tap[0]) + 8'(tap1_used);
    near[2] <= 8'(sample) + 8'(tap[0]) - 8'(tap1_used);
    near[3] <= 8'(sample) + 8'(tap[0]) + 8'(tap1_used);
    far_same <= 8'(tap2_used) + 8'(tap3_used);
    far_opposite <= 8'(tap2_used) - 8'(tap3_used);
  end

  // |y - e| saturated to 6 bits, zero on an idle step
  logic signed [8:0] error [4][4];
  logic [5:0]        metric [4][4];

  for (genvar n = 0; n < 4; n++) begin : g_near
    assign error[n][0] = 9'(near[n]) - 9'(far_same);
    assign error[n][1] = 9'(near[n]) - 9'(far_opposite);
    assign error[n][2] = 9'(near[n]) + 9'(far_opposite);
    assign error[n][3] = 9'(near[n]) + 9'(far_same);

    for (genvar m = 0; m < 4; m++) begin : g_far
      logic [8:0] magnitude;

      assign magnitude = error[n][m][8] ? -error[n][m] : error[n][m];
      assign metric[n][m] = (magnitude > 9'd63) ? 6'd63 : magnitude[5:0];
    end
  end

  // state s = {b(k), b(k-1), b(k-2)}, branch d = b(k-3)
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 2; d++) begin
        if (!rst_n || !partial_valid) begin
          branch_metric[s][d] <= 6'd0;
        end else begin
          branch_metric[s][d] <= metric[s >> 1][2 * (s & 1) + d];
        end
      end
    end
  end

endmodule
