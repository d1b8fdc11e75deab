// Slot controller: starts pair and lone slots, feeds both detectors in lockstep and runs the two posterior sets
//
// A slot reads one buffer word of each present half every eight cycles and shifts it out a sample a cycle, three
// cycles behind the read, so the next slot can follow the last read of the previous one with no gap at the
// detectors. Each posterior set goes free, filling, full and decoding in turn, and the decoder takes full sets in
// fill order. A set is free again once its records have all been taken, and the detectors' clock runs while any set
// is filling, which covers their flush.
module slot_control (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // settings
  input  vmg_pkg::settings_t settings,
  input  logic               settings_valid,

  // complete codewords in the sample buffers
  input  logic [1:0][1:0]    codeword_count,
  input  logic [1:0]         oldest_buffer,
  input  logic [1:0][4:0]    oldest_track,
  input  logic [1:0]         half_empty,
  output logic [1:0]         release_buffer,

  // sample buffer reads
  output logic [1:0]         buffer_read,
  output logic [1:0]         buffer_read_index,
  output logic [7:0]         buffer_read_address,
  input  logic [1:0][47:0]   buffer_read_data,

  // detectors
  output logic               detector_enable,
  output logic [23:0]        taps,
  output logic [1:0]         sample_valid,
  output logic [1:0]         sample_first,
  output logic [1:0][5:0]    sample,

  // packers
  input  logic [1:0]         word_valid,
  input  logic [1:0][5:0]    word_column,
  input  logic [1:0][255:0]  word_data,
  input  logic [1:0]         word_last,

  // decoder
  output logic               fill_write,
  output logic               fill_set,
  output logic [6:0]         fill_address,
  output logic [255:0]       fill_data,
  output logic               start,
  output logic               start_set,
  output logic [1:0]         start_active,
  output logic [2:0]         offset,
  input  logic               busy,

  // grade unit
  output vmg_pkg::settings_t grade_settings,
  output logic [4:0]         grade_track0,
  output logic [4:0]         grade_track1,
  input  logic               grade_idle,
  input  logic [15:0]        record_count
);

  import vmg_pkg::*;

  localparam logic [1:0] SET_FREE = 2'd0;
  localparam logic [1:0] SET_FILLING = 2'd1;
  localparam logic [1:0] SET_FULL = 2'd2;
  localparam logic [1:0] SET_DECODING = 2'd3;

  localparam logic [12:0] LONE_TIMEOUT = 13'd4096;

  logic [1:0][1:0]  set_state;
  logic [1:0]       set_halves [2];
  settings_t        set_settings [2];
  logic [1:0][4:0]  set_tracks [2];
  logic             next_set;

  // empty time of each half, for lone slots
  logic [1:0] empty_long;

  for (genvar h = 0; h < 2; h++) begin : g_empty
    logic [12:0] empty_cycles;
    logic        empty_enable;
    logic        empty_clk;

    assign empty_long[h] = (empty_cycles == LONE_TIMEOUT);
    assign empty_enable = !rst_n || (half_empty[h] && !empty_long[h])
                          || (!half_empty[h] && empty_cycles != 13'd0);

    vmg_clock_gate u_empty_clock_gate (
      .clk         (clk),
      .enable      (empty_enable),
      .test_enable (scan_en),
      .gated_clk   (empty_clk)
    );

    always_ff @(posedge empty_clk) begin
      if (!rst_n || !half_empty[h]) begin
        empty_cycles <= 13'd0;
      end else begin
        empty_cycles <= empty_cycles + 13'd1;
      end
    end
  end

  // slot choice
  logic [1:0] has_codeword;
  logic [1:0] has_two;
  logic [1:0] slot_halves;

  for (genvar h = 0; h < 2; h++) begin : g_has
    assign has_codeword[h] = (codeword_count[h] != 2'd0);
    assign has_two[h] = codeword_count[h][1];
  end

  always_comb begin
    if (has_codeword[0] && has_codeword[1]) begin
      slot_halves = 2'b11;
    end else if (has_codeword[0] && (has_two[0] || empty_long[1])) begin
      slot_halves = 2'b01;
    end else if (has_codeword[1] && (has_two[1] || empty_long[0])) begin
      slot_halves = 2'b10;
    end else begin
      slot_halves = 2'b00;
    end
  end

  // read schedule
  logic        slot_active;
  logic [10:0] step;
  logic [1:0]  slot_present;
  logic [1:0]  slot_buffer;
  logic        slot_set;
  logic        slot_start;

  assign slot_start = (!slot_active || step == 11'd2047) && slot_halves != 2'b00 && settings_valid
                      && set_state[next_set] == SET_FREE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      next_set <= 1'b0;
    end else if (slot_start) begin
      slot_active <= 1'b1;
      next_set <= !next_set;
    end else if (slot_active) begin
      slot_active <= (step != 11'd2047);
    end
  end

  // step counter, stopped between slots
  logic step_enable;
  logic step_clk;

  assign step_enable = !rst_n || slot_start || slot_active;

  vmg_clock_gate u_step_clock_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n || slot_start) begin
      step <= 11'd0;
    end else begin
      step <= step + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_present <= 2'b00;
    end else if (slot_start) begin
      slot_present <= slot_halves;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_buffer <= oldest_buffer;
      slot_set <= next_set;
    end
  end

  // copy of the slot's settings, tracks and halves in its posterior set
  for (genvar s = 0; s < 2; s++) begin : g_copy
    logic [1:0]      copy_halves;
    settings_t       copy_settings;
    logic [1:0][4:0] copy_tracks;
    logic            copy_enable;
    logic            copy_clk;

    assign copy_enable = slot_start && next_set == 1'(s);

    vmg_clock_gate u_copy_clock_gate (
      .clk         (clk),
      .enable      (copy_enable),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_halves <= slot_halves;
      copy_settings <= settings;
      copy_tracks <= oldest_track;
    end

    assign set_halves[s] = copy_halves;
    assign set_settings[s] = copy_settings;
    assign set_tracks[s] = copy_tracks;
  end

  for (genvar h = 0; h < 2; h++) begin : g_read
    assign buffer_read[h] = slot_active && step[2:0] == 3'd0 && slot_present[h];
    assign release_buffer[h] = slot_active && step == 11'd2040 && slot_present[h];
  end

  assign buffer_read_index = slot_buffer;
  assign buffer_read_address = step[10:3];

  // sample feed, three stages behind the read
  logic            read_valid;
  logic            read_first;
  logic            read_load;
  logic [1:0]      read_present;
  logic            fetch_valid;
  logic            fetch_first;
  logic            fetch_load;
  logic [1:0]      fetch_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_load <= 1'b0;
      read_present <= 2'b00;
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_load <= 1'b0;
      fetch_present <= 2'b00;
    end else begin
      read_valid <= slot_active;
      read_first <= slot_active && step == 11'd0;
      read_load <= slot_active && step[2:0] == 3'd0;
      read_present <= slot_present;
      fetch_valid <= read_valid;
      fetch_first <= read_first;
      fetch_load <= read_load;
      fetch_present <= read_present;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_feed
    logic [47:0] fetched;
    logic [47:0] shift;
    logic        fetch_enable;
    logic        fetch_clk;
    logic        shift_enable;
    logic        shift_clk;

    assign fetch_enable = read_load && read_present[h];

    vmg_clock_gate u_fetch_clock_gate (
      .clk         (clk),
      .enable      (fetch_enable),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
      fetched <= buffer_read_data[h];
    end

    // The shift register is clocked until it has shifted itself to zero, so it stops between slots and in a slot
    // that leaves its half out.
    assign shift_enable = !rst_n || fetch_load || shift != 48'd0;

    vmg_clock_gate u_shift_clock_gate (
      .clk         (clk),
      .enable      (shift_enable),
      .test_enable (scan_en),
      .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      if (!rst_n) begin
        shift <= 48'd0;
      end else if (fetch_load) begin
        shift <= fetch_present[h] ? fetched : 48'd0;
      end else begin
        shift <= shift >> 6;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sample_valid[h] <= 1'b0;
        sample_first[h] <= 1'b0;
      end else begin
        sample_valid[h] <= fetch_valid && fetch_present[h];
        sample_first[h] <= fetch_first && fetch_present[h];
      end
    end

    assign sample[h] = shift[5:0];
  end

  // Taps change together with the first sample of a slot, while the previous slot's last samples still use theirs.
  logic taps_enable;
  logic taps_clk;

  assign taps_enable = !rst_n || fetch_first;

  vmg_clock_gate u_taps_clock_gate (
    .clk         (clk),
    .enable      (taps_enable),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    if (!rst_n) begin
      taps <= {SETTINGS_RESET.tap3, SETTINGS_RESET.tap2, SETTINGS_RESET.tap1, SETTINGS_RESET.tap0};
    end else begin
      taps <= {set_settings[slot_set].tap3, set_settings[slot_set].tap2, set_settings[slot_set].tap1,
               set_settings[slot_set].tap0};
    end
  end

  // fill port: half 1's word trails half 0's by one cycle
  logic       half1_waiting;
  logic [1:0] lane_done;
  logic [1:0] lane_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half1_waiting <= 1'b0;
    end else begin
      half1_waiting <= word_valid[1];
    end
  end

  assign fill_write = word_valid[0] || half1_waiting;
  assign fill_set = word_valid[0] ? lane_set[0] : lane_set[1];
  assign fill_address = word_valid[0] ? {1'b0, word_column[0]} : {1'b1, word_column[1]};
  assign fill_data = word_valid[0] ? word_data[0] : word_data[1];
  assign lane_done[0] = word_valid[0] && word_last[0];
  assign lane_done[1] = half1_waiting && word_last[1];

  // sets that each lane's words go to, oldest first
  logic [1:0][1:0] lane_pending;

  for (genvar h = 0; h < 2; h++) begin : g_lane
    logic push;

    assign push = slot_start && slot_halves[h];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_pending[h] <= 2'd0;
        lane_set[h] <= 1'b0;
      end else begin
        lane_pending[h] <= lane_pending[h] + 2'(push) - 2'(lane_done[h]);
        if (lane_done[h] && lane_pending[h] == 2'd2) begin
          lane_set[h] <= !lane_set[h];
        end else if (push && (lane_pending[h] == 2'd0 || (lane_pending[h] == 2'd1 && lane_done[h]))) begin
          lane_set[h] <= next_set;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) lane_done[h] |-> lane_pending[h] != 2'd0);
  end

  // set states
  logic        decode_next;
  logic        grade_set;
  logic        decode_ready;
  logic        decode_finished;
  logic [15:0] record_target;

  assign decode_ready = set_state[decode_next] == SET_FULL && set_state[!decode_next] != SET_DECODING;
  assign decode_finished = set_state[grade_set] == SET_DECODING && !start && !busy && grade_idle
                           && record_count == record_target;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic [1:0] remaining;
    logic [1:0] remaining_next;

    assign remaining_next[0] = remaining[0] && !(lane_done[0] && lane_set[0] == 1'(s));
    assign remaining_next[1] = remaining[1] && !(lane_done[1] && lane_set[1] == 1'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_state[s] <= SET_FREE;
        remaining <= 2'b00;
      end else begin
        case (set_state[s])
          SET_FREE: begin
            if (slot_start && next_set == 1'(s)) begin
              set_state[s] <= SET_FILLING;
              remaining <= slot_halves;
            end
          end
          SET_FILLING: begin
            remaining <= remaining_next;
            if (remaining_next == 2'b00) begin
              set_state[s] <= SET_FULL;
            end
          end
          SET_FULL: begin
            if (decode_ready && decode_next == 1'(s)) begin
              set_state[s] <= SET_DECODING;
            end
          end
          default: begin
            if (decode_finished && grade_set == 1'(s)) begin
              set_state[s] <= SET_FREE;
            end
          end
        endcase
      end
    end
  end

  // decoder start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      decode_next <= 1'b0;
      grade_set <= 1'b0;
    end else begin
      start <= decode_ready;
      if (decode_ready) begin
        decode_next <= !decode_next;
        grade_set <= decode_next;
      end
    end
  end

  // decoder start values and the record count that ends the set
  logic start_clk;

  vmg_clock_gate u_start_clock_gate (
    .clk         (clk),
    .enable      (decode_ready),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_set <= decode_next;
    start_active <= set_halves[decode_next];
    record_target <= record_count + 16'(set_halves[decode_next][0]) + 16'(set_halves[decode_next][1]);
  end

  // the decoding slot's copy, held until its records are taken
  assign offset = set_settings[grade_set].offset;
  assign grade_settings = set_settings[grade_set];
  assign grade_track0 = set_tracks[grade_set][0];
  assign grade_track1 = set_tracks[grade_set][1];

  // detector clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detector_enable <= 1'b1;
    end else begin
      detector_enable <= set_state[0] == SET_FILLING || set_state[1] == SET_FILLING;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(word_valid[0] && half1_waiting));
  assert property (@(posedge clk) disable iff (!rst_n) fill_write |-> set_state[fill_set] == SET_FILLING);
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

endmodule
