// Unit testbench of the sample side and slot controller, with behavioural detectors, decoder and grader
//
// The detectors are delay lines that return each sample as its LLR, so every posterior set can be compared with the
// codewords that were sent. Run with +test=workload (with +offset=K), +test=burst, +test=hold, +test=framing,
// +test=lone, +test=stalled-partial, +test=double-framing or +test=stopped-reset.
`timescale 1ps / 1ps

module slot_control_tb;

  import vmg_pkg::*;

  localparam int CORE_PERIOD = 1112;
  localparam int SMP_PERIOD = 4 * CORE_PERIOD;
  localparam int DETECTOR_LATENCY = RELIABILITY_WINDOW + 8;
  localparam int DECODE_CYCLES = 1200;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  bit   smp_clock_on = 1'b1;

  // A stopped sample clock stays low and restarts in phase with its old edges.
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(SMP_PERIOD / 2) smp_clk = smp_clock_on && !smp_clk;

  logic rst_n;
  logic write_rst_n;
  logic fifo_rst_n;

  vmg_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  vmg_reset_sync u_write_reset (
    .clk       (smp_clk),
    .rst_n_in  (smp_rst_n && core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (write_rst_n)
  );

  vmg_reset_sync u_fifo_reset (
    .clk       (core_clk),
    .rst_n_in  (smp_rst_n && core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (fifo_rst_n)
  );

  // ------------------------------------------------------------ units under test

  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [47:0] smp_data;
  logic [4:0]  smp_track;
  logic        smp_sof;
  logic        smp_eof;

  logic            fifo_running;
  logic [1:0]      ring_occupied;
  logic            fifo_read;
  logic            fifo_read_half;
  logic [63:0]     fifo_read_data;
  logic            buffer_write;
  logic            buffer_write_half;
  logic            buffer_write_index;
  logic [7:0]      buffer_write_address;
  logic [47:0]     buffer_write_data;
  logic [1:0][1:0] codeword_count;
  logic [1:0]      oldest_buffer;
  logic [1:0][4:0] oldest_track;
  logic [1:0]      half_empty;
  logic [1:0]      release_buffer;
  logic [7:0]      framing_errors;
  logic [1:0]      buffer_read;
  logic [1:0]      buffer_read_index;
  logic [7:0]      buffer_read_address;
  logic [1:0][47:0] buffer_read_data;

  smp_fifo u_fifo (
    .write_clk     (smp_clk),
    .write_rst_n   (write_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_track     (smp_track),
    .smp_sof       (smp_sof),
    .smp_eof       (smp_eof),
    .clk           (core_clk),
    .rst_n         (fifo_rst_n),
    .running       (fifo_running),
    .ring_occupied (ring_occupied),
    .read          (fifo_read),
    .read_half     (fifo_read_half),
    .read_data     (fifo_read_data),
    .scan_en       (1'b0)
  );

  smp_ingest u_ingest (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .fifo_running         (fifo_running),
    .ring_occupied        (ring_occupied),
    .fifo_read            (fifo_read),
    .fifo_read_half       (fifo_read_half),
    .fifo_read_data       (fifo_read_data),
    .buffer_write         (buffer_write),
    .buffer_write_half    (buffer_write_half),
    .buffer_write_index   (buffer_write_index),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .codeword_count       (codeword_count),
    .oldest_buffer        (oldest_buffer),
    .oldest_track         (oldest_track),
    .half_empty           (half_empty),
    .release_buffer       (release_buffer),
    .framing_errors       (framing_errors)
  );

  smp_buffer u_buffer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .write         (buffer_write),
    .write_half    (buffer_write_half),
    .write_index   (buffer_write_index),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read          (buffer_read),
    .read_index    (buffer_read_index),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  settings_t        settings;
  logic             settings_valid = 1'b0;
  logic             detector_enable;
  logic [23:0]      taps;
  logic [1:0]       sample_valid;
  logic [1:0]       sample_first;
  logic [1:0][5:0]  sample;
  logic [1:0]       word_valid;
  logic [1:0][5:0]  word_column;
  logic [1:0][255:0] word_data;
  logic [1:0]       word_last;
  logic             fill_write;
  logic             fill_set;
  logic [6:0]       fill_address;
  logic [255:0]     fill_data;
  logic             start;
  logic             start_set;
  logic [1:0]       start_active;
  logic [2:0]       offset;
  logic             busy = 1'b0;
  settings_t        grade_settings;
  logic [4:0]       grade_track0;
  logic [4:0]       grade_track1;
  logic             grade_idle;
  logic [15:0]      record_count = 16'd0;

  slot_control dut (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .settings            (settings),
    .settings_valid      (settings_valid),
    .codeword_count      (codeword_count),
    .oldest_buffer       (oldest_buffer),
    .oldest_track        (oldest_track),
    .half_empty          (half_empty),
    .release_buffer      (release_buffer),
    .buffer_read         (buffer_read),
    .buffer_read_index   (buffer_read_index),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .detector_enable     (detector_enable),
    .taps                (taps),
    .sample_valid        (sample_valid),
    .sample_first        (sample_first),
    .sample              (sample),
    .word_valid          (word_valid),
    .word_column         (word_column),
    .word_data           (word_data),
    .word_last           (word_last),
    .fill_write          (fill_write),
    .fill_set            (fill_set),
    .fill_address        (fill_address),
    .fill_data           (fill_data),
    .start               (start),
    .start_set           (start_set),
    .start_active        (start_active),
    .offset              (offset),
    .busy                (busy),
    .grade_settings      (grade_settings),
    .grade_track0        (grade_track0),
    .grade_track1        (grade_track1),
    .grade_idle          (grade_idle),
    .record_count        (record_count)
  );

  // detectors as delay lines on the gated clock, with the real packers
  logic gated_clk;

  vmg_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (detector_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  for (genvar h = 0; h < 2; h++) begin : g_lane
    logic [DETECTOR_LATENCY-1:0]      valid_line;
    logic [DETECTOR_LATENCY-1:0]      first_line;
    logic [DETECTOR_LATENCY-1:0][5:0] sample_line;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        valid_line <= '0;
        first_line <= '0;
      end else begin
        valid_line <= {valid_line[DETECTOR_LATENCY-2:0], sample_valid[h]};
        first_line <= {first_line[DETECTOR_LATENCY-2:0], sample_valid[h] && sample_first[h]};
      end
      sample_line <= {sample_line[DETECTOR_LATENCY-2:0], sample[h]};
    end

    llr_packer u_packer (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .run         (detector_enable),
      .in_valid    (valid_line[DETECTOR_LATENCY-1]),
      .in_first    (first_line[DETECTOR_LATENCY-1]),
      .in_llr      ({{2{sample_line[DETECTOR_LATENCY-1][5]}}, sample_line[DETECTOR_LATENCY-1]}),
      .word_valid  (word_valid[h]),
      .word_column (word_column[h]),
      .word_data   (word_data[h]),
      .word_last   (word_last[h])
    );
  end

  // ------------------------------------------------------------ codewords and read channel

  typedef struct {
    logic [47:0] beats [256];
    logic [4:0]  track;
  } codeword_t;

  codeword_t sent [$];
  codeword_t expected [2][$];

  // beats in sending order: {half, codeword, beat}; a beat with bad framing has its flags overridden
  typedef struct {
    int   codeword;
    int   beat;
    logic sof;
    logic eof;
  } beat_t;

  beat_t stream [$];

  function automatic codeword_t make_codeword(int half, int number);
    codeword_t word;
    for (int b = 0; b < 256; b++) begin
      word.beats[b] = {$urandom, $urandom};
    end
    word.track = {1'(half), 4'(number)};
    return word;
  endfunction

  // Interleaves codewords of the two halves with the given offset in beats. Half 1's codeword n starts
  // 2 * lead + 1 beats after half 0's.
  task automatic build_stream(int pairs, int lead, bit odd_tail);
    int index [2];
    int total [2];
    int first [2];
    first[0] = sent.size();
    for (int n = 0; n < pairs; n++) begin
      sent.push_back(make_codeword(0, n));
      sent.push_back(make_codeword(1, n));
    end
    if (odd_tail) begin
      sent.push_back(make_codeword(0, pairs));
    end
    total[0] = 256 * (pairs + int'(odd_tail));
    total[1] = 256 * pairs;
    index[0] = 0;
    index[1] = 0;
    for (int b = 0; b < lead && index[0] < total[0]; b++) begin
      push_beat(0, index[0], first[0], pairs);
      index[0]++;
    end
    while (index[0] < total[0] || index[1] < total[1]) begin
      if (index[0] < total[0]) begin
        push_beat(0, index[0], first[0], pairs);
        index[0]++;
      end
      if (index[1] < total[1]) begin
        push_beat(1, index[1], first[0], pairs);
        index[1]++;
      end
    end
  endtask

  task automatic push_beat(int half, int position, int first, int pairs);
    beat_t beat;
    int    number;
    number = position / 256;
    beat.codeword = first + 2 * number + half;
    beat.beat = position % 256;
    beat.sof = (beat.beat == 0);
    beat.eof = (beat.beat == 255);
    stream.push_back(beat);
    if (beat.beat == 255) begin
      expected[half].push_back(sent[beat.codeword]);
    end
  endtask

  // Beats first to last of one codeword. Beat 255 completes it, and cut puts smp_eof on the last beat sent.
  task automatic push_beats(int codeword, int half, int first, int last, bit cut);
    for (int b = first; b <= last; b++) begin
      beat_t beat;
      beat.codeword = codeword;
      beat.beat = b;
      beat.sof = (b == 0);
      beat.eof = (b == 255) || (cut && b == last);
      stream.push_back(beat);
    end
    if (last == 255 && !cut) begin
      expected[half].push_back(sent[codeword]);
    end
  endtask

  // One beat of a codeword with the given flags
  task automatic push_flagged(int codeword, int beat, logic sof, logic eof);
    beat_t flagged;
    flagged.codeword = codeword;
    flagged.beat = beat;
    flagged.sof = sof;
    flagged.eof = eof;
    stream.push_back(flagged);
  endtask

  int ready_low = 0;
  bit sending = 1'b0;

  // last beat of each half taken at the port, in core cycles and in time
  int     last_taken_cycle [2] = '{0, 0};
  longint last_taken_time [2] = '{0, 0};

  always @(posedge smp_clk) begin
    if (smp_valid && !smp_ready && sending) begin
      ready_low++;
    end
    if (smp_valid && smp_ready) begin
      last_taken_cycle[smp_track[4]] = cycle;
      last_taken_time[smp_track[4]] = $time;
    end
    if (!smp_valid || smp_ready) begin
      if (stream.size() != 0) begin
        beat_t beat;
        beat = stream.pop_front();
        smp_valid <= 1'b1;
        smp_data <= sent[beat.codeword].beats[beat.beat];
        smp_track <= sent[beat.codeword].track;
        smp_sof <= beat.sof;
        smp_eof <= beat.eof;
        sending <= 1'b1;
      end else begin
        smp_valid <= 1'b0;
        sending <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------ decoder and grader models

  logic [255:0] posterior [2][128];
  int           errors = 0;
  int           graded = 0;
  int           slot_starts [$];
  int           cycle = 0;
  int           rec_ready_percent = 100;
  int           records_waiting = 0;
  int           decode_left = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (dut.slot_start) begin
      slot_starts.push_back(cycle);
    end
    if (fill_write) begin
      posterior[fill_set][fill_address] <= fill_data;
    end
  end

  task automatic check_set(int set, int half, int track);
    codeword_t word;
    if (expected[half].size() == 0) begin
      $display("ERROR %0t: half %0d decoded with no codeword expected", $time, half);
      errors++;
      return;
    end
    word = expected[half].pop_front();
    if (track != word.track) begin
      $display("ERROR %0t: half %0d track %0d, expected %0d", $time, half, track, word.track);
      errors++;
    end
    for (int bit_index = 0; bit_index < 2048; bit_index++) begin
      logic [5:0] want;
      logic [7:0] got;
      want = word.beats[bit_index / 8][6 * (bit_index % 8) +: 6];
      got = posterior[set][64 * half + bit_index / 32][8 * (bit_index % 32) +: 8];
      if (got !== {{2{want[5]}}, want}) begin
        $display("ERROR %0t: set %0d half %0d bit %0d LLR %h, expected %h", $time, set, half, bit_index, got,
                 want);
        errors++;
        break;
      end
    end
    graded++;
  endtask

  always @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      decode_left = 0;
      records_waiting = 0;
      record_count <= 16'd0;
    end else begin
      if (start) begin
        if (start_active[0]) check_set(start_set, 0, grade_track0);
        if (start_active[1]) check_set(start_set, 1, grade_track1);
        if (offset != grade_settings.offset) begin
          $display("ERROR %0t: offset %0d is not the slot's %0d", $time, offset, grade_settings.offset);
          errors++;
        end
        decode_left = DECODE_CYCLES;
        busy <= 1'b1;
        records_waiting = records_waiting + int'(start_active[0]) + int'(start_active[1]);
      end else if (decode_left > 0) begin
        decode_left--;
        busy <= (decode_left != 0);
      end else if (records_waiting > 0 && $urandom_range(99) < rec_ready_percent) begin
        records_waiting--;
        record_count <= record_count + 16'd1;
      end
    end
  end

  assign grade_idle = !busy && records_waiting == 0 && decode_left == 0;

  // lone slots
  int         free_run [2] = '{0, 0};
  int         free_before [2] = '{0, 0};
  logic [1:0] count_before [2] = '{2'd0, 2'd0};
  int         lone_slots = 0;
  longint     lone_start_time [2] = '{0, 0};

  // A lone slot that does not hold a second codeword of its half must follow 4,096 consecutive cycles in which the
  // other half took no beat at the port and held no complete codeword. Its first buffer read comes one cycle after
  // the start, so the counts are taken from the cycle before. The core sees a beat some cycles after the port takes
  // it, so the quiet time counted from the port is a lower bound for every design.
  always @(posedge core_clk) begin
    if (rst_n && buffer_read_address == 8'd0 && (buffer_read == 2'b01 || buffer_read == 2'b10)) begin
      int     half;
      longint quiet;
      half = buffer_read[1] ? 1 : 0;
      if (count_before[half] < 2'd2) begin
        lone_slots++;
        lone_start_time[half] = $time - CORE_PERIOD;
        quiet = ($time - CORE_PERIOD - last_taken_time[1 - half]) / CORE_PERIOD;
        if (quiet < 4096) begin
          $display("ERROR %0t: lone slot of half %0d only %0d cycles after half %0d took a beat", $time, half, quiet,
                   1 - half);
          errors++;
        end
        if (free_before[1 - half] < 4096) begin
          $display("ERROR %0t: lone slot of half %0d after only %0d cycles without a complete codeword in half %0d",
                   $time, half, free_before[1 - half], 1 - half);
          errors++;
        end
      end
    end
    for (int h = 0; h < 2; h++) begin
      free_before[h] = free_run[h];
      count_before[h] = codeword_count[h];
      free_run[h] = (rst_n && codeword_count[h] == 2'd0) ? free_run[h] + 1 : 0;
    end
  end

  // decoder starts of each half
  int graded_cycle [2] = '{0, 0};

  always @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst_n && start && start_active[h]) graded_cycle[h] = cycle;
    end
  end

  // ------------------------------------------------------------ tests

  string test_name;
  int    lead;
  int    pairs;
  int    framing_before = 0;

  task automatic wait_sent();
    while (stream.size() != 0 || smp_valid) begin
      @(posedge smp_clk);
    end
  endtask

  task automatic wait_done(int limit);
    int guard;
    guard = 0;
    while ((stream.size() != 0 || expected[0].size() != 0 || expected[1].size() != 0) && guard < limit) begin
      @(posedge core_clk);
      guard++;
    end
    if (expected[0].size() != 0 || expected[1].size() != 0) begin
      $display("ERROR %0t: %0d and %0d codewords never graded", $time, expected[0].size(), expected[1].size());
      errors++;
    end
  endtask

  // Waits until the stream is sent, then until the oldest expected codeword of the half is graded. The bound counts
  // from the later of the two halves' last beats: the time-out, one slot and the pipeline.
  localparam int GRADE_BOUND = 4096 + 2048 + 256;

  task automatic wait_graded(int half, string what);
    int last;
    wait_sent();
    last = (last_taken_cycle[0] > last_taken_cycle[1]) ? last_taken_cycle[0] : last_taken_cycle[1];
    while (expected[half].size() != 0 && cycle - last <= GRADE_BOUND) begin
      @(posedge core_clk);
    end
    if (expected[half].size() != 0) begin
      $display("ERROR %0t: %s: half %0d's complete codeword was not graded within %0d cycles of the last beat", $time,
               what, half, GRADE_BOUND);
      errors++;
    end else begin
      $display("FIGURE cycles_last_beat_to_grading %0d (%s)", graded_cycle[half] - last, what);
    end
  endtask

  // Waits until the framing count settles and checks that it rose by the given number of errors, saturating at 255
  task automatic check_framing(int added, string what);
    int previous;
    int want;
    previous = framing_before;
    wait_sent();
    repeat (64) @(posedge core_clk);
    want = (previous + added > 255) ? 255 : previous + added;
    if (int'(framing_errors) != want) begin
      $display("ERROR %0t: %s: framing_errors went from %0d to %0d, expected %0d", $time, what, previous,
               framing_errors, want);
      errors++;
    end
    framing_before = int'(framing_errors);
  endtask

  // Half 1's last beat may take one sample period and 10 core cycles to leave its ring, the margin that the smp
  // reset rule gives the last beat of a codeword that is still graded.
  localparam int LONE_START_BOUND = 4096 + SMP_PERIOD / CORE_PERIOD + 10;

  // Half 1 sends 31 beats of a codeword, cut short by smp_eof on the last one if cut is set, beat by beat with a
  // whole codeword of half 0, and smp_rst_n is then pulsed for 20 ns. With a distance of 0 smp_clk stops low two
  // edges after half 0's last beat and the pulse comes 1 us later. Otherwise smp_clk runs and the pulse falls that
  // many core cycles after half 1's last beat.
  task automatic lone_after_reset(int number, bit cut, int distance, string what);
    int     first;
    longint origin;
    longint latency;
    bit     restarted;

    repeat (5000) @(posedge core_clk);
    first = sent.size();
    sent.push_back(make_codeword(1, number));
    sent.push_back(make_codeword(0, number));
    for (int b = 0; b < 256; b++) begin
      if (b <= 30) push_beats(first, 1, b, b, cut && b == 30);
      push_beats(first + 1, 0, b, b, 1'b0);
    end
    wait_sent();

    // first core edge after half 1's last beat
    origin = last_taken_time[1] + CORE_PERIOD - (last_taken_time[1] - CORE_PERIOD / 2) % CORE_PERIOD;

    // smp reset
    if (distance == 0) begin
      while ($time < last_taken_time[0] + 2 * SMP_PERIOD) begin
        @(posedge smp_clk);
      end
      @(negedge smp_clk);
      smp_clock_on = 1'b0;
      #1_000_000;
    end else begin
      #(origin + distance * CORE_PERIOD + CORE_PERIOD / 4 - $time);
    end
    smp_rst_n = 1'b0;
    #20_000;
    smp_rst_n = 1'b1;

    // Half 0's lone slot. A late one is still awaited, with smp_clk running again, so that its latency is reported.
    restarted = 1'b0;
    while (lone_start_time[0] < origin && $time < origin + 4 * LONE_START_BOUND * CORE_PERIOD) begin
      @(posedge core_clk);
      if (!smp_clock_on && $time > origin + (LONE_START_BOUND + 1) * CORE_PERIOD) begin
        $display("ERROR %0t: %s: no lone slot of half 0 within %0d cycles of half 1's last beat, restarting smp_clk",
                 $time, what, LONE_START_BOUND);
        errors++;
        restarted = 1'b1;
        smp_clock_on = 1'b1;
      end
    end
    if (lone_start_time[0] < origin) begin
      $display("ERROR %0t: %s: no lone slot of half 0 within %0d cycles of half 1's last beat", $time, what,
               4 * LONE_START_BOUND);
      errors++;
    end else begin
      latency = (lone_start_time[0] - origin) / CORE_PERIOD;
      if (restarted) what = {what, ", smp_clk restarted"};
      $display("FIGURE cycles_last_beat_to_lone_slot %0d (%s)", latency, what);
      if (latency > LONE_START_BOUND && !restarted) begin
        $display("ERROR %0t: %s: half 0's lone slot started %0d cycles after half 1's last beat, more than %0d", $time,
                 what, latency, LONE_START_BOUND);
        errors++;
      end
    end

    wait_done(20000);
    smp_clock_on = 1'b1;
    check_framing(int'(cut), what);
  endtask

  initial begin
    settings = SETTINGS_RESET;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("offset=%d", lead)) lead = 0;
    if (!$value$plusargs("pairs=%d", pairs)) pairs = 12;
    #20000;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    settings_valid = 1'b1;

    case (test_name)
      "workload": begin
        build_stream(pairs, lead, 1'b0);
        wait_done(2048 * (pairs + 8));
      end
      "burst": begin
        // one pair and an odd codeword: the last is graded alone after the time-out
        build_stream(1, 0, 1'b1);
        wait_done(30000);
      end
      "hold": begin
        // records held back for 10,000 cycles in mid-stream
        build_stream(pairs, lead, 1'b0);
        repeat (5000) @(posedge core_clk);
        rec_ready_percent = 0;
        repeat (10000) @(posedge core_clk);
        rec_ready_percent = 30;
        wait_done(2048 * (pairs + 16));
      end
      "framing": begin
        // a codeword of half 0 cut short by an early smp_eof, then good pairs
        build_stream(3, 0, 1'b0);
        for (int i = 0; i < stream.size(); i++) begin
          if (stream[i].codeword == 2 && stream[i].beat == 100) begin
            stream[i].eof = 1'b1;
          end
        end
        expected[0].delete(1);
        wait_done(2048 * 12);
        if (framing_errors != 8'd1) begin
          $display("ERROR: framing_errors %0d, expected 1", framing_errors);
          errors++;
        end
      end
      "lone": begin
        int first;

        // Half 1 starts a codeword after both halves idled past the time-out, and half 0 completes one while half
        // 1 pauses for less than the time-out. Half 0 must wait for the pair.
        repeat (5000) @(posedge core_clk);
        first = sent.size();
        sent.push_back(make_codeword(1, 0));
        sent.push_back(make_codeword(0, 0));
        push_beats(first, 1, 0, 99, 1'b0);
        push_beats(first + 1, 0, 0, 255, 1'b0);
        wait_sent();
        repeat (2000) @(posedge core_clk);
        push_beats(first, 1, 100, 255, 1'b0);
        wait_done(20000);

        // Each half idles for 3,000 cycles, below the time-out, then loses a codeword cut short while the other
        // half's codeword arrives. The lone slot must wait 4,096 cycles from the cut.
        for (int half = 1; half >= 0; half--) begin
          repeat (3000) @(posedge core_clk);
          first = sent.size();
          sent.push_back(make_codeword(half, 1));
          sent.push_back(make_codeword(1 - half, 1));
          push_beats(first, half, 0, 49, 1'b1);
          push_beats(first + 1, 1 - half, 0, 255, 1'b0);
          wait_done(20000);
        end

        if (framing_errors != 8'd2) begin
          $display("ERROR: framing_errors %0d, expected 2", framing_errors);
          errors++;
        end
        if (lone_slots != 2) begin
          $display("ERROR: %0d lone slots, expected 2", lone_slots);
          errors++;
        end
      end
      "stalled-partial": begin
        int first;

        // Half 1 loses a codeword cut short after 31 beats while half 0 sends a whole one, so half 0 is graded
        // alone after the time-out. This sets the latency that the cases below must meet.
        repeat (5000) @(posedge core_clk);
        first = sent.size();
        sent.push_back(make_codeword(1, 0));
        sent.push_back(make_codeword(0, 0));
        push_beats(first, 1, 0, 30, 1'b1);
        push_beats(first + 1, 0, 0, 255, 1'b0);
        wait_graded(0, "half 1 cut short after 31 beats");

        // One half sends 31 beats of a codeword and stops, with the other half's whole codeword beat by beat with
        // it, then after it. The whole codeword must be graded alone after the time-out, and the stalled one once
        // its rest arrives.
        for (int stalled = 1; stalled >= 0; stalled--) begin
          for (int after = 0; after < 2; after++) begin
            string what;
            repeat (5000) @(posedge core_clk);
            first = sent.size();
            sent.push_back(make_codeword(stalled, 1 + after));
            sent.push_back(make_codeword(1 - stalled, 1 + after));
            if (after == 1) begin
              push_beats(first, stalled, 0, 30, 1'b0);
              push_beats(first + 1, 1 - stalled, 0, 255, 1'b0);
            end else begin
              for (int b = 0; b < 256; b++) begin
                if (b <= 30) push_beats(first, stalled, b, b, 1'b0);
                push_beats(first + 1, 1 - stalled, b, b, 1'b0);
              end
            end
            what = $sformatf("half %0d stalled after 31 beats, half %0d", stalled, 1 - stalled);
            what = {what, (after == 1) ? " after it" : " beat by beat with it"};
            wait_graded(1 - stalled, what);
            push_beats(first, stalled, 31, 255, 1'b0);
            wait_done(20000);
          end
        end

        if (framing_errors != 8'd1) begin
          $display("ERROR: framing_errors %0d, expected 1", framing_errors);
          errors++;
        end
      end
      "double-framing": begin
        int first;
        int junk [2];
        int count;
        int lengths [3] = '{0, 100, 254};

        // A start and an end on one beat with no codeword in progress
        first = sent.size();
        sent.push_back(make_codeword(0, 0));
        push_flagged(first, 0, 1'b1, 1'b1);
        check_framing(1, "start and end on one beat with no codeword in progress");

        // A start, 0 to 254 more beats, then a start and an end on one beat: the first codeword is discarded by the
        // start and the second by the early end.
        for (int i = 0; i < 3; i++) begin
          first = sent.size();
          sent.push_back(make_codeword(i % 2, 1));
          sent.push_back(make_codeword(i % 2, 2));
          push_beats(first, i % 2, 0, lengths[i], 1'b0);
          push_flagged(first + 1, 0, 1'b1, 1'b1);
          check_framing(2, $sformatf("half %0d: a start and %0d more beats, then a start and an end on one beat",
                                     i % 2, lengths[i]));
        end

        // The same on half 1 with half 0's whole codeword beat by beat with it
        first = sent.size();
        sent.push_back(make_codeword(1, 3));
        sent.push_back(make_codeword(1, 4));
        sent.push_back(make_codeword(0, 3));
        for (int b = 0; b < 256; b++) begin
          if (b <= 20) push_beats(first, 1, b, b, 1'b0);
          if (b == 21) push_flagged(first + 1, 0, 1'b1, 1'b1);
          push_beats(first + 2, 0, b, b, 1'b0);
        end
        check_framing(2, "half 1: a start and 20 more beats, then a start and an end on one beat, with half 0");
        wait_done(20000);

        // later codewords
        build_stream(2, 0, 1'b0);
        wait_done(2048 * 10);
        check_framing(0, "good pairs");

        // Saturation, from 252 by two double errors and one of each kind after
        junk[0] = sent.size();
        sent.push_back(make_codeword(0, 5));
        junk[1] = sent.size();
        sent.push_back(make_codeword(1, 5));
        count = 252 - int'(framing_errors);
        for (int i = 0; i < count; i++) begin
          push_flagged(junk[i % 2], 0, 1'b1, 1'b1);
        end
        check_framing(count, $sformatf("%0d starts and ends on one beat", count));
        for (int i = 0; i < 3; i++) begin
          push_flagged(junk[i % 2], 0, 1'b1, 1'b0);
          push_flagged(junk[i % 2], 1, 1'b1, 1'b1);
          check_framing(2, $sformatf("a start, then a start and an end on one beat, from %0d", framing_errors));
        end
        push_flagged(junk[0], 0, 1'b1, 1'b1);
        check_framing(1, "a start and an end on one beat at 255");

        build_stream(1, 0, 1'b0);
        wait_done(2048 * 8);
        check_framing(0, "a good pair at 255");
      end
      "stopped-reset": begin
        int distances [3] = '{1870, 2250, 2621};

        // half 1's codeword dropped by the reset, or cut short before it
        lone_after_reset(0, 1'b0, 0, "half 1 partial, smp_clk stopped");
        lone_after_reset(1, 1'b1, 0, "half 1 cut short by smp_eof, smp_clk stopped");
        foreach (distances[i]) begin
          lone_after_reset(2 + i, 1'b0, distances[i],
                           $sformatf("half 1 partial, smp_rst_n %0d cycles after its last beat", distances[i]));
        end

        // a good pair after the resets
        build_stream(1, 0, 1'b0);
        wait_done(2048 * 8);
        check_framing(0, "a good pair after the resets");
        if (lone_slots != 5) begin
          $display("ERROR: %0d lone slots, expected 5", lone_slots);
          errors++;
        end
      end
      default: begin
        $display("ERROR: unknown test %s", test_name);
        errors++;
      end
    endcase

    if (slot_starts.size() >= 4) begin
      int first_start;
      int last_start;
      first_start = slot_starts[1];
      last_start = slot_starts[slot_starts.size() - 1];
      $display("FIGURE cycles_per_pair %0.1f (slots %0d, offset %0d beats)",
               real'(last_start - first_start) / real'(slot_starts.size() - 2), slot_starts.size(), 2 * lead + 1);
    end
    $display("FIGURE smp_ready_low_cycles %0d", ready_low);
    $display("FIGURE codewords_graded %0d", graded);
    if (errors == 0) begin
      $display("PASS slot_control_tb %s", test_name);
    end else begin
      $display("FAIL slot_control_tb %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL slot_control_tb: time-out");
    $finish;
  end

endmodule
