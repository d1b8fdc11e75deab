// Top-level testbench of vmg_top, one test per run (+test=NAME)
module vmg_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import vmg_tb_pkg::*;

  // Worst time from a codeword's last beat to its record: a slot already running (2,048 cycles), the lone-slot wait
  // (4,096), its own slot (2,048), decoding the pair with two passes each (1,136), and 256 cycles for the FIFO
  // crossing, the detector flush and grading, which the specification leaves open.
  localparam int RECORD_BOUND = 2048 + 4096 + 2048 + 1136 + 256;
  localparam int PAIR_BEATS = 2 * BEATS;

  logic        smp_clk = 0;
  logic        smp_rst_n = 1;
  logic        smp_valid;
  logic        smp_ready;
  logic [47:0] smp_data;
  logic [4:0]  smp_track;
  logic        smp_sof;
  logic        smp_eof;
  logic        core_clk = 0;
  logic        core_rst_n = 1;
  logic        rec_valid;
  logic        rec_ready = 1;
  logic [95:0] rec_data;
  logic        hclk = 0;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic        hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_clk = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] beat_id;
  logic [8:0]  beat_index;

  vmg_top dut (
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_track  (smp_track),
    .smp_sof    (smp_sof),
    .smp_eof    (smp_eof),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  vmg_tb_source source (
    .smp_clk    (smp_clk),
    .smp_ready  (smp_ready),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_track  (smp_track),
    .smp_sof    (smp_sof),
    .smp_eof    (smp_eof),
    .beat_id    (beat_id),
    .beat_index (beat_index)
  );

  vmg_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hready),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  vmg_tb_scoreboard scoreboard (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .beat_id    (beat_id),
    .beat_index (beat_index),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data)
  );

  string test_name = "workload";
  int errors = 0;
  real core_period = 1.111;
  real smp_period = 4.444;
  real hclk_period = 5.0;
  bit smp_running = 1;
  longint hclk_cycle = 0;

  logic [7:0] meta [CASES * CASE_CODEWORDS];
  logic [31:0] settings [4 * SETS];
  int case_size [CASES] = '{0, 0, 0, 0};
  int next_id = 1;
  int stream_ids[$];
  logic [6:0] generation = '0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Clocks
  function automatic realtime half_period(real period, bit first);
    int total;
    total = $rtoi(period * 1000.0 + 0.5);
    return (first ? total / 2 : total - total / 2) * 1ps;
  endfunction

  task automatic run_core_clock();
    forever begin
      #(half_period(core_period, 0));
      core_clk = 1;
      #(half_period(core_period, 1));
      core_clk = 0;
    end
  endtask

  // smp_clk stops low while smp_running is clear.
  task automatic run_smp_clock();
    #(0.9ns);
    forever begin
      if (smp_running)
        smp_clk = 1;
      #(half_period(smp_period, 1));
      smp_clk = 0;
      #(half_period(smp_period, 0));
    end
  endtask

  task automatic run_hclk();
    #(1.7ns);
    forever begin
      hclk = 1;
      #(half_period(hclk_period, 1));
      hclk = 0;
      #(half_period(hclk_period, 0));
    end
  endtask

  always @(posedge hclk)
    hclk_cycle++;

  // Record port back-pressure
  int rec_ready_percent = 100;
  bit rec_ready_hold = 0;

  always @(posedge core_clk) begin
    #(0.2ns);
    rec_ready = !rec_ready_hold && ($urandom_range(99) < rec_ready_percent);
  end

  // smp_ready checks. It comes from flops, so it must be low from the second smp_clk edge after smp_rst_n falls. A
  // core reset reaches the sample side through a synchronizer, so it gets five edges, and after either reset
  // smp_ready must have been seen low within six.
  bit smp_checking = 0;
  int edges_after_smp_reset = 1000;
  int edges_after_core_reset = 1000;
  bit ready_fell = 1;
  bit expect_ready_high = 0;
  int ready_low_steady = 0;
  bit ready_low_seen = 0;
  bit ready_high_seen = 0;

  always @(negedge smp_rst_n) begin
    edges_after_smp_reset = 0;
    ready_fell = 0;
  end

  always @(negedge core_rst_n) begin
    edges_after_core_reset = 0;
    ready_fell = 0;
  end

  always @(posedge smp_clk) begin
    if (edges_after_smp_reset < 1000)
      edges_after_smp_reset++;
    if (edges_after_core_reset < 1000)
      edges_after_core_reset++;
    if (smp_checking) begin
      if (smp_ready === 1'b0) begin
        ready_fell = 1;
        ready_low_seen = 1;
      end
      if (smp_ready === 1'b1)
        ready_high_seen = 1;
      if (edges_after_smp_reset == 2 || (!smp_rst_n && edges_after_smp_reset >= 2))
        assert (smp_ready === 1'b0)
        else fail("smp_ready high during smp reset");
      if (!core_rst_n && edges_after_core_reset >= 5)
        assert (smp_ready === 1'b0)
        else fail("smp_ready high during core reset");
      if (!ready_fell && (edges_after_smp_reset == 6 || edges_after_core_reset == 6))
        fail("smp_ready did not fall after a reset");
      if (expect_ready_high && smp_ready !== 1'b1) begin
        if (ready_low_steady == 0)
          fail("smp_ready low in steady traffic");
        ready_low_steady++;
      end
    end
  end

  // Cases
  task automatic load_cases();
    int expected_size [CASES] = '{32, 8, 3, 4};
    foreach (meta[i])
      meta[i] = '0;
    for (int c = 0; c < CASES; c++) begin
      $readmemh($sformatf("%s/%s_meta.hex", CASES_DIRECTORY, case_name(c)), meta, c * CASE_CODEWORDS);
      for (int n = 0; n < CASE_CODEWORDS; n++)
        if (case_size[c] == 0 && meta[c * CASE_CODEWORDS + n][7])
          case_size[c] = n + 1;
      assert (case_size[c] == expected_size[c])
      else fail($sformatf("case %s: %0d codewords, expected %0d", case_name(c), case_size[c], expected_size[c]));
    end
    foreach (settings[i])
      settings[i] = '0;
    $readmemh($sformatf("%s/settings.hex", CASES_DIRECTORY), settings);
    assert (settings[0] == TAPS_RESET && settings[1] == OFFSET_RESET && settings[2] == BINS_RESET
            && settings[3] == THRESH_RESET)
    else fail("settings set 0 does not hold the reset values");
  endtask

  function automatic codeword_t codeword(int sample_case, int index, int pair = -1);
    codeword_t result;
    result = '0;
    result.id = next_id;
    next_id++;
    result.track = meta[sample_case * CASE_CODEWORDS + index][4:0];
    result.half = result.track[4];
    result.sample_case = 8'(sample_case);
    result.index = 8'(index);
    result.fault = 4'(FAULT_NONE);
    result.length = 9'(BEATS);
    result.pair = pair;
    return result;
  endfunction

  task automatic send(codeword_t codeword);
    scoreboard.declare(codeword);
    source.push(codeword);
    stream_ids.push_back(codeword.id);
  endtask

  task automatic send_gaps(int half, int count);
    codeword_t gap;
    gap = '0;
    gap.gap = 1;
    gap.half = half[0];
    gap.length = 1;
    repeat (count)
      source.push(gap);
  endtask

  // Codewords first to first + count - 1 of a case in order, half 1's starts offset stream beats after half 0's.
  // Set the offset only while the source is idle.
  task automatic stream(int sample_case, int first, int count, int offset = 1, int pair_base = -1);
    stream_ids.delete();
    source.offset = offset;
    send_gaps(1, offset / 2);
    for (int n = first; n < first + count; n++)
      send(codeword(sample_case, n, pair_base < 0 ? -1 : pair_base + (n - first) / 2));
  endtask

  // Waits
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(int limit = 40000);
    int cycles;
    cycles = 0;
    while (!source.idle() && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!source.idle())
      fail($sformatf("the sample port took no beat for a long time (%0d beats taken)", source.taken));
  endtask

  task automatic wait_taken(int count, int limit = 40000);
    int cycles;
    cycles = 0;
    while (source.taken < count && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (source.taken < count)
      fail($sformatf("only %0d of %0d beats taken", source.taken, count));
  endtask

  task automatic wait_records(int count, int limit = 40000);
    int cycles;
    cycles = 0;
    while (scoreboard.records_total < count && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (scoreboard.records_total < count)
      fail($sformatf("only %0d of %0d records", scoreboard.records_total, count));
  endtask

  task automatic drain(int limit = 20000);
    int cycles;
    wait_idle();
    cycles = 0;
    while (scoreboard.outstanding() > 0 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    scoreboard.report_outstanding();
  endtask

  // Resets
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(0.23ns);
    core_rst_n = 0;
    core_cycles(cycles);
    #(0.41ns);
    core_rst_n = 1;
  endtask

  task automatic smp_reset(int cycles);
    @(posedge smp_clk);
    #(1.3ns);
    smp_rst_n = 0;
    repeat (cycles) @(posedge smp_clk);
    #(1.1ns);
    smp_rst_n = 1;
  endtask

  // Registers
  task automatic write_settings(int set);
    ahb.add(1, ADDRESS_TAPS, settings[4 * set]);
    ahb.add(1, ADDRESS_OFFSET, settings[4 * set + 1]);
    ahb.add(1, ADDRESS_BINS, settings[4 * set + 2]);
    ahb.add(1, ADDRESS_THRESH, settings[4 * set + 3]);
    ahb.execute();
  endtask

  // STATUS.pending must clear within 16 hclk cycles of the COMMIT write. A read takes up to four more.
  task automatic wait_commit(logic [6:0] wanted, longint start, int limit = 20);
    logic [31:0] status;
    status = '0;
    status[STATUS_PENDING] = 1;
    while (status[STATUS_PENDING] && hclk_cycle - start < 200)
      ahb.read(ADDRESS_STATUS, status);
    assert (!status[STATUS_PENDING] && hclk_cycle - start <= limit)
    else fail($sformatf("STATUS.pending still high %0d hclk cycles after COMMIT", hclk_cycle - start));
    assert (status[6:0] == wanted && status[STATUS_CORE_READY] && status[31:10] == 0 && status[7] == 0)
    else fail($sformatf("STATUS 0x%08h after commit of generation %0d", status, wanted));
    scoreboard.commit_done(wanted);
  endtask

  task automatic commit(int set);
    longint start;
    write_settings(set);
    generation = generation + 1;
    scoreboard.commit_issued(generation, set);
    ahb.write(ADDRESS_COMMIT, 32'h1);
    start = hclk_cycle;
    wait_commit(generation, start);
  endtask

  // GRADED reaches hclk through a synchronizer, so it is read a while after the last record.
  task automatic check_graded(int framing_errors = 0);
    logic [31:0] graded;
    core_cycles(200);
    ahb.read(ADDRESS_GRADED, graded);
    assert (graded[15:0] == 16'(scoreboard.records) && graded[23:16] == 8'(framing_errors) && graded[31:24] == 0)
    else fail($sformatf("GRADED 0x%08h, expected %0d records and %0d framing errors", graded, scoreboard.records,
                        framing_errors));
  endtask

  task automatic check_framing(int framing_errors);
    logic [31:0] graded;
    core_cycles(200);
    ahb.read(ADDRESS_GRADED, graded);
    assert (graded[23:16] == 8'(framing_errors))
    else fail($sformatf("GRADED 0x%08h, expected %0d framing errors", graded, framing_errors));
  endtask

  function automatic int cycles_per_pair(int first, int last);
    if (!scoreboard.pair_cycle.exists(first) || !scoreboard.pair_cycle.exists(last))
      return -1;
    return int'((scoreboard.pair_cycle[last] - scoreboard.pair_cycle[first] + (last - first) / 2) / (last - first));
  endfunction

  // Start: every reset is asserted at time zero, and outputs are judged only once the resets have acted.
  task automatic start();
    logic [31:0] status;
    fork
      ahb.reset(8);
    join_none
    core_cycles(4);
    scoreboard.checking = 1;
    repeat (4) @(posedge smp_clk);
    smp_checking = 1;
    core_cycles(20);
    #(0.31ns);
    smp_rst_n = 1;
    #(0.52ns);
    core_rst_n = 1;
    wait (hresetn === 1'b1);
    status = '0;
    for (int i = 0; i < 60 && !(status[STATUS_CORE_READY] && !status[STATUS_PENDING]); i++)
      ahb.read(ADDRESS_STATUS, status);
    assert (status == 32'h0000_0200)
    else fail($sformatf("STATUS 0x%08h after reset, expected generation 0 held by the core", status));
  endtask

  // Tests

  // Sustained traffic at 225 MHz, the halves interleaved beat by beat
  task automatic test_workload();
    int figure;
    scoreboard.check_pairs = 1;
    stream(CASE_WORKLOAD, 0, 32, 1, 0);
    steady_window(source.taken);
    drain();
    figure = cycles_per_pair(3, 14);
    if (figure < 0)
      fail("pairs 3 to 14 have no records");
    else
      $display("FIGURE cycles_per_pair %0d", figure);
    check_graded();
  endtask

  // smp_ready must stay high from the fourth pair until the last codewords start.
  task automatic steady_window(int base);
    ready_low_steady = 0;
    wait_taken(base + 3 * PAIR_BEATS);
    expect_ready_high = 1;
    wait_taken(base + 15 * PAIR_BEATS);
    expect_ready_high = 0;
    if (ready_low_steady > 0)
      $display("smp_ready was low at %0d smp_clk edges of steady traffic", ready_low_steady);
  endtask

  // The halves' codeword starts 8 and 120 beats apart
  task automatic test_offset();
    int offsets [2] = '{8, 120};
    int figure;
    scoreboard.check_pairs = 1;
    foreach (offsets[i]) begin
      scoreboard.pair_cycle.delete();
      stream(CASE_WORKLOAD, 0, 32, offsets[i], 0);
      steady_window(source.taken);
      drain();
      figure = cycles_per_pair(3, 14);
      $display("offset %0d beats: %0d cycles per pair", offsets[i], figure);
      assert (figure > 0 && figure <= 2048)
      else fail($sformatf("offset %0d beats: %0d cycles per pair, more than 2,048", offsets[i], figure));
    end
    check_graded();
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    int base;
    logic [31:0] data;

    // core reset between codewords, the next codeword offered while it is asserted
    stream(CASE_WORKLOAD, 0, 8);
    wait_idle();
    fork
      core_reset(30);
    join_none
    core_cycles(5);
    stream(CASE_WORKLOAD, 8, 6);
    drain();
    check_graded();

    // core reset in the middle of a codeword, whose remaining beats must be dropped, and STATUS.core_ready low
    base = source.taken;
    stream(CASE_WORKLOAD, 14, 8);
    wait_taken(base + 2 * PAIR_BEATS + 301);
    fork
      core_reset(150);
    join_none
    core_cycles(100);
    ahb.read(ADDRESS_STATUS, data);
    assert (!data[STATUS_CORE_READY])
    else fail($sformatf("STATUS 0x%08h during core reset", data));
    drain();
    check_graded();

    // smp reset between codewords
    stream(CASE_WORKLOAD, 22, 6);
    wait_idle();
    fork
      smp_reset(10);
    join_none
    core_cycles(8);
    stream(CASE_WORKLOAD, 28, 4);
    drain();
    check_graded();

    // a 2 ns smp_rst_n pulse just after an smp_clk edge, in the middle of a codeword
    base = source.taken;
    stream(CASE_WORKLOAD, 0, 8);
    wait_taken(base + PAIR_BEATS + 137);
    @(posedge smp_clk);
    #(0.1ns);
    smp_rst_n = 0;
    #(2ns);
    smp_rst_n = 1;
    drain();
    check_graded();

    // hresetn in mid-traffic after a commit, then a write in the first cycle after it
    base = source.taken;
    stream(CASE_WORKLOAD, 8, 10);
    commit(1);
    wait_taken(base + 3 * PAIR_BEATS + 50);
    ahb.assert_reset();
    generation = '0;
    scoreboard.commit_issued(generation, 0);
    repeat (4) @(posedge hclk);
    ahb.add(1, ADDRESS_BINS, settings[4 * 2 + 2]);
    ahb.execute(1);
    wait_commit(generation, hclk_cycle - 2, 24);
    ahb.check(ADDRESS_BINS, settings[4 * 2 + 2]);
    ahb.check(ADDRESS_TAPS, TAPS_RESET);
    ahb.check(ADDRESS_OFFSET, OFFSET_RESET);
    ahb.check(ADDRESS_THRESH, THRESH_RESET);
    ahb.write(ADDRESS_BINS, BINS_RESET);
    drain();
    check_graded();

    // core reset with smp_clk stopped, the next codeword offered before the clock returns
    stream(CASE_WORKLOAD, 18, 6);
    wait_idle();
    @(negedge smp_clk);
    smp_running = 0;
    core_cycles(50);
    core_reset(30);
    stream(CASE_WORKLOAD, 24, 6);
    core_cycles(200);
    smp_running = 1;
    drain();
    check_graded();
    ahb.read(ADDRESS_STATUS, data);
    assert (data == 32'h0000_0200)
    else fail($sformatf("STATUS 0x%08h after the core reset, expected generation 0 held by the core", data));
  endtask

  // Framing errors on one half, each followed by a good codeword of that half, and the count read after every pair.
  // The extra start counts twice, once for the codeword it discards and once for the short one it begins.
  task automatic test_framing();
    int faults [7] = '{FAULT_NONE, FAULT_NO_SOF, FAULT_NO_EOF, FAULT_EXTRA_SOF, FAULT_EARLY_EOF, FAULT_SOF_EOF,
                       FAULT_NONE};
    int fault_beats [7] = '{0, 0, 0, 100, 200, 0, 0};
    int counts [7] = '{0, 1, 2, 4, 5, 6, 6};
    codeword_t word;
    source.idle_percent = 10;
    source.offset = 1;
    for (int n = 0; n < 14; n++) begin
      word = codeword(CASE_WORKLOAD, n);
      if (n % 2 == (n / 2 + 1) % 2) begin
        word.fault = 4'(faults[n / 2]);
        word.fault_beat = 8'(fault_beats[n / 2]);
      end
      word.vary_track = (word.fault == FAULT_NONE);
      send(word);
      if (n % 2 == 1) begin
        wait_idle();
        check_framing(counts[n / 2]);
      end
    end
    drain();
    check_graded(6);

    // the count saturates: one-beat codewords with sof and eof
    for (int n = 0; n < 260; n++) begin
      word = codeword(CASE_WORKLOAD, n % 2);
      word.fault = 4'(FAULT_SOF_EOF);
      word.length = 1;
      send(word);
    end
    stream(CASE_WORKLOAD, 14, 2);
    drain();
    check_graded(255);
  endtask

  // Bursts that end, with a time bound on every record
  task automatic test_bursts();
    scoreboard.bound_cycles = RECORD_BOUND;

    // one pair
    stream(CASE_BURST, 0, 2);
    drain();
    core_cycles(300);

    // a pair and a lone codeword on half 0
    stream(CASE_BURST, 0, 3);
    drain();
    core_cycles(300);

    // a lone codeword on half 1, half 0 silent
    stream(CASE_BURST, 1, 1);
    drain();
    core_cycles(300);

    // two codewords on half 0, half 1 silent
    send(codeword(CASE_WORKLOAD, 0));
    send(codeword(CASE_WORKLOAD, 2));
    drain();
    check_graded();
  endtask

  // rec_ready low for 10,000 core cycles in mid-traffic
  task automatic test_backpressure();
    stream(CASE_WORKLOAD, 0, 32, 1, 0);
    wait_records(4);
    rec_ready_hold = 1;
    ready_low_seen = 0;
    core_cycles(10000);
    assert (ready_low_seen)
    else fail("smp_ready stayed high while rec_ready was low");
    rec_ready_hold = 0;
    ready_high_seen = 0;
    core_cycles(8192);
    assert (ready_high_seen)
    else fail("smp_ready did not recover after rec_ready rose");
    drain();
    check_graded();
  endtask

  // Codewords that need the second pass, at 200 MHz with random back-pressure on records
  task automatic test_second_pass();
    rec_ready_percent = 60;
    stream(CASE_SECOND, 0, 8);
    drain();
    stream(CASE_CORNER, 0, 4);
    drain();
    assert (scoreboard.second_pass_records >= 4)
    else fail($sformatf("%0d records with a second pass, expected 4 or more", scoreboard.second_pass_records));
    rec_ready_percent = 100;
    check_graded();
  endtask

  // Every register, ERROR responses, and settings committed while codewords are in flight
  task automatic test_registers();
    logic [31:0] rw_address [4] = '{ADDRESS_TAPS, ADDRESS_OFFSET, ADDRESS_BINS, ADDRESS_THRESH};
    logic [31:0] rw_mask [4] = '{TAPS_MASK, OFFSET_MASK, BINS_MASK, THRESH_MASK};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [6:0] earlier;
    longint start;
    int base;

    // reset values
    ahb.check(ADDRESS_ID, ID_VALUE);
    ahb.check(ADDRESS_TAPS, TAPS_RESET);
    ahb.check(ADDRESS_OFFSET, OFFSET_RESET);
    ahb.check(ADDRESS_BINS, BINS_RESET);
    ahb.check(ADDRESS_THRESH, THRESH_RESET);
    ahb.check(ADDRESS_COMMIT, 32'h0);
    ahb.check(ADDRESS_STATUS, 32'h0000_0200);
    ahb.check(ADDRESS_GRADED, 32'h0);

    // read and write, unlisted bits read 0
    foreach (rw_address[r])
      foreach (patterns[p]) begin
        ahb.write(rw_address[r][11:0], patterns[p]);
        ahb.check(rw_address[r][11:0], patterns[p] & rw_mask[r]);
      end
    write_settings(0);

    // ERROR responses, idle transfers and transfers to another slave change nothing
    ahb.add(1, ADDRESS_ID, 32'h0, 3'd2, 1);
    ahb.add(1, ADDRESS_STATUS, 32'hFFFF_FFFF, 3'd2, 1);
    ahb.add(1, ADDRESS_GRADED, 32'hFFFF_FFFF, 3'd2, 1);
    ahb.add(1, ADDRESS_TAPS, 32'h0, 3'd0, 1);
    ahb.add(1, ADDRESS_OFFSET, 32'h0, 3'd1, 1);
    ahb.add(1, ADDRESS_BINS, 32'h0, 3'd3, 1);
    ahb.add(0, ADDRESS_THRESH, 32'h0, 3'd0, 1);
    ahb.add(0, ADDRESS_ID, 32'h0, 3'd1, 1);
    ahb.add(0, 12'h020, 32'h0, 3'd2, 1);
    ahb.add(1, 12'h020, 32'hFFFF_FFFF, 3'd2, 1);
    ahb.add(0, 12'h800, 32'h0, 3'd2, 1);
    ahb.add(1, 12'hFFC, 32'hFFFF_FFFF, 3'd2, 1);
    ahb.add(1, ADDRESS_TAPS, 32'h0, 3'd2, 0, 1);
    ahb.add(1, ADDRESS_OFFSET, 32'h0, 3'd2, 0, 0, 1);
    ahb.add(1, ADDRESS_COMMIT, 32'h1, 3'd2, 0, 0, 1);
    ahb.execute();
    ahb.check(ADDRESS_ID, ID_VALUE);
    ahb.check(ADDRESS_TAPS, TAPS_RESET);
    ahb.check(ADDRESS_OFFSET, OFFSET_RESET);
    ahb.check(ADDRESS_BINS, BINS_RESET);
    ahb.check(ADDRESS_THRESH, THRESH_RESET);
    ahb.check(ADDRESS_STATUS, 32'h0000_0200);
    ahb.check(ADDRESS_GRADED, 32'h0);

    // back to back: a read right after a write sees it, and a transfer waits out an ERROR before it
    ahb.add(1, ADDRESS_TAPS, settings[4 * 1]);
    ahb.add(0, ADDRESS_TAPS, 32'h0);
    ahb.add(1, ADDRESS_COMMIT, 32'h1, 3'd0, 1);
    ahb.add(0, ADDRESS_OFFSET, 32'h0);
    ahb.add(1, ADDRESS_TAPS, TAPS_RESET);
    ahb.add(0, ADDRESS_TAPS, 32'h0);
    ahb.execute();
    assert (ahb.read_data[1] == (settings[4 * 1] & TAPS_MASK) && ahb.read_data[3] == OFFSET_RESET
            && ahb.read_data[5] == TAPS_RESET)
    else fail($sformatf("back-to-back reads gave 0x%08h 0x%08h 0x%08h", ahb.read_data[1], ahb.read_data[3],
                        ahb.read_data[5]));

    // An address phase is taken only with hready high. A COMMIT waits out an ERROR and then two wait states of the
    // other slave, and each must count once.
    earlier = generation;
    ahb.add(1, ADDRESS_ID, 32'h0, 3'd2, 1);
    ahb.add(1, ADDRESS_COMMIT, 32'h1);
    ahb.execute();
    start = hclk_cycle;
    generation = earlier + 1;
    scoreboard.commit_issued(generation, 0);
    wait_commit(generation, start);
    ahb.add(1, ADDRESS_TAPS, 32'h0, 3'd2, 0, 0, 1, 2);
    ahb.add(1, ADDRESS_COMMIT, 32'h1);
    ahb.add(0, ADDRESS_TAPS, 32'h0);
    ahb.execute();
    start = hclk_cycle;
    generation = generation + 1;
    scoreboard.commit_issued(generation, 0);
    assert (ahb.read_data[2] == TAPS_RESET)
    else fail($sformatf("TAPS 0x%08h after a write to another slave", ahb.read_data[2]));
    wait_commit(generation, start);

    // STATUS.pending is high from the COMMIT write on
    generation = generation + 1;
    scoreboard.commit_issued(generation, 0);
    ahb.add(1, ADDRESS_COMMIT, 32'h0);
    ahb.add(0, ADDRESS_STATUS, 32'h0);
    ahb.execute();
    start = hclk_cycle - 1;
    assert (ahb.read_data[1][STATUS_PENDING])
    else fail($sformatf("STATUS 0x%08h right after COMMIT, pending not set", ahb.read_data[1]));
    wait_commit(generation, start);

    // A COMMIT while one is pending is held and one more is merged into it. Every write still counts, so the core
    // takes the first generation and then the last one.
    earlier = generation;
    ahb.add(1, ADDRESS_COMMIT, 32'h1);
    ahb.add(1, ADDRESS_COMMIT, 32'h1);
    ahb.add(1, ADDRESS_COMMIT, 32'h1);
    ahb.execute();
    start = hclk_cycle;
    generation = earlier + 3;
    for (int i = 1; i <= 3; i++)
      scoreboard.commit_issued(earlier + 7'(i), 0);
    wait_commit(generation, start, 40);

    // A held COMMIT keeps the staged values of its own write. Whether or not the first is still pending at the
    // second, the core ends with set 2, and the set 0 values staged afterwards stay staged.
    earlier = generation;
    ahb.add(1, ADDRESS_TAPS, settings[4 * 1]);
    ahb.add(1, ADDRESS_OFFSET, settings[4 * 1 + 1]);
    ahb.add(1, ADDRESS_BINS, settings[4 * 1 + 2]);
    ahb.add(1, ADDRESS_THRESH, settings[4 * 1 + 3]);
    ahb.add(1, ADDRESS_COMMIT, 32'h1);
    for (int set = 2; set >= 0; set -= 2) begin
      ahb.add(1, ADDRESS_TAPS, settings[4 * set]);
      ahb.add(1, ADDRESS_OFFSET, settings[4 * set + 1]);
      ahb.add(1, ADDRESS_BINS, settings[4 * set + 2]);
      ahb.add(1, ADDRESS_THRESH, settings[4 * set + 3]);
      if (set == 2)
        ahb.add(1, ADDRESS_COMMIT, 32'h1);
    end
    scoreboard.commit_issued(earlier + 1, 1);
    ahb.execute();
    start = hclk_cycle;
    generation = earlier + 2;
    scoreboard.commit_issued(generation, 2);
    wait_commit(generation, start, 40);

    // settings staged and committed while codewords are in flight
    scoreboard.check_pairs = 1;
    base = scoreboard.records_total;
    stream(CASE_WORKLOAD, 0, 32, 1, 0);
    wait_records(base + 4);
    ahb.write(ADDRESS_TAPS, settings[4 * 2]);
    ahb.write(ADDRESS_THRESH, settings[4 * 2 + 3]);
    wait_records(base + 7);
    commit(1);
    wait_records(base + 14);
    commit(2);
    wait_records(base + 20);
    commit(0);
    drain();
    check_graded();
  endtask

  // A codeword's grade depends only on its own samples, and lone slots after an smp reset
  task automatic test_review();
    int ids [3];
    logic [95:0] mask;
    codeword_t word;

    // the same pair after two different predecessors and after idle
    stream(CASE_CORNER, 0, 2);
    stream(CASE_WORKLOAD, 4, 2);
    ids[0] = stream_ids[0];
    stream(CASE_CORNER, 2, 2);
    stream(CASE_WORKLOAD, 4, 2);
    ids[1] = stream_ids[0];
    drain();
    core_cycles(2000);
    stream(CASE_WORKLOAD, 4, 2);
    ids[2] = stream_ids[0];
    drain();
    mask = '1;
    mask[88:73] = '0;
    for (int i = 1; i < 3; i++)
      if (scoreboard.last_record.exists(ids[0]) && scoreboard.last_record.exists(ids[i]))
        assert ((scoreboard.last_record[ids[i]] & mask) == (scoreboard.last_record[ids[0]] & mask))
        else fail($sformatf("codeword graded differently after another predecessor:\n  %s\n  %s",
                            describe_record(scoreboard.last_record[ids[0]]),
                            describe_record(scoreboard.last_record[ids[i]])));

    // smp reset while half 1 holds part of a codeword, then one codeword on half 0 alone
    scoreboard.bound_cycles = RECORD_BOUND;
    word = codeword(CASE_WORKLOAD, 7);
    word.length = 100;
    send(word);
    wait_idle();
    smp_reset(5);
    send(codeword(CASE_WORKLOAD, 6));
    drain();

    // a codeword complete in its sample buffer is still graded after an smp reset
    send(codeword(CASE_WORKLOAD, 8));
    wait_idle();
    core_cycles(600);
    scoreboard.keep_complete = 1;
    smp_reset(5);
    scoreboard.keep_complete = 0;
    drain();
    check_graded();
  endtask

  // Watchdog
  task automatic watchdog(int microseconds);
    #(microseconds * 1us);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, microseconds));
    finish_run();
  endtask

  task automatic finish_run();
    int total;
    total = errors + ahb.errors + scoreboard.errors;
    $display("%0d records checked, %0d dropped by core resets, %0d optional ones not sent", scoreboard.records_total,
             scoreboard.dropped, scoreboard.skipped);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    if (test_name == "framing" || test_name == "second_pass")
      smp_period = 5.0;
    load_cases();

    // Both asynchronous resets fall before the first clock edge, so that their synchronizers clear at once.
    #(0.1ns);
    core_rst_n = 0;
    smp_rst_n = 0;
    fork
      run_core_clock();
      run_smp_clock();
      run_hclk();
      watchdog(test_name == "resets" || test_name == "offset" ? 200 : 120);
    join_none
    start();
    case (test_name)
      "workload": test_workload();
      "offset": test_offset();
      "resets": test_resets();
      "framing": test_framing();
      "bursts": test_bursts();
      "backpressure": test_backpressure();
      "second_pass": test_second_pass();
      "registers": test_registers();
      "review": test_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
