// Layer, pass and column control of the LDPC decoder. The read stream issues one posterior column a cycle, 64 a
// layer with a gap of 7, and hands each layer to the add-write stream when its last column has left the minimum
// search. A second pass is started speculatively behind the first and flushed before its first write when the
// first pass ends with no unsatisfied check.
module ldpc_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // stage clocks from the decoder's gates, each running on the valid cycles of its stage
  input  logic       s0_clk,
  input  logic       s1_clk,
  input  logic       s2_clk,
  input  logic       a0_clk,
  input  logic       a1_clk,
  input  logic       a2_clk,
  input  logic       count_clk,

  // control
  input  logic       start,
  input  logic       start_set,
  input  logic [1:0] start_active,
  input  logic [2:0] start_offset,
  output logic       busy,
  output logic [2:0] offset,
  output logic       decode_set,

  // read stream: S0 posterior read, S1 sign read, S2 subtract, S3 minimum search and difference write
  output logic       read_valid,
  output logic       read_half,
  output logic [5:0] read_column,
  output logic       s1_valid,
  output logic       s1_half,
  output logic       s1_second,
  output logic [1:0] s1_layer,
  output logic [5:0] s1_column,
  output logic       s2_valid,
  output logic       s2_second,
  output logic       s2_odd_layer,
  output logic       s3_valid,
  output logic       s3_last,
  output logic       s3_odd_layer,
  output logic [5:0] s3_column,

  // add-write stream: A0 difference read, A1 add, A2 rotate back and sign write, A3 posterior write
  output logic       add_valid,
  output logic       add_odd_layer,
  output logic [5:0] add_column,
  output logic       a1_valid,
  output logic [1:0] a1_layer,
  output logic [5:0] a1_column,
  output logic       sign_load,
  output logic       a2_valid,
  output logic       a2_half,
  output logic       a2_second,
  output logic [1:0] a2_layer,
  output logic [5:0] a2_column,
  output logic       hist_load,
  output logic       a3_valid,
  output logic       a3_half,
  output logic [5:0] a3_column,

  // syndrome stages
  output logic       count_valid,
  output logic       total_valid,
  output logic       total_first_layer,
  input  logic       pass_clean,

  // results
  output logic       hist_valid,
  output logic       hist_first,
  output logic       hist_half,
  output logic       pass_done,
  output logic       pass_half,
  output logic       pass_second,
  output logic       pass_last
);

  localparam logic [6:0] LAYER_STEPS = 7'd71;

  logic       running;
  logic       half;
  logic       second;
  logic [1:0] layer;
  logic [6:0] step;
  logic       last_half;
  logic       more_halves;
  logic       layer_end;
  logic       flush;
  logic       finish;

  assign more_halves = !half && last_half;
  assign layer_end = step == LAYER_STEPS - 7'd1;

  // A clean first pass leaves the speculative second pass in its first layer's gap, with its last column three
  // stages short of the add-write hand-over, so clearing the read stream here drops it before any write.
  assign flush = pass_done && pass_last && !pass_second;
  assign finish = pass_done && pass_last && (pass_half == last_half);

  // read stream position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      busy <= 1'b0;
    end else if (start && !busy) begin
      running <= start_active != 2'd0;
      busy <= start_active != 2'd0;
    end else begin
      if (finish) begin
        busy <= 1'b0;
      end
      if (flush) begin
        running <= more_halves;
      end else if (running && layer_end && layer == 2'd3 && second) begin
        running <= more_halves;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      decode_set <= start_set;
      offset <= start_offset;
      last_half <= start_active[1];
      half <= !start_active[0];
      second <= 1'b0;
      layer <= 2'd0;
      step <= 7'd0;
    end else if (flush) begin
      half <= 1'b1;
      second <= 1'b0;
      layer <= 2'd0;
      step <= 7'd0;
    end else if (running) begin
      step <= layer_end ? 7'd0 : step + 7'd1;
      if (layer_end) begin
        layer <= layer + 2'd1;
        if (layer == 2'd3) begin
          second <= !second;
          if (second) begin
            half <= 1'b1;
          end
        end
      end
    end
  end

  assign read_valid = running && !step[6];
  assign read_half = half;
  assign read_column = step[5:0];

  // read stream stages
  logic [1:0] s2_layer;
  logic [1:0] s3_layer;
  logic       s2_half;
  logic [5:0] s2_column;
  logic       s3_half;
  logic       s3_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s3_last <= 1'b0;
    end else begin
      s1_valid <= read_valid && !flush;
      s2_valid <= s1_valid && !flush;
      s3_valid <= s2_valid && !flush;
      s3_last <= s2_valid && !flush && s2_column == 6'd63;
    end
  end

  assign s2_odd_layer = s2_layer[0];
  assign s3_odd_layer = s3_layer[0];

  // The column fields move only with a valid column and hold through the gaps, where every user of them is masked
  // by a valid.
  always_ff @(posedge s0_clk) begin
    s1_half <= half;
    s1_second <= second;
    s1_layer <= layer;
    s1_column <= step[5:0];
  end

  always_ff @(posedge s1_clk) begin
    s2_half <= s1_half;
    s2_second <= s1_second;
    s2_layer <= s1_layer;
    s2_column <= s1_column;
  end

  always_ff @(posedge s2_clk) begin
    s3_half <= s2_half;
    s3_second <= s2_second;
    s3_layer <= s2_layer;
    s3_column <= s2_column;
  end

  // add-write stream, started by the layer's last column
  logic       add_half;
  logic       add_second;
  logic [1:0] add_layer;

  assign add_odd_layer = add_layer[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else if (s3_last) begin
      add_valid <= 1'b1;
    end else if (add_valid && add_column == 6'd63) begin
      add_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_last) begin
      add_column <= 6'd0;
      add_layer <= s3_layer;
      add_half <= s3_half;
      add_second <= s3_second;
    end else if (add_valid) begin
      add_column <= add_column + 6'd1;
    end
  end

  // add-write stream stages
  logic       a1_half;
  logic       a1_second;
  logic [1:0] a3_layer;
  logic       a3_second;
  logic [1:0] count_layer;
  logic       count_half;
  logic       count_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      count_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      a1_valid <= add_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      count_valid <= a2_valid && a2_column == 6'd63;
      total_valid <= count_valid;
    end
  end

  always_ff @(posedge a0_clk) begin
    a1_half <= add_half;
    a1_second <= add_second;
    a1_layer <= add_layer;
    a1_column <= add_column;
  end

  always_ff @(posedge a1_clk) begin
    a2_half <= a1_half;
    a2_second <= a1_second;
    a2_layer <= a1_layer;
    a2_column <= a1_column;
  end

  always_ff @(posedge a2_clk) begin
    a3_half <= a2_half;
    a3_second <= a2_second;
    a3_layer <= a2_layer;
    a3_column <= a2_column;
  end

  // A layer's totals take the fields of its last column, which is in A3 while count_valid is high.
  always_ff @(posedge count_clk) begin
    count_half <= a3_half;
    count_second <= a3_second;
    count_layer <= a3_layer;
  end

  assign total_first_layer = count_layer == 2'd0;

  // sign loads in the first pass, magnitude loads in the last layer
  assign sign_load = a1_valid && !a1_second;
  assign hist_load = a2_valid && a2_layer == 2'd3;

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_valid <= 1'b0;
      hist_first <= 1'b0;
      hist_half <= 1'b0;
      pass_done <= 1'b0;
      pass_half <= 1'b0;
      pass_second <= 1'b0;
      pass_last <= 1'b0;
    end else begin
      hist_valid <= hist_load;
      hist_first <= a2_column == 6'd0;
      hist_half <= a2_half;
      pass_done <= total_valid && count_layer == 2'd3;
      if (total_valid) begin
        pass_half <= count_half;
        pass_second <= count_second;
        pass_last <= count_second || pass_clean;
      end
    end
  end

endmodule
