// Sample ingest: reads the FIFO rings, applies the framing rules per half and fills the sample buffers
//
// We read at most one word a cycle, alternating between the halves that have a word and a buffer to put it in. A
// half is not read again while one of its words is still in the three-cycle read and framing pipeline, so its
// framing always sees its buffer state up to date. Each half fills its two buffers in turn, and a buffer stays full
// from its codeword's last beat until the slot controller releases it.
module smp_ingest (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // FIFO read side
  input  logic            fifo_running,
  input  logic [1:0]      ring_occupied,
  output logic            fifo_read,
  output logic            fifo_read_half,
  input  logic [63:0]     fifo_read_data,

  // sample buffer write port
  output logic            buffer_write,
  output logic            buffer_write_half,
  output logic            buffer_write_index,
  output logic [7:0]      buffer_write_address,
  output logic [47:0]     buffer_write_data,

  // complete codewords
  output logic [1:0][1:0] codeword_count,
  output logic [1:0]      oldest_buffer,
  output logic [1:0][4:0] oldest_track,
  output logic [1:0]      half_empty,
  input  logic [1:0]      release_buffer,

  output logic [7:0]      framing_errors
);

  logic [1:0][1:0] buffer_full;
  logic [1:0]      fill_index;
  logic [1:0]      read_index;
  logic [1:0]      in_progress;
  logic [1:0]      can_accept;
  logic [1:0]      in_flight;

  // ring choice
  logic [1:0] candidate;
  logic       last_half;
  logic       chosen_half;

  for (genvar h = 0; h < 2; h++) begin : g_candidate
    assign can_accept[h] = !buffer_full[h][fill_index[h]];
    assign candidate[h] = fifo_running && ring_occupied[h] && can_accept[h] && !in_flight[h];
  end

  assign chosen_half = candidate[1] && (!candidate[0] || !last_half);
  assign fifo_read = |candidate;
  assign fifo_read_half = chosen_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_half <= 1'b0;
    end else if (fifo_read) begin
      last_half <= chosen_half;
    end
  end

  // read and register stages
  logic        data_valid;
  logic        data_half;
  logic        word_valid;
  logic        word_half;
  logic [63:0] word;
  logic        word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      data_valid <= fifo_read;
      word_valid <= data_valid && fifo_running;
    end
  end

  always_ff @(posedge clk) begin
    data_half <= fifo_read_half;
    word_half <= data_half;
  end

  vmg_clock_gate u_word_clock_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= fifo_read_data;
  end

  for (genvar h = 0; h < 2; h++) begin : g_in_flight
    assign in_flight[h] = (data_valid && data_half == 1'(h)) || (word_valid && word_half == 1'(h));
  end

  // framing
  logic [47:0] word_samples;
  logic [4:0]  word_track;
  logic        word_sof;
  logic        word_eof;

  assign word_samples = word[47:0];
  assign word_track = word[52:48];
  assign word_sof = word[53];
  assign word_eof = word[54];

  logic [1:0][7:0] beat_count;
  logic [7:0]      beat_index;
  logic            beat_progress;
  logic            beat_store;
  logic            beat_complete;
  logic            beat_error;

  assign beat_index = word_sof ? 8'd0 : beat_count[word_half];
  assign beat_progress = word_sof || in_progress[word_half];
  assign beat_store = word_valid && fifo_running && beat_progress;
  assign beat_complete = beat_store && word_eof && beat_index == 8'd255;
  assign beat_error = beat_store && (word_eof != (beat_index == 8'd255));

  // A stray beat (no smp_sof, no codeword in progress) counts once, and the half then drops beats silently until
  // the next smp_sof. The same silent drop follows a FIFO reset and a wrong end of codeword, so one bad codeword
  // counts one error.
  logic [1:0] resync;
  logic [1:0] stray_error;
  logic [1:0] restart_error;

  for (genvar h = 0; h < 2; h++) begin : g_framing
    logic beat_here;
    logic beat_seen;

    assign beat_here = beat_store && word_half == 1'(h);
    assign beat_seen = word_valid && fifo_running && word_half == 1'(h);
    assign stray_error[h] = beat_seen && !word_sof && !in_progress[h] && !resync[h];
    assign restart_error[h] = beat_seen && word_sof && in_progress[h];

    always_ff @(posedge clk) begin
      if (!rst_n || !fifo_running) begin
        in_progress[h] <= 1'b0;
      end else if (beat_here) begin
        in_progress[h] <= !beat_error && !beat_complete;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !fifo_running) begin
        resync[h] <= 1'b1;
      end else if (beat_here && beat_error) begin
        resync[h] <= 1'b1;
      end else if (beat_seen && word_sof) begin
        resync[h] <= 1'b0;
      end else if (stray_error[h]) begin
        resync[h] <= 1'b1;
      end
    end

    logic [7:0] count;
    logic       beat_clk;

    vmg_clock_gate u_beat_clock_gate (
      .clk         (clk),
      .enable      (beat_here),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      count <= beat_index + 8'd1;
    end

    assign beat_count[h] = count;

    // buffer state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_index[h] <= 1'b0;
        read_index[h] <= 1'b0;
        buffer_full[h] <= 2'b00;
      end else begin
        if (beat_here && beat_complete) begin
          fill_index[h] <= !fill_index[h];
          buffer_full[h][fill_index[h]] <= 1'b1;
        end
        if (release_buffer[h]) begin
          read_index[h] <= !read_index[h];
          buffer_full[h][read_index[h]] <= 1'b0;
        end
      end
    end

    // track of each buffer's codeword, from its first beat
    logic [1:0][4:0] buffer_track;

    always_ff @(posedge clk) begin
      if (beat_here && word_sof) begin
        buffer_track[fill_index[h]] <= word_track;
      end
    end

    assign codeword_count[h] = 2'(buffer_full[h][0]) + 2'(buffer_full[h][1]);
    assign oldest_buffer[h] = read_index[h];
    assign oldest_track[h] = buffer_track[read_index[h]];
    // A codeword in progress does not count, so a partial codeword whose beats stopped can't hold back a lone slot
    // of the other half.
    assign half_empty[h] = !ring_occupied[h] && !in_flight[h] && buffer_full[h] == 2'b00;
  end

  // buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= beat_store && !beat_error;
    end
  end

  logic store_clk;

  vmg_clock_gate u_store_clock_gate (
    .clk         (clk),
    .enable      (beat_store),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    buffer_write_half <= word_half;
    buffer_write_index <= fill_index[word_half];
    buffer_write_address <= beat_index;
    buffer_write_data <= word_samples;
  end

  // framing error count, saturating
  //
  // A beat with smp_sof and smp_eof while its half has a codeword in progress counts two errors: one for the
  // codeword it discards and one for its own, which ends at its first beat.
  logic       double_error;
  logic [8:0] error_sum;
  logic       error_enable;
  logic       error_clk;

  assign double_error = beat_error && restart_error != 2'b00;
  assign error_sum = {1'b0, framing_errors} + (double_error ? 9'd2 : 9'd1);
  assign error_enable = !rst_n || ((beat_error || stray_error != 2'b00 || restart_error != 2'b00)
                                   && framing_errors != 8'hFF);

  vmg_clock_gate u_error_clock_gate (
    .clk         (clk),
    .enable      (error_enable),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      framing_errors <= 8'd0;
    end else begin
      framing_errors <= error_sum[8] ? 8'hFF : error_sum[7:0];
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) beat_store |-> can_accept[word_half]);
  assert property (@(posedge clk) disable iff (!rst_n) release_buffer[0] |-> buffer_full[0][read_index[0]]);
  assert property (@(posedge clk) disable iff (!rst_n) release_buffer[1] |-> buffer_full[1][read_index[1]]);

endmodule
