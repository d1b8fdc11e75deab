`timescale 1ps / 1ps

// Unit testbench of the grade unit
module grade_unit_tb;

  import vmg_pkg::*;

  logic clk = 1'b0;

  initial begin
    forever begin
      #556;
      clk = 1'b1;
      #555;
      clk = 1'b0;
    end
  end

  // design
  logic         rst_n = 1'b0;
  settings_t    settings = SETTINGS_RESET;
  logic [4:0]   track0 = 5'd3;
  logic [4:0]   track1 = 5'd19;
  logic         hist_valid = 1'b0;
  logic         hist_first = 1'b0;
  logic         hist_half = 1'b0;
  logic [223:0] hist_magnitude = '0;
  logic         pass_done = 1'b0;
  logic         pass_half = 1'b0;
  logic         pass_second = 1'b0;
  logic         pass_last = 1'b0;
  logic [7:0]   pass_unsat = '0;
  logic         rec_valid;
  logic         rec_ready = 1'b1;
  logic [95:0]  rec_data;
  logic         idle;
  logic [15:0]  record_count;

  grade_unit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .settings       (settings),
    .track0         (track0),
    .track1         (track1),
    .hist_valid     (hist_valid),
    .hist_first     (hist_first),
    .hist_half      (hist_half),
    .hist_magnitude (hist_magnitude),
    .pass_done      (pass_done),
    .pass_half      (pass_half),
    .pass_second    (pass_second),
    .pass_last      (pass_last),
    .pass_unsat     (pass_unsat),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .idle           (idle),
    .record_count   (record_count)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  typedef logic [6:0] magnitude_array_t [2048];

  typedef struct {
    logic [1:0]  grade;
    logic        second_pass;
    logic        half;
    logic [4:0]  track;
    logic [7:0]  unsat_first;
    logic [7:0]  unsat_final;
    logic [11:0] bin_counts [4];
    logic [15:0] sequence_number;
    logic [6:0]  generation;
  } record_t;

  function automatic logic [95:0] pack(input record_t r);
    return {r.generation, r.sequence_number, r.bin_counts[3], r.bin_counts[2], r.bin_counts[1], r.bin_counts[0], r.unsat_final,
            r.unsat_first, r.track, r.half, r.second_pass, r.grade};
  endfunction

  // reference histogram and grade
  function automatic void reference_bins(input magnitude_array_t magnitude, input settings_t s,
                                         output logic [11:0] bin_counts [4]);
    int count [4];
    count = '{0, 0, 0, 0};
    for (int i = 0; i < 2048; i++) begin
      if (magnitude[i] < s.edge1) begin
        count[0]++;
      end
      if (magnitude[i] >= s.edge1 && magnitude[i] < s.edge2) begin
        count[1]++;
      end
      if (magnitude[i] >= s.edge2 && magnitude[i] < s.edge3) begin
        count[2]++;
      end
      if (magnitude[i] >= s.edge3) begin
        count[3]++;
      end
    end
    for (int bin = 0; bin < 4; bin++) begin
      bin_counts[bin] = 12'(count[bin]);
    end
  endfunction

  function automatic logic [1:0] reference_grade(input logic [11:0] bin_counts [4], input logic [7:0] unsat_final,
                                                 input settings_t s);
    if (unsat_final != 0 || bin_counts[0] > s.rewrite) begin
      return 2'd2;
    end
    if (int'(bin_counts[0]) + int'(bin_counts[1]) > int'(s.marginal)) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // expected records, in order
  logic [95:0] expected [$];
  logic [15:0] sequence_model [2];
  int          taken = 0;

  // Every record taken must be the next expected one, and an offered record must hold until taken.
  logic        offered_previous = 1'b0;
  logic [95:0] data_previous;
  logic [95:0] next_expected;

  always @(posedge clk) begin
    if (rst_n) begin
      if (offered_previous) begin
        check(rec_valid, "rec_valid fell before rec_ready");
        check(rec_data === data_previous, "rec_data changed while waiting");
      end
      if (rec_valid && rec_ready) begin
        if (expected.size() == 0) begin
          check(1'b0, $sformatf("unexpected record 0x%024h", rec_data));
        end else begin
          next_expected = expected.pop_front();
          check(rec_data === next_expected, $sformatf("record 0x%024h, expected 0x%024h", rec_data, next_expected));
        end
        taken++;
      end
      offered_previous = rec_valid && !rec_ready;
      data_previous = rec_data;
    end else begin
      offered_previous = 1'b0;
    end
  end

  // decoder stimulus, driven just after a rising edge
  task automatic next_cycle();
    @(posedge clk);
    #100;
  endtask

  // One pass: 64 magnitude words, with gap_every > 0 inserting an empty cycle after every so many words, and
  // pass_done done_delay cycles after the last word (0: in the same cycle).
  task automatic send_pass(input logic half, input bit second, input bit last, input logic [7:0] unsat,
                           input magnitude_array_t magnitude, input int gap_every, input int done_delay);
    for (int word = 0; word < 64; word++) begin
      hist_valid = 1'b1;
      hist_first = (word == 0);
      hist_half = half;
      for (int lane = 0; lane < 32; lane++) begin
        hist_magnitude[7*lane +: 7] = magnitude[32*word + lane];
      end
      if (word == 63 && done_delay == 0) begin
        pass_done = 1'b1;
        pass_half = half;
        pass_second = second;
        pass_last = last;
        pass_unsat = unsat;
      end
      next_cycle();
      check(!idle, "idle with a codeword in progress");
      hist_valid = 1'b0;
      hist_first = 1'b0;
      hist_magnitude = {224{1'bx}};
      pass_done = 1'b0;
      if (gap_every > 0 && word % gap_every == gap_every - 1) begin
        next_cycle();
      end
    end
    if (done_delay > 0) begin
      repeat (done_delay - 1) next_cycle();
      pass_done = 1'b1;
      pass_half = half;
      pass_second = second;
      pass_last = last;
      pass_unsat = unsat;
      next_cycle();
      pass_done = 1'b0;
    end
    pass_half = 1'bx;
    pass_second = 1'bx;
    pass_last = 1'bx;
    pass_unsat = 8'bx;

    // the next pass starts with three layers that produce no words
    repeat (8) next_cycle();
  endtask

  // Expected record of a codeword whose last pass had the given magnitudes.
  task automatic expect_record(input logic half, input bit second, input logic [7:0] unsat_first,
                               input logic [7:0] unsat_final, input magnitude_array_t magnitude);
    record_t r;
    logic [11:0] bin_counts [4];
    reference_bins(magnitude, settings, bin_counts);
    r.bin_counts = bin_counts;
    r.grade = reference_grade(r.bin_counts, unsat_final, settings);
    r.second_pass = second;
    r.half = half;
    r.track = half ? track1 : track0;
    r.unsat_first = unsat_first;
    r.unsat_final = unsat_final;
    r.sequence_number = sequence_model[half];
    r.generation = settings.generation;
    sequence_model[half]++;
    expected.push_back(pack(r));
  endtask

  // A hand-computed record, checked against the reference as well.
  task automatic expect_hand(input logic half, input magnitude_array_t magnitude, input int bin0, input int bin1,
                             input int bin2, input int bin3, input logic [1:0] grade);
    logic [11:0] bin_counts [4];
    reference_bins(magnitude, settings, bin_counts);
    check(int'(bin_counts[0]) == bin0 && int'(bin_counts[1]) == bin1 && int'(bin_counts[2]) == bin2 &&
          int'(bin_counts[3]) == bin3, "reference bins disagree");
    check(reference_grade(bin_counts, 8'd0, settings) == grade, "reference grade disagrees");
    check(bin0 + bin1 + bin2 + bin3 == 2048, "hand bin_counts do not add up to 2,048");
    expect_record(half, 1'b0, 8'd0, 8'd0, magnitude);
  endtask

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while (!idle || expected.size() != 0) begin
      next_cycle();
      cycles++;
      if (cycles > limit) begin
        check(1'b0, $sformatf("not idle after %0d cycles, %0d records missing", limit, expected.size()));
        break;
      end
    end
  endtask

  // patterns
  magnitude_array_t ramp;
  magnitude_array_t at_edge1;
  magnitude_array_t edges;
  magnitude_array_t all_high;
  magnitude_array_t few_low;
  magnitude_array_t random_a;
  magnitude_array_t random_b;

  task automatic make_patterns();
    logic [6:0] edge_values [8];
    edge_values = '{7'd7, 7'd8, 7'd23, 7'd24, 7'd47, 7'd48, 7'd127, 7'd0};
    for (int i = 0; i < 2048; i++) begin
      ramp[i] = 7'(i % 128);
      at_edge1[i] = 7'd8;
      edges[i] = edge_values[i % 8];
      all_high[i] = 7'd127;
      few_low[i] = (i < 64) ? 7'd0 : 7'd127;
      random_a[i] = 7'($urandom_range(0, 127));
      random_b[i] = 7'($urandom_range(0, 40));
    end
  endtask

  initial begin
    int cycles;
    sequence_model = '{16'd0, 16'd0};
    make_patterns();
    repeat (4) next_cycle();
    check(!rec_valid, "rec_valid during reset");
    rst_n = 1'b1;
    next_cycle();
    check(idle, "not idle after reset");

    // hand-computed bin_counts at the default edges 8, 24, 48 and thresholds 64, 256
    $display("--- bins and grades");
    settings.generation = 7'd9;
    expect_hand(1'b0, ramp, 128, 256, 384, 1280, 2'd1);
    send_pass(1'b0, 1'b0, 1'b1, 8'd0, ramp, 0, 0);
    expect_hand(1'b1, at_edge1, 0, 2048, 0, 0, 2'd1);
    send_pass(1'b1, 1'b0, 1'b1, 8'd0, at_edge1, 0, 3);
    wait_idle(50);

    expect_hand(1'b0, edges, 512, 512, 512, 512, 2'd2);
    send_pass(1'b0, 1'b0, 1'b1, 8'd0, edges, 5, 1);
    expect_hand(1'b1, all_high, 0, 0, 0, 2048, 2'd0);
    send_pass(1'b1, 1'b0, 1'b1, 8'd0, all_high, 0, 0);
    wait_idle(50);

    // thresholds: exactly at a threshold is not above it
    settings.marginal = 12'd64;
    expect_hand(1'b0, few_low, 64, 0, 0, 1984, 2'd0);
    send_pass(1'b0, 1'b0, 1'b1, 8'd0, few_low, 0, 0);
    wait_idle(50);
    settings.marginal = 12'd63;
    expect_hand(1'b0, few_low, 64, 0, 0, 1984, 2'd1);
    send_pass(1'b0, 1'b0, 1'b1, 8'd0, few_low, 0, 0);
    wait_idle(50);
    settings.marginal = 12'd4095;
    settings.rewrite = 12'd512;
    expect_hand(1'b0, edges, 512, 512, 512, 512, 2'd0);
    send_pass(1'b0, 1'b0, 1'b1, 8'd0, edges, 0, 0);
    wait_idle(50);
    settings.rewrite = 12'd511;
    expect_hand(1'b0, edges, 512, 512, 512, 512, 2'd2);
    send_pass(1'b0, 1'b0, 1'b1, 8'd0, edges, 0, 0);
    wait_idle(50);

    // other edges, on the values themselves
    settings = SETTINGS_RESET;
    settings.generation = 7'd77;
    settings.edge1 = 7'd0;
    settings.edge2 = 7'd1;
    settings.edge3 = 7'd127;
    expect_hand(1'b1, edges, 0, 256, 1536, 256, 2'd1);
    send_pass(1'b1, 1'b0, 1'b1, 8'd0, edges, 0, 0);
    wait_idle(50);
    settings = SETTINGS_RESET;

    // second pass: unsat_first from the first pass, bin_counts and unsat_final from the second
    $display("--- second pass");
    settings.generation = 7'd10;
    send_pass(1'b0, 1'b0, 1'b0, 8'd5, random_a, 0, 0);
    expect_record(1'b0, 1'b1, 8'd5, 8'd0, ramp);
    send_pass(1'b0, 1'b1, 1'b1, 8'd0, ramp, 0, 2);
    send_pass(1'b1, 1'b0, 1'b0, 8'd128, ramp, 0, 0);
    expect_record(1'b1, 1'b1, 8'd128, 8'd3, random_b);
    send_pass(1'b1, 1'b1, 1'b1, 8'd3, random_b, 0, 0);
    wait_idle(50);

    // back-pressure: both records of a slot wait, then leave in order
    $display("--- back-pressure");
    rec_ready = 1'b0;
    settings.generation = 7'd11;
    expect_record(1'b0, 1'b0, 8'd0, 8'd0, random_a);
    send_pass(1'b0, 1'b0, 1'b1, 8'd0, random_a, 0, 0);
    expect_record(1'b1, 1'b0, 8'd2, 8'd2, random_b);
    send_pass(1'b1, 1'b0, 1'b1, 8'd2, random_b, 0, 0);
    repeat (300) next_cycle();
    check(rec_valid && !idle, "records not held under back-pressure");
    rec_ready = 1'b1;
    next_cycle();
    rec_ready = 1'b0;
    repeat (20) next_cycle();
    check(rec_valid && !idle && expected.size() == 1, "second record not held");
    rec_ready = 1'b1;
    wait_idle(50);

    // random rec_ready
    fork
      begin : toggle
        forever begin
          rec_ready = 1'($urandom_range(0, 1));
          next_cycle();
        end
      end
      begin
        for (int slot = 0; slot < 6; slot++) begin
          settings.generation = 7'(20 + slot);
          if (slot % 3 != 2) begin
            expect_record(1'b0, 1'b0, 8'd0, 8'd0, (slot % 2 == 1) ? random_a : random_b);
            send_pass(1'b0, 1'b0, 1'b1, 8'd0, (slot % 2 == 1) ? random_a : random_b, slot, slot % 3);
          end
          if (slot % 3 != 1) begin
            expect_record(1'b1, 1'b0, 8'(slot), 8'(slot), ramp);
            send_pass(1'b1, 1'b0, 1'b1, 8'(slot), ramp, 0, 0);
          end
          while (!idle) begin
            next_cycle();
          end
        end
      end
    join_any
    disable fork;
    rec_ready = 1'b1;
    wait_idle(50);
    check(record_count == 16'(taken), $sformatf("record_count %0d, taken %0d", record_count, taken));

    $display("%0d records checked before the reset", taken);

    // core reset with a record waiting: rec_valid falls, sequences and count restart
    $display("--- reset");
    rec_ready = 1'b0;
    send_pass(1'b0, 1'b0, 1'b1, 8'd0, ramp, 0, 0);
    repeat (5) next_cycle();
    check(rec_valid, "no record before the reset");
    rst_n = 1'b0;
    next_cycle();
    check(!rec_valid, "rec_valid still high a cycle into reset");
    repeat (3) next_cycle();
    check(idle && record_count == 16'd0, "not idle and cleared in reset");

    // the first word comes in the first cycle after the reset
    rst_n = 1'b1;
    rec_ready = 1'b1;
    taken = 0;
    sequence_model = '{16'd0, 16'd0};
    expect_record(1'b1, 1'b0, 8'd0, 8'd0, all_high);
    send_pass(1'b1, 1'b0, 1'b1, 8'd0, all_high, 0, 0);
    wait_idle(50);
    check(record_count == 16'd1, "record_count after reset");


    if (errors != 0) begin
      $fatal(1, "grade_unit_tb FAIL with %0d errors", errors);
    end
    $display("grade_unit_tb PASS");
    $finish;
  end

  initial begin
    #5_000_000;
    $fatal(1, "grade_unit_tb FAIL: time-out");
  end

endmodule
