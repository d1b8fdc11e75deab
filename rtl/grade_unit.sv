// Grade unit: builds one 96-bit record for each decoded codeword. The four-bin histogram of the last pass is
// counted from the decoder's magnitude words in three stages (compare, half popcounts, accumulate), and the pass
// results give the unsatisfied-check counts. After the last pass the record waits in the accumulators until the
// output register is free, so rec_data comes from flops and holds while rec_valid waits for rec_ready.
module grade_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  vmg_pkg::settings_t settings,
  input  logic [4:0]         track0,
  input  logic [4:0]         track1,

  input  logic               hist_valid,
  input  logic               hist_first,
  input  logic               hist_half,
  input  logic [223:0]       hist_magnitude,
  input  logic               pass_done,
  input  logic               pass_half,
  input  logic               pass_second,
  input  logic               pass_last,
  input  logic [7:0]         pass_unsat,

  output logic               rec_valid,
  input  logic               rec_ready,
  output logic [95:0]        rec_data,
  output logic               idle,
  output logic [15:0]        record_count
);

  localparam int LANES = 32;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < 16; i++) begin
      total = total + {4'd0, bits[i]};
    end
    return total;
  endfunction

  // compare against the edges
  logic             compare_valid;
  logic             compare_first;
  logic [LANES-1:0] above_edge1;
  logic [LANES-1:0] above_edge2;
  logic [LANES-1:0] above_edge3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= hist_valid;
    end
  end

  logic             compare_clk;

  vmg_clock_gate u_compare_clock_gate (
    .clk         (clk),
    .enable      (hist_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_first <= hist_first;
    for (int lane = 0; lane < LANES; lane++) begin
      above_edge1[lane] <= hist_magnitude[7*lane +: 7] >= settings.edge1;
      above_edge2[lane] <= hist_magnitude[7*lane +: 7] >= settings.edge2;
      above_edge3[lane] <= hist_magnitude[7*lane +: 7] >= settings.edge3;
    end
  end

  // bin membership and half popcounts
  logic [LANES-1:0] member [4];
  logic             count_valid;
  logic             count_first;
  logic [4:0]       count_low [4];
  logic [4:0]       count_high [4];

  assign member[0] = ~above_edge1;
  assign member[1] = above_edge1 & ~above_edge2;
  assign member[2] = above_edge2 & ~above_edge3;
  assign member[3] = above_edge3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= compare_valid;
    end
  end

  logic             popcount_clk;

  vmg_clock_gate u_popcount_clock_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (popcount_clk)
  );

  always_ff @(posedge popcount_clk) begin
    count_first <= compare_first;
    for (int bin = 0; bin < 4; bin++) begin
      count_low[bin] <= count_ones(member[bin][15:0]);
      count_high[bin] <= count_ones(member[bin][31:16]);
    end
  end

  // accumulate, cleared by the first word of each pass
  logic [11:0] bin_count [4];
  logic        histogram_clk;

  vmg_clock_gate u_histogram_clock_gate (
    .clk         (clk),
    .enable      (count_valid),
    .test_enable (scan_en),
    .gated_clk   (histogram_clk)
  );

  always_ff @(posedge histogram_clk) begin
    for (int bin = 0; bin < 4; bin++) begin
      bin_count[bin] <= (count_first ? 12'd0 : bin_count[bin]) + {7'd0, count_low[bin]} + {7'd0, count_high[bin]};
    end
  end

  // pass results
  logic       codeword_open;
  logic       codeword_half;
  logic       second_pass;
  logic [7:0] unsat_first;
  logic [7:0] unsat_final;
  logic       pass_clk;
  logic       first_pass_enable;
  logic       first_pass_clk;

  always_ff @(posedge clk) begin
    if (hist_valid && hist_first) begin
      codeword_half <= hist_half;
    end
  end

  vmg_clock_gate u_pass_clock_gate (
    .clk         (clk),
    .enable      (pass_done),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    second_pass <= pass_second;
    unsat_final <= pass_unsat;
  end

  assign first_pass_enable = pass_done && !pass_second;

  vmg_clock_gate u_first_pass_clock_gate (
    .clk         (clk),
    .enable      (first_pass_enable),
    .test_enable (scan_en),
    .gated_clk   (first_pass_clk)
  );

  always_ff @(posedge first_pass_clk) begin
    unsat_first <= pass_unsat;
  end

  // The last pass_done is delayed by two cycles, so the record is built after the pass's last word is accumulated.
  logic last_delay1;
  logic last_delay2;
  logic record_waiting;
  logic record_load;

  // A record is loaded only into an empty output register. This costs a cycle between records but keeps rec_ready,
  // which arrives late from the port, off the enables of the 96 data flops.
  assign record_load = record_waiting && !rec_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_delay1 <= 1'b0;
      last_delay2 <= 1'b0;
      record_waiting <= 1'b0;
      codeword_open <= 1'b0;
    end else begin
      last_delay1 <= pass_done && pass_last;
      last_delay2 <= last_delay1;
      if (last_delay2) begin
        record_waiting <= 1'b1;
      end else if (record_load) begin
        record_waiting <= 1'b0;
      end
      if (hist_valid || pass_done) begin
        codeword_open <= 1'b1;
      end else if (record_load) begin
        codeword_open <= 1'b0;
      end
    end
  end

  // grade decision
  logic [12:0] low_bins;
  logic        rewrite;
  logic        marginal;
  logic [1:0]  grade;

  assign low_bins = {1'b0, bin_count[0]} + {1'b0, bin_count[1]};
  assign rewrite = (unsat_final != 8'd0) || (bin_count[0] > settings.rewrite);
  assign marginal = (low_bins > {1'b0, settings.marginal}) || (settings.second_pass_marginal && second_pass);
  assign grade = rewrite ? 2'd2 : (marginal ? 2'd1 : 2'd0);

  // sequence numbers, one per half
  logic [15:0] sequence_number [2];

  for (genvar h = 0; h < 2; h++) begin : g_sequence
    logic [15:0] count;
    logic        sequence_enable;
    logic        sequence_clk;

    assign sequence_enable = !rst_n || (record_load && codeword_half == 1'(h));

    vmg_clock_gate u_sequence_clock_gate (
      .clk         (clk),
      .enable      (sequence_enable),
      .test_enable (scan_en),
      .gated_clk   (sequence_clk)
    );

    always_ff @(posedge sequence_clk) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign sequence_number[h] = count;
  end

  // output register
  logic record_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (record_load) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  vmg_clock_gate u_record_clock_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_data <= {
      settings.generation,
      sequence_number[codeword_half],
      bin_count[3],
      bin_count[2],
      bin_count[1],
      bin_count[0],
      unsat_final,
      unsat_first,
      codeword_half ? track1 : track0,
      codeword_half,
      second_pass,
      grade
    };
  end

  // taken records
  logic record_count_enable;
  logic record_count_clk;

  // rec_ready reaches this gate from the port through a single AND gate, to stay inside the port's input budget
  // ahead of the gate's setup.
  assign record_count_enable = !rst_n || (rec_valid && rec_ready);

  vmg_clock_gate u_record_count_clock_gate (
    .clk         (clk),
    .enable      (record_count_enable),
    .test_enable (scan_en),
    .gated_clk   (record_count_clk)
  );

  always_ff @(posedge record_count_clk) begin
    if (!rst_n) begin
      record_count <= 16'd0;
    end else begin
      record_count <= record_count + 16'd1;
    end
  end

  assign idle = !codeword_open && !rec_valid;

  // The decoder reports both halves in turn and starts no new codeword while a record waits.
  assert property (@(posedge clk) !rst_n || !pass_done || (pass_half == codeword_half));
  assert property (@(posedge clk) !rst_n || !record_waiting || !hist_valid);

endmodule
