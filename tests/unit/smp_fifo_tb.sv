// Unit testbench of the two-clock sample FIFO: order per ring, back-pressure and resets of either side
//
// Run with no plusarg for traffic and resets, with +test=reset-skew for restarts of a stopped sample clock with wire
// delays on the handshake crossings, or with +test=stale-acknowledge for resets while a stopped sample clock holds
// the write side in its acknowledge state.
`timescale 1ps / 1ps

module smp_fifo_tb;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  int   core_period;
  int   smp_period;
  bit   smp_clock_on = 1'b1;
  bit   reset_skew;
  bit   stale_acknowledge;

  initial begin
    reset_skew = $test$plusargs("test=reset-skew");
    stale_acknowledge = $test$plusargs("test=stale-acknowledge");
    core_period = reset_skew ? 1000 : 1111;
    smp_period = reset_skew ? 4000 : 4444;
    forever begin
      #(core_period / 2);
      core_clk = !core_clk;
    end
  end

  // A stopped sample clock gives its next rising edge half a period after it is switched on again.
  initial begin
    #1;
    forever begin
      if (smp_clock_on) begin
        #(smp_period / 2);
        smp_clk = smp_clock_on ? !smp_clk : 1'b0;
      end else begin
        smp_clk = 1'b0;
        @(posedge smp_clock_on);
      end
    end
  end

  // resets as the top derives them
  logic write_rst_n;
  logic read_rst_n;

  vmg_reset_sync u_write_reset (
    .clk       (smp_clk),
    .rst_n_in  (smp_rst_n && core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (write_rst_n)
  );

  vmg_reset_sync u_read_reset (
    .clk       (core_clk),
    .rst_n_in  (smp_rst_n && core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (read_rst_n)
  );

  logic        smp_valid;
  logic        smp_ready;
  logic [47:0] smp_data;
  logic [4:0]  smp_track;
  logic        smp_sof;
  logic        smp_eof;
  logic        running;
  logic [1:0]  ring_occupied;
  logic        read;
  logic        read_half;
  logic [63:0] read_data;

  smp_fifo dut (
    .write_clk     (smp_clk),
    .write_rst_n   (write_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_track     (smp_track),
    .smp_sof       (smp_sof),
    .smp_eof       (smp_eof),
    .clk           (core_clk),
    .rst_n         (read_rst_n),
    .running       (running),
    .ring_occupied (ring_occupied),
    .read          (read),
    .read_half     (read_half),
    .read_data     (read_data),
    .scan_en       (1'b0)
  );

  // Wire delays of the handshake crossings, in the skew run only. Bit 1 of the write state reaches the core's
  // synchronizer 0.25 ns after its flop changes and bit 0 only 0.95 ns after, so a core edge between the two arrivals
  // can see a state that the write side never held. Bit 0 of the read state takes 0.9 ns to the sample side.
  logic [1:0] write_state_at_sync = 2'b00;
  logic       read_state_at_sync = 1'b0;
  int         skewed_samples = 0;

  always @(dut.write_state[1]) write_state_at_sync[1] <= #250 dut.write_state[1];
  always @(dut.write_state[0]) write_state_at_sync[0] <= #950 dut.write_state[0];
  always @(dut.read_state[0]) read_state_at_sync <= #900 dut.read_state[0];

  // The simulator does not follow a forced variable, so each change is forced again.
  initial begin
    if ($test$plusargs("test=reset-skew")) begin
      force dut.u_state_sync.async_in = 2'b00;
      force dut.u_request_sync.async_in = 1'b0;
    end
  end

  always @(write_state_at_sync) begin
    if (reset_skew) force dut.u_state_sync.async_in = write_state_at_sync;
  end

  always @(read_state_at_sync) begin
    if (reset_skew) force dut.u_request_sync.async_in = read_state_at_sync;
  end

  // The delays must reach the synchronizers without delaying the state flops themselves.
  always @(posedge core_clk) begin
    if (reset_skew && dut.u_state_sync.async_in !== write_state_at_sync) begin
      $fatal(1, "ERROR %0t: the state synchronizer reads %b, not the delayed write state %b", $time,
             dut.u_state_sync.async_in, write_state_at_sync);
    end
    if (reset_skew && dut.u_state_sync.async_in !== dut.write_state) begin
      skewed_samples++;
    end
  end

  always @(posedge smp_clk) begin
    if (reset_skew && dut.u_request_sync.async_in !== read_state_at_sync) begin
      $fatal(1, "ERROR %0t: the request synchronizer reads %b, not the delayed read state %b", $time,
             dut.u_request_sync.async_in, read_state_at_sync);
    end
  end

  // Words taken by the FIFO, per ring, with the time each was taken. A reset of either side empties the FIFO, so the
  // queues are cleared when a raw reset is asserted.
  typedef struct {
    logic [54:0] word;
    longint      time_taken;
  } taken_t;

  taken_t      expected [2][$];
  logic [54:0] script [$];
  int          taken = 0;
  int          checked = 0;
  int          errors = 0;
  int          ready_in_reset = 0;
  logic [31:0] serial = 0;
  int          valid_percent = 100;
  int          read_percent = 100;

  int max_level = 0;

  always @(posedge core_clk) begin
    if (expected[0].size() > max_level) max_level = expected[0].size();
    if (expected[1].size() > max_level) max_level = expected[1].size();
  end

  always @(negedge core_rst_n or negedge smp_rst_n) begin
    expected[0].delete();
    expected[1].delete();
  end

  // writer
  always @(posedge smp_clk) begin
    if (!core_rst_n || !smp_rst_n || !write_rst_n || !read_rst_n) begin
      if (smp_ready) begin
        ready_in_reset++;
        $display("ERROR %0t: smp_ready high at a sample edge while a side of the FIFO is in reset", $time);
      end
    end
    if (smp_valid && smp_ready) begin
      expected[smp_track[4]].push_back('{{smp_eof, smp_sof, smp_track, smp_data}, $time});
      taken++;
    end
    if (!(smp_valid && !smp_ready) && script.size() != 0) begin
      {smp_eof, smp_sof, smp_track, smp_data} <= script.pop_front();
      smp_valid <= 1'b1;
    end else if (!(smp_valid && !smp_ready)) begin
      smp_valid <= ($urandom_range(99) < valid_percent);
      serial <= serial + 1;
      smp_data <= {16'hA5C3, serial};
      smp_track <= 5'($urandom);
      smp_sof <= 1'($urandom);
      smp_eof <= 1'($urandom);
    end
  end

  // reader, one word a cycle at most, alternating rings
  logic last_half = 1'b0;
  logic data_pending = 1'b0;
  logic data_half;

  always_comb begin
    logic [1:0] want;
    want[0] = running && ring_occupied[0];
    want[1] = running && ring_occupied[1];
    read = |want && gate_read;
    read_half = want[1] && (!want[0] || !last_half);
  end

  logic gate_read = 1'b1;

  always @(posedge core_clk) begin
    gate_read <= ($urandom_range(99) < read_percent);
    if (data_pending && running && read_rst_n) begin
      if (expected[data_half].size() == 0) begin
        $display("ERROR %0t: ring %0d read %h with nothing expected", $time, data_half, read_data[54:0]);
        errors++;
      end else begin
        int match;

        // A word that was taken and never came out is reported once, and the check goes on from the word read.
        match = -1;
        for (int i = 0; i < expected[data_half].size() && match < 0; i++) begin
          if (read_data[54:0] === expected[data_half][i].word) match = i;
        end
        for (int i = 0; i < match; i++) begin
          taken_t lost;
          lost = expected[data_half].pop_front();
          $display("ERROR %0t: ring %0d lost the word taken at %0t (sof %b, eof %b, track %0d, data %h)", $time,
                   data_half, lost.time_taken, lost.word[53], lost.word[54], lost.word[52:48], lost.word[47:0]);
          errors++;
        end
        if (match < 0 || read_data[63:55] !== 9'd0) begin
          $display("ERROR %0t: ring %0d read %h, expected %h", $time, data_half, read_data,
                   expected[data_half][0].word);
          errors++;
        end
        void'(expected[data_half].pop_front());
        checked++;
      end
    end
    data_pending <= read;
    data_half <= read_half;
    if (read) begin
      last_half <= read_half;
    end
  end

  // phases
  task automatic run_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain();
    int guard;
    valid_percent = 0;
    read_percent = 100;
    guard = 0;
    while ((expected[0].size() != 0 || expected[1].size() != 0) && guard < 2000) begin
      @(posedge core_clk);
      guard++;
    end
    run_core_cycles(20);
    if (expected[0].size() != 0 || expected[1].size() != 0) begin
      $display("ERROR %0t: %0d and %0d words never came out", $time, expected[0].size(), expected[1].size());
      for (int h = 0; h < 2; h++) begin
        if (expected[h].size() != 0) begin
          $display("ERROR %0t: ring %0d still owes the word taken at %0t (sof %b)", $time, h,
                   expected[h][0].time_taken, expected[h][0].word[53]);
        end
      end
      errors++;
      expected[0].delete();
      expected[1].delete();
    end
  endtask

  task automatic pulse_core_reset();
    @(posedge smp_clk);
    #100;
    core_rst_n = 1'b0;
    #2000;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_smp_reset();
    @(posedge smp_clk);
    #100;
    smp_rst_n = 1'b0;
    #2000;
    smp_rst_n = 1'b1;
  endtask

  // The first beat offered after a reset must be taken as soon as ready rises, and come out first.
  task automatic first_beat_after_reset();
    int wait_cycles;
    valid_percent = 100;
    wait_cycles = 0;
    while (!smp_ready && wait_cycles < 100) begin
      @(posedge smp_clk);
      wait_cycles++;
    end
    if (!smp_ready) begin
      $display("ERROR %0t: smp_ready did not rise after the reset", $time);
      errors++;
    end
  endtask

  // smp_ready after a reset, at sample edges
  int     ready_rises = 0;
  int     ready_falls = 0;
  longint ready_first_rise = 0;
  longint ready_first_fall = 0;
  bit     ready_before = 1'b0;

  always @(posedge smp_clk) begin
    if (smp_ready && !ready_before) begin
      if (ready_rises == 0) ready_first_rise = $time;
      ready_rises++;
    end
    if (!smp_ready && ready_before) begin
      if (ready_falls == 0) ready_first_fall = $time;
      ready_falls++;
    end
    ready_before = smp_ready;
  end

  int ready_edges = 0;
  int ready_most_edges = 0;

  // A codeword of 256 beats waits at the port with its first beat while the sample clock is stopped and both resets
  // are released. The clock then restarts with its first rising edge the given phase before a core edge. The rings
  // stay far from full, so once smp_ready rises it must stay high, and every beat taken must come out of its ring.
  // A ready bound above 0 also requires smp_ready high within that many sample edges of the restart.
  task automatic restart_with_waiting_codeword(string reset_name, int phase, int number, int ready_bound,
                                               output int beats_taken, output int beats_out);
    int     taken_before;
    int     checked_before;
    int     guard;
    int     edges;
    logic   half;
    logic [47:0] first_data;

    // a codeword of 256 beats, its first beat waiting at the port
    half = 1'(number);
    for (int b = 0; b < 256; b++) begin
      script.push_back({b == 255, b == 0, half, 4'(number), 16'h5EC0, 8'(number), 8'(b), 16'(phase)});
    end
    first_data = script[0][47:0];
    {smp_eof, smp_sof, smp_track, smp_data} <= script.pop_front();
    smp_valid <= 1'b1;
    taken_before = taken;
    checked_before = checked;
    ready_rises = 0;
    ready_falls = 0;
    ready_before = 1'b0;

    @(posedge core_clk);
    #(core_period - phase);
    smp_clock_on = 1'b1;

    // A missed bound is reported once, and the codeword is withdrawn so that the next case starts on time.
    if (ready_bound > 0) begin
      edges = 0;
      while (!smp_ready && edges < ready_bound) begin
        @(negedge smp_clk);
        edges++;
      end
      ready_edges = edges;
      if (edges > ready_most_edges) ready_most_edges = edges;
      if (!smp_ready) begin
        $display("ERROR %0t: %s restart, phase %0d ps: smp_ready still low %0d sample edges after the restart", $time,
                 reset_name, phase, ready_bound);
        errors++;
        script.delete();
        smp_valid <= 1'b0;
        beats_taken = taken - taken_before;
        beats_out = checked - checked_before;
        return;
      end
    end

    guard = 0;
    while ((script.size() != 0 || smp_valid) && guard < 4000) begin
      @(posedge core_clk);
      guard++;
    end
    drain();

    if (ready_rises == 0) begin
      $display("ERROR %0t: %s restart, phase %0d ps: smp_ready never rose", $time, reset_name, phase);
      errors++;
    end else if (ready_rises != 1 || ready_falls != 0) begin
      $display("ERROR %0t: %s restart, phase %0d ps: smp_ready rose at %0t and fell at %0t with the rings empty %s",
               $time, reset_name, phase, ready_first_rise, ready_first_fall,
               "(it was high before both sides had finished the handshake)");
      errors++;
    end
    if (taken - taken_before != 256) begin
      $display("ERROR %0t: %s restart, phase %0d ps: %0d of 256 beats taken", $time, reset_name, phase,
               taken - taken_before);
      errors++;
    end
    if (checked - checked_before != taken - taken_before) begin
      $display("ERROR %0t: %s restart, phase %0d ps: %0d beats taken and %0d came out of the ring (first beat %h)",
               $time, reset_name, phase, taken - taken_before, checked - checked_before, first_data);
      errors++;
    end
    beats_taken = taken - taken_before;
    beats_out = checked - checked_before;
  endtask

  // Traffic, then a quiet port
  task automatic traffic_then_quiet();
    int guard;
    valid_percent = 100;
    read_percent = 100;
    run_core_cycles(200);
    valid_percent = 0;
    guard = 0;
    while (smp_valid && guard < 100) begin
      @(posedge smp_clk);
      guard++;
    end
  endtask

  // A raw reset of one domain for 100 ns while the sample clock is stopped and both sides run
  task automatic restart_with_codeword(bit core_side, int phase, int number);
    string  reset_name;
    int     errors_before;
    int     skewed_before;
    int     beats_taken;
    int     beats_out;

    reset_name = core_side ? "core_rst_n" : "smp_rst_n";
    errors_before = errors;
    skewed_before = skewed_samples;

    traffic_then_quiet();
    @(negedge smp_clk);
    smp_clock_on = 1'b0;
    run_core_cycles(20);

    if (core_side) begin
      core_rst_n = 1'b0;
    end else begin
      smp_rst_n = 1'b0;
    end
    #100000;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    run_core_cycles(20);

    restart_with_waiting_codeword(reset_name, phase, number, 0, beats_taken, beats_out);
    $display("restart %s phase %0d ps: %0d beats taken, %0d out, %0d skewed state samples, %0d errors", reset_name,
             phase, beats_taken, beats_out, skewed_samples - skewed_before, errors - errors_before);
  endtask

  task automatic run_reset_skew();
    int number;

    // start-up handshake and traffic
    run_core_cycles(2000);
    drain();

    // Every phase of the first sample edge against the core clock, in steps of 100 ps, after a reset of each side
    number = 0;
    for (int side = 1; side >= 0; side--) begin
      for (int phase = 50; phase < 1000; phase += 100) begin
        restart_with_codeword(1'(side), phase, number);
        number++;
      end
    end

    if (skewed_samples == 0) begin
      $fatal(1, "ERROR: the delayed write state never differed from the write state at a core edge");
    end
    $display("FIGURE fifo_skewed_state_samples %0d", skewed_samples);
  endtask

  // The sample clock stops at the first falling edge with the write side in ACKNOWLEDGE, part way through the
  // handshake that a reset of one domain started, and the read side takes that state and moves to RELEASE. A reset of
  // one domain alone with the clock still stopped takes the read side back to REQUEST, and since the write side can't
  // leave ACKNOWLEDGE without its clock, the read side sees the stale state and moves to RELEASE again. When the clock
  // restarts the write side resets to HOLD, and the read side must see HOLD and request again, or the write side waits
  // in HOLD and smp_ready never rises. At these clocks smp_ready is high after the 7th sample edge from the restart
  // (the write side leaves HOLD at the 4th and reaches RUN at the 7th), and 24 edges is the bound.
  localparam int STALE_READY_EDGES = 24;

  task automatic restart_from_stale_acknowledge(bit core_side, int phase, int number);
    string  reset_name;
    int     errors_before;
    int     guard;
    int     beats_taken;
    int     beats_out;

    reset_name = core_side ? "core_rst_n" : "smp_rst_n";
    errors_before = errors;

    traffic_then_quiet();

    // handshake from a reset with the clock running, stopped in ACKNOWLEDGE
    if (core_side) begin
      pulse_core_reset();
    end else begin
      pulse_smp_reset();
    end
    guard = 0;
    do begin
      @(negedge smp_clk);
      guard++;
    end while (dut.write_state != 2'b01 && guard < 100);
    smp_clock_on = 1'b0;
    if (dut.write_state != 2'b01) begin
      $fatal(1, "ERROR %0t: %s, phase %0d ps: the write side never reached ACKNOWLEDGE after the reset", $time,
             reset_name, phase);
    end
    run_core_cycles(20);
    if (dut.read_state != 2'b01) begin
      $fatal(1, "ERROR %0t: %s, phase %0d ps: the read side did not take ACKNOWLEDGE (read state %b)", $time,
             reset_name, phase, dut.read_state);
    end

    // reset of one domain alone with the clock stopped
    if (core_side) begin
      core_rst_n = 1'b0;
    end else begin
      smp_rst_n = 1'b0;
    end
    #20000;
    if (dut.read_state != 2'b00) begin
      $fatal(1, "ERROR %0t: %s, phase %0d ps: the read side is in state %b during the reset, not REQUEST", $time,
             reset_name, phase, dut.read_state);
    end
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    run_core_cycles(20);
    if (dut.read_state != 2'b01 || dut.write_state != 2'b01) begin
      $fatal(1, "ERROR %0t: %s, phase %0d ps: read state %b and write state %b after the reset, not 01 and 01",
             $time, reset_name, phase, dut.read_state, dut.write_state);
    end
    if (smp_ready) begin
      $display("ERROR %0t: %s, phase %0d ps: smp_ready high with the sample clock stopped after the reset", $time,
               reset_name, phase);
      errors++;
    end

    restart_with_waiting_codeword(reset_name, phase, number, STALE_READY_EDGES, beats_taken, beats_out);
    $display("stale acknowledge %s phase %0d ps: smp_ready low for %0d sample edges, %0d beats taken, %0d out, %0d %s",
             reset_name, phase, ready_edges, beats_taken, beats_out, errors - errors_before, "errors");
  endtask

  task automatic run_stale_acknowledge();
    int number;

    // start-up handshake and traffic
    run_core_cycles(2000);
    drain();

    // each reset alone, with the first sample edge at ten phases against the core clock
    number = 0;
    for (int side = 1; side >= 0; side--) begin
      for (int phase = 55; phase < core_period; phase += 111) begin
        restart_from_stale_acknowledge(1'(side), phase, number);
        number++;
      end
    end
    $display("FIGURE fifo_stale_acknowledge_most_ready_edges %0d", ready_most_edges);
  endtask

  int stale_before;

  task automatic run_traffic_and_resets();
    // steady traffic at 225 MHz, then with a slow reader so that both rings fill
    run_core_cycles(8000);
    read_percent = 20;
    run_core_cycles(8000);
    drain();
    if (max_level < 60) begin
      $display("ERROR: the rings never filled (at most %0d words)", max_level);
      errors++;
    end
    $display("phase traffic: %0d taken, %0d checked", taken, checked);

    // resets alone in mid-traffic
    valid_percent = 100;
    read_percent = 60;
    run_core_cycles(500);
    pulse_core_reset();
    first_beat_after_reset();
    run_core_cycles(800);
    pulse_smp_reset();
    first_beat_after_reset();
    run_core_cycles(800);
    drain();
    $display("phase resets: %0d taken, %0d checked", taken, checked);

    // core reset while the sample clock is stopped with words in the rings
    valid_percent = 100;
    read_percent = 0;
    run_core_cycles(200);
    @(negedge smp_clk);
    smp_clock_on = 1'b0;
    stale_before = expected[0].size() + expected[1].size();
    run_core_cycles(50);
    core_rst_n = 1'b0;
    #2000;
    core_rst_n = 1'b1;
    read_percent = 100;
    run_core_cycles(300);
    if (smp_ready) begin
      $display("ERROR %0t: smp_ready high after a core reset with the sample clock stopped", $time);
      errors++;
    end
    smp_clock_on = 1'b1;
    first_beat_after_reset();
    run_core_cycles(800);
    drain();
    $display("phase stopped clock: %0d words were in the rings, %0d taken, %0d checked", stale_before, taken,
             checked);

    // sample reset while the sample clock is stopped
    valid_percent = 100;
    read_percent = 30;
    run_core_cycles(300);
    @(negedge smp_clk);
    smp_clock_on = 1'b0;
    run_core_cycles(20);
    smp_rst_n = 1'b0;
    #2000;
    smp_rst_n = 1'b1;
    run_core_cycles(200);
    smp_clock_on = 1'b1;
    first_beat_after_reset();
    run_core_cycles(800);
    drain();

    // slower sample clock
    smp_period = 6100;
    valid_percent = 70;
    read_percent = 50;
    run_core_cycles(4000);
    drain();
  endtask

  initial begin
    smp_valid = 1'b0;
    #10000;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;

    if (reset_skew) begin
      run_reset_skew();
    end else if (stale_acknowledge) begin
      run_stale_acknowledge();
    end else begin
      run_traffic_and_resets();
    end

    if (ready_in_reset != 0) begin
      $display("ERROR: smp_ready high at %0d sample edges during a reset", ready_in_reset);
      errors++;
    end
    if (checked < 5000) begin
      $display("ERROR: only %0d words checked", checked);
      errors++;
    end
    $display("FIGURE fifo_words_checked %0d", checked);
    $display("FIGURE fifo_most_words_in_a_ring %0d", max_level);
    if (errors == 0 && reset_skew) begin
      $display("PASS smp_fifo_tb reset-skew");
    end else if (errors == 0 && stale_acknowledge) begin
      $display("PASS smp_fifo_tb stale-acknowledge");
    end else if (errors == 0) begin
      $display("PASS smp_fifo_tb");
    end else begin
      $display("FAIL smp_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL smp_fifo_tb: time-out");
    $finish;
  end

endmodule
