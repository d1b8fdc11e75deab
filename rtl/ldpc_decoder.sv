// Layered offset min-sum decoder of one posterior set, one circulant column a cycle through 32 row lanes.
// A column is captured raw in read_lane_q, rotated and reduced by the old message (S2), then searched for row minima
// while Q goes to the difference macro of the layer's parity (S3). The add-write stream reads Q back (A0), adds the
// new message (A1), rotates it back (A2) and writes the posterior (A3). From the read of a layer's last column to the
// write of its first are seven clock edges, so a layer takes 71 cycles and a pass 284.
module ldpc_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill port
  input  logic         fill_write,
  input  logic         fill_set,
  input  logic [6:0]   fill_address,
  input  logic [255:0] fill_data,

  // control
  input  logic         start,
  input  logic         start_set,
  input  logic [1:0]   start_active,
  input  logic [2:0]   offset,
  output logic         busy,

  // results
  output logic         hist_valid,
  output logic         hist_first,
  output logic         hist_half,
  output logic [223:0] hist_magnitude,
  output logic         pass_done,
  output logic         pass_half,
  output logic         pass_second,
  output logic         pass_last,
  output logic [7:0]   pass_unsat
);

  logic       decode_set;
  logic [2:0] decode_offset;
  logic       read_valid;
  logic       read_half;
  logic [5:0] read_column;
  logic       s1_valid;
  logic       s1_half;
  logic       s1_second;
  logic [1:0] s1_layer;
  logic [5:0] s1_column;
  logic       s2_valid;
  logic       s2_second;
  logic       s2_odd_layer;
  logic       s3_valid;
  logic       s3_last;
  logic       s3_odd_layer;
  logic [5:0] s3_column;
  logic       add_valid;
  logic       add_odd_layer;
  logic [5:0] add_column;
  logic       a1_valid;
  logic [1:0] a1_layer;
  logic [5:0] a1_column;
  logic       sign_load;
  logic       a2_valid;
  logic       a2_half;
  logic       a2_second;
  logic [1:0] a2_layer;
  logic [5:0] a2_column;
  logic       hist_load;
  logic       a3_valid;
  logic       a3_half;
  logic [5:0] a3_column;
  logic       count_valid;
  logic       total_valid;
  logic       total_first_layer;
  logic       pass_clean;
  logic       s0_clk;
  logic       s1_clk;
  logic       s2_clk;
  logic       a0_clk;
  logic       a1_clk;
  logic       a2_clk;
  logic       count_clk;

  ldpc_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .s0_clk            (s0_clk),
    .s1_clk            (s1_clk),
    .s2_clk            (s2_clk),
    .a0_clk            (a0_clk),
    .a1_clk            (a1_clk),
    .a2_clk            (a2_clk),
    .count_clk         (count_clk),
    .start             (start),
    .start_set         (start_set),
    .start_active      (start_active),
    .start_offset      (offset),
    .busy              (busy),
    .offset            (decode_offset),
    .decode_set        (decode_set),
    .read_valid        (read_valid),
    .read_half         (read_half),
    .read_column       (read_column),
    .s1_valid          (s1_valid),
    .s1_half           (s1_half),
    .s1_second         (s1_second),
    .s1_layer          (s1_layer),
    .s1_column         (s1_column),
    .s2_valid          (s2_valid),
    .s2_second         (s2_second),
    .s2_odd_layer      (s2_odd_layer),
    .s3_valid          (s3_valid),
    .s3_last           (s3_last),
    .s3_odd_layer      (s3_odd_layer),
    .s3_column         (s3_column),
    .add_valid         (add_valid),
    .add_odd_layer     (add_odd_layer),
    .add_column        (add_column),
    .a1_valid          (a1_valid),
    .a1_layer          (a1_layer),
    .a1_column         (a1_column),
    .sign_load         (sign_load),
    .a2_valid          (a2_valid),
    .a2_half           (a2_half),
    .a2_second         (a2_second),
    .a2_layer          (a2_layer),
    .a2_column         (a2_column),
    .hist_load         (hist_load),
    .a3_valid          (a3_valid),
    .a3_half           (a3_half),
    .a3_column         (a3_column),
    .count_valid       (count_valid),
    .total_valid       (total_valid),
    .total_first_layer (total_first_layer),
    .pass_clean        (pass_clean),
    .hist_valid        (hist_valid),
    .hist_first        (hist_first),
    .hist_half         (hist_half),
    .pass_done         (pass_done),
    .pass_half         (pass_half),
    .pass_second       (pass_second),
    .pass_last         (pass_last)
  );

  // Stage clocks. Each gate opens on the cycles in which its stage holds a valid column, and the registers that the
  // stage loads, with the sequencer's column fields, take that clock. The gates sit on the root clock, and each
  // enable comes from a register directly or through one gate, because a gate is clocked ahead of its registers.
  vmg_clock_gate u_s0_clock_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  vmg_clock_gate u_s1_clock_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  vmg_clock_gate u_s2_clock_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  vmg_clock_gate u_a0_clock_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (a0_clk)
  );

  vmg_clock_gate u_a1_clock_gate (
    .clk         (clk),
    .enable      (a1_valid),
    .test_enable (scan_en),
    .gated_clk   (a1_clk)
  );

  vmg_clock_gate u_a2_clock_gate (
    .clk         (clk),
    .enable      (a2_valid),
    .test_enable (scan_en),
    .gated_clk   (a2_clk)
  );

  vmg_clock_gate u_count_clock_gate (
    .clk         (clk),
    .enable      (count_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // posterior macros
  logic [255:0] posterior_read_data;
  logic [255:0] write_lane_q;

  ldpc_posterior_store u_posterior (
    .clk           (clk),
    .fill_write    (fill_write),
    .fill_set      (fill_set),
    .fill_address  (fill_address),
    .fill_data     (fill_data),
    .read_enable   (read_valid),
    .read_set      (decode_set),
    .read_address  ({read_half, read_column}),
    .read_data     (posterior_read_data),
    .write_enable  (a3_valid),
    .write_set     (decode_set),
    .write_address ({a3_half, a3_column}),
    .write_data    (write_lane_q),
    .scan_en       (scan_en)
  );

  // difference and sign macros, even layers in 0 and odd layers in 1
  logic [31:0][7:0] difference_q;
  logic [31:0]      sign_write_q;
  logic [255:0]     difference_read_data [2];
  logic [31:0]      sign_read_data [2];

  for (genvar parity = 0; parity < 2; parity++) begin : g_layer_parity
    logic difference_write;
    logic difference_read;
    logic sign_write;
    logic sign_read;

    assign difference_write = s3_valid && (s3_odd_layer == parity[0]);
    assign difference_read = add_valid && (add_odd_layer == parity[0]);
    assign sign_read = s1_valid && s1_second && (s1_layer[0] == parity[0]);
    assign sign_write = a2_valid && !a2_second && (a2_layer[0] == parity[0]);

    vmg_ram_sp64x256 u_difference (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (difference_write || difference_read),
      .write       (difference_write),
      .address     (difference_write ? s3_column : add_column),
      .write_data  (difference_q),
      .read_data   (difference_read_data[parity])
    );

    vmg_ram_sp256x32 u_sign (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (sign_write || sign_read),
      .write       (sign_write),
      .address     (sign_write ? {a2_half, a2_layer[1], a2_column} : {s1_half, s1_layer[1], s1_column}),
      .write_data  (sign_write_q),
      .read_data   (sign_read_data[parity])
    );
  end

  // row minima
  logic [31:0][18:0] minima;
  logic [31:0][18:0] minima_next;
  logic [31:0][18:0] read_entries;
  logic [31:0][18:0] add_entries;

  ldpc_row_minima u_row_minima (
    .clk         (clk),
    .scan_en     (scan_en),
    .update      (s3_valid),
    .minima_next (minima_next),
    .minima      (minima),
    .store       (s3_last),
    .newest      (add_entries),
    .oldest      (read_entries)
  );

  // S1: shift and old message magnitude
  logic [255:0]     read_lane_q;
  logic [4:0]       read_shift_q;
  logic [31:0][5:0] read_magnitude;
  logic [31:0][5:0] rold_magnitude_q;
  logic [31:0]      rold_sign_q;

  always_ff @(posedge s1_clk) begin
    read_lane_q <= posterior_read_data;
    read_shift_q <= vmg_code_pkg::SHIFT[s1_layer][s1_column];
    for (int row = 0; row < 32; row++) begin
      rold_magnitude_q[row] <= s1_second ? read_magnitude[row] : 6'd0;
      rold_sign_q[row] <= read_entries[row][18];
    end
  end

  // S2: rotate and subtract
  logic [31:0][7:0] rotated;
  logic [31:0]      check_signs;
  logic [31:0][7:0] difference;

  ldpc_rotator u_read_rotator (
    .data_in  (read_lane_q),
    .shift    (read_shift_q),
    .data_out (rotated)
  );

  // The sign macros are not read in the first pass, so their stale output is masked off.
  assign check_signs = (s2_odd_layer ? sign_read_data[1] : sign_read_data[0]) & {32{s2_second}};

  always_ff @(posedge s2_clk) begin
    difference_q <= difference;
  end

  // A0: new message magnitude
  logic [31:0][5:0] add_magnitude;
  logic [31:0][5:0] rnew_magnitude_q;
  logic [31:0]      row_sign_q;

  always_ff @(posedge a0_clk) begin
    for (int row = 0; row < 32; row++) begin
      rnew_magnitude_q[row] <= add_magnitude[row];
      row_sign_q[row] <= add_entries[row][18];
    end
  end

  // A1: add
  logic [31:0][7:0] stored_difference;
  logic [31:0][7:0] posterior_next;
  logic [31:0][7:0] posterior_new_q;
  logic [4:0]       write_shift_q;

  assign stored_difference = a1_layer[0] ? difference_read_data[1] : difference_read_data[0];

  always_ff @(posedge a1_clk) begin
    posterior_new_q <= posterior_next;
    write_shift_q <= 5'd0 - vmg_code_pkg::SHIFT[a1_layer][a1_column];
  end

  // signs of Q, written to the sign macros in the first pass only
  logic sign_write_clk;

  vmg_clock_gate u_sign_write_clock_gate (
    .clk         (clk),
    .enable      (sign_load),
    .test_enable (scan_en),
    .gated_clk   (sign_write_clk)
  );

  always_ff @(posedge sign_write_clk) begin
    for (int row = 0; row < 32; row++) begin
      sign_write_q[row] <= stored_difference[row][7];
    end
  end

  // row lanes
  for (genvar row = 0; row < 32; row++) begin : g_lane
    ldpc_lane u_lane (
      .offset            (decode_offset),
      .posterior         (rotated[row]),
      .rold_magnitude    (rold_magnitude_q[row]),
      .rold_negative     (rold_sign_q[row] ^ check_signs[row]),
      .difference        (difference[row]),
      .difference_q      (difference_q[row]),
      .first_column      (s3_column == 6'd0),
      .column            (s3_column),
      .minima            (minima[row]),
      .minima_next       (minima_next[row]),
      .read_entry        (read_entries[row][17:0]),
      .read_column       (s1_column),
      .read_magnitude    (read_magnitude[row]),
      .add_entry         (add_entries[row][17:0]),
      .add_column        (add_column),
      .add_magnitude     (add_magnitude[row]),
      .stored_difference (stored_difference[row]),
      .rnew_magnitude    (rnew_magnitude_q[row]),
      .row_sign          (row_sign_q[row]),
      .posterior_next    (posterior_next[row])
    );
  end

  // A2: rotate back, magnitudes and parity
  logic [31:0][7:0] write_rotated;
  logic [31:0]      written_signs;

  ldpc_rotator u_write_rotator (
    .data_in  (posterior_new_q),
    .shift    (write_shift_q),
    .data_out (write_rotated)
  );

  always_ff @(posedge a2_clk) begin
    write_lane_q <= write_rotated;
  end

  // final magnitudes, needed only from the last layer of a pass
  logic hist_clk;

  vmg_clock_gate u_hist_clock_gate (
    .clk         (clk),
    .enable      (hist_load),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    for (int row = 0; row < 32; row++) begin
      hist_magnitude[7 * row +: 7] <= posterior_new_q[row][7] ? 7'd0 - posterior_new_q[row][6:0]
                                                              : posterior_new_q[row][6:0];
    end
  end

  for (genvar row = 0; row < 32; row++) begin : g_sign
    assign written_signs[row] = posterior_new_q[row][7];
  end

  // pass total, loaded once a layer
  logic total_clk;

  vmg_clock_gate u_total_clock_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  ldpc_syndrome u_syndrome (
    .accumulate_clk (a2_clk),
    .first_column   (a2_column == 6'd0),
    .signs          (written_signs),
    .count_clk      (count_clk),
    .total_clk      (total_clk),
    .first_layer    (total_first_layer),
    .pass_unsat     (pass_unsat),
    .pass_clean     (pass_clean)
  );

endmodule
