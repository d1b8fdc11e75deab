// Unit testbench of the two-clock sample FIFO: order per ring, back-pressure and resets of either side
`timescale 1ps / 1ps

module smp_fifo_tb;

  localparam int CORE_PERIOD = 1111;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  int   smp_period = 4444;
  bit   smp_clock_on = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    forever begin
      #(smp_period / 2);
      if (smp_clock_on) begin
        smp_clk = !smp_clk;
      end else begin
        smp_clk = 1'b0;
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

  // Words taken by the FIFO, per ring. A reset of either side empties the FIFO, so the queues are cleared when a raw
  // reset is asserted.
  logic [54:0] expected [2][$];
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
    if (!core_rst_n || !smp_rst_n) begin
      if (smp_ready) begin
        ready_in_reset++;
      end
    end
    if (smp_valid && smp_ready) begin
      expected[smp_track[4]].push_back({smp_eof, smp_sof, smp_track, smp_data});
      taken++;
    end
    if (!(smp_valid && !smp_ready)) begin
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
        logic [54:0] want_word;
        want_word = expected[data_half].pop_front();
        if (read_data[54:0] !== want_word || read_data[63:55] !== 9'd0) begin
          $display("ERROR %0t: ring %0d read %h, expected %h", $time, data_half, read_data, want_word);
          errors++;
        end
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

  int stale_before;

  initial begin
    smp_valid = 1'b0;
    #10000;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;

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
    if (errors == 0) begin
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
