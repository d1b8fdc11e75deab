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

  // The read channel's fastest sample clock is four core periods, so that its beats match the core's rate.
  real core_period = 1.111;
  real smp_period;
  real hclk_period = 5.0;
  bit core_running = 1;
  bit smp_running = 1;
  bit hclk_running = 1;
  longint hclk_cycle = 0;

  logic [7:0] meta [CASES * CASE_CODEWORDS];
  logic [31:0] settings [4 * SETS];
  int case_size [CASES] = '{0, 0, 0, 0, 0};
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

  // core_clk and hclk stop low while core_running or hclk_running is clear.
  task automatic run_core_clock();
    forever begin
      #(half_period(core_period, 0));
      if (core_running)
        core_clk = 1;
      #(half_period(core_period, 1));
      core_clk = 0;
    end
  endtask

  // smp_clk stops low while smp_running is clear.
  task automatic run_smp_clock();
    #(0.81 * core_period);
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
      if (hclk_running)
        hclk = 1;
      #(half_period(hclk_period, 1));
      hclk = 0;
      #(half_period(hclk_period, 0));
    end
  endtask

  always @(posedge hclk)
    hclk_cycle++;

  // Record port back-pressure. With rec_ready_limit set, records are taken only until the count reaches it.
  int rec_ready_percent = 100;
  bit rec_ready_hold = 0;
  int rec_ready_limit = -1;

  always @(posedge core_clk) begin
    #(0.18 * core_period);
    rec_ready = !rec_ready_hold && (rec_ready_limit < 0 || scoreboard.records_total < rec_ready_limit)
                && ($urandom_range(99) < rec_ready_percent);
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

  // beats offered and held, for the runs' reports
  int offered_not_taken = 0;

  always @(posedge smp_clk)
    if (smp_checking && smp_valid === 1'b1 && smp_ready !== 1'b1)
      offered_not_taken++;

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
    int expected_size [CASES] = '{32, 8, 3, 4, 2};
    foreach (meta[i])
      meta[i] = '0;
    for (int c = 0; c < CASES; c++) begin
      $readmemh($sformatf("%s/%s_meta.hex", CASES_DIRECTORY, case_name(c)), meta, c * CASE_CODEWORDS);
      for (int n = 0; n < CASE_CODEWORDS; n++)
        if (case_size[c] == 0 && meta[c * CASE_CODEWORDS + n][7])
          case_size[c] = n + 1;
      assert (case_size[c] == expected_size[c])
      else fail($sformatf("case %s: %0d codewords, expected %0d", case_name(c), case_size[c], expected_size[c]));
      scoreboard.check_case_grades(c, case_size[c]);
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
    #(0.21 * core_period);
    core_rst_n = 0;
    core_cycles(cycles);
    #(0.37 * core_period);
    core_rst_n = 1;
  endtask

  task automatic smp_reset(int cycles);
    @(posedge smp_clk);
    #(0.29 * smp_period);
    smp_rst_n = 0;
    repeat (cycles) @(posedge smp_clk);
    #(0.25 * smp_period);
    smp_rst_n = 1;
  endtask

  // Registers
  function automatic logic [31:0] thresh_value(int set, logic second_pass_marginal);
    logic [31:0] value;
    value = settings[4 * set + 3];
    value[THRESH_SECOND_PASS_MARGINAL] = second_pass_marginal;
    return value;
  endfunction

  task automatic write_settings(int set, logic second_pass_marginal = 0);
    ahb.add(1, ADDRESS_TAPS, settings[4 * set]);
    ahb.add(1, ADDRESS_OFFSET, settings[4 * set + 1]);
    ahb.add(1, ADDRESS_BINS, settings[4 * set + 2]);
    ahb.add(1, ADDRESS_THRESH, thresh_value(set, second_pass_marginal));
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

  task automatic commit(int set, logic second_pass_marginal = 0);
    longint start;
    write_settings(set, second_pass_marginal);
    generation = generation + 1;
    scoreboard.commit_issued(generation, set, second_pass_marginal);

    // hwdata[31] of the COMMIT is the opposite of the staged bit, which it must not change
    ahb.write(ADDRESS_COMMIT, {!second_pass_marginal, 31'h1});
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
    #(0.28 * core_period);
    smp_rst_n = 1;
    #(0.47 * core_period);
    core_rst_n = 1;
    wait (hresetn === 1'b1);
    status = '0;
    for (int i = 0; i < 60 && !(status[STATUS_CORE_READY] && !status[STATUS_PENDING]); i++)
      ahb.read(ADDRESS_STATUS, status);
    assert (status == 32'h0000_0200)
    else fail($sformatf("STATUS 0x%08h after reset, expected generation 0 held by the core", status));
  endtask

  // Tests

  // Sustained traffic at 225 MHz, the halves interleaved beat by beat, with second-pass codewords graded marginal
  task automatic test_workload();
    int figure;
    commit(0, 1);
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

    // an smp_rst_n pulse of under half a sample period just after an smp_clk edge, in the middle of a codeword
    base = source.taken;
    stream(CASE_WORKLOAD, 0, 8);
    wait_taken(base + PAIR_BEATS + 137);
    @(posedge smp_clk);
    #(0.02 * smp_period);
    smp_rst_n = 0;
    #(0.45 * smp_period);
    smp_rst_n = 1;
    drain();
    check_graded();

    // hresetn in mid-traffic after a commit, then a write in the first cycle after it
    base = source.taken;
    stream(CASE_WORKLOAD, 8, 10);
    commit(1, 1);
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
    core_cycles(300);

    // A lone codeword on half 0 whose successor trickles in over about 20,000 cycles. Half 1 stays empty, so the
    // first codeword must be graded within the bound and not wait for the second.
    send(codeword(CASE_WORKLOAD, 4));
    wait_idle();
    source.idle_percent = 95;
    send(codeword(CASE_WORKLOAD, 6));
    drain();
    source.idle_percent = 0;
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
    test_bin0_rewrite();
    rec_ready_percent = 100;
    check_graded();
  endtask

  // Under set 2 both codewords of the rewrite case need the second pass, end with every check satisfied and are
  // rewrite only because bin0 exceeds the rewrite threshold. Their bins and their second pass would each make them
  // marginal, so rewrite must win with second_pass_marginal at 0 and at 1.
  task automatic test_bin0_rewrite();
    logic [95:0] record;
    for (int bit_value = 0; bit_value < 2; bit_value++) begin
      commit(2, bit_value);
      mark_grades();
      stream(CASE_REWRITE, 0, 2);
      drain();
      check_grades($sformatf("rewrite by bin0, second_pass_marginal %0d", bit_value), '{0, 0, 2}, '{0, 0, 0});
      foreach (stream_ids[i])
        if (scoreboard.last_record.exists(stream_ids[i])) begin
          record = scoreboard.last_record[stream_ids[i]];
          assert (record[1:0] == GRADE_REWRITE && record[2] && record[24:17] == 0
                  && int'(record[36:25]) > int'(settings[4 * 2 + 3][27:16]))
          else fail($sformatf("rewrite case is not a rewrite by bin0 alone after a second pass: %s",
                              describe_record(record)));
        end
    end
  endtask

  // Every register, ERROR responses, and settings committed while codewords are in flight
  task automatic test_registers();
    logic [31:0] rw_address [4] = '{ADDRESS_TAPS, ADDRESS_OFFSET, ADDRESS_BINS, ADDRESS_THRESH};
    logic [31:0] rw_mask [4] = '{TAPS_MASK, OFFSET_MASK, BINS_MASK, THRESH_MASK};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [11:0] other_address [7] = '{ADDRESS_ID, ADDRESS_TAPS, ADDRESS_OFFSET, ADDRESS_BINS, ADDRESS_COMMIT,
                                       ADDRESS_STATUS, ADDRESS_GRADED};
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

    // THRESH bit 31 alone, then bit 31 at every other address while THRESH holds 1 there
    ahb.write(ADDRESS_THRESH, 32'h8000_0000);
    ahb.check(ADDRESS_THRESH, 32'h8000_0000);
    foreach (other_address[a])
      ahb.check(other_address[a], 32'h0, 32'h8000_0000);
    foreach (rw_address[r])
      if (rw_address[r] != ADDRESS_THRESH)
        ahb.write(rw_address[r][11:0], 32'h7FFF_FFFF);
    ahb.check(ADDRESS_THRESH, 32'h8000_0000);
    ahb.write(ADDRESS_THRESH, 32'h7FFF_FFFF);
    ahb.check(ADDRESS_THRESH, 32'h0FFF_0FFF);

    // hwdata[31] is read only at THRESH, also in erring, idle and deselected transfers
    ahb.write(ADDRESS_THRESH, 32'h0);
    foreach (rw_address[r])
      if (rw_address[r] != ADDRESS_THRESH)
        ahb.add(1, rw_address[r][11:0], 32'h8000_0000);
    ahb.add(1, ADDRESS_ID, 32'hFFFF_FFFF, 3'd2, 1);
    ahb.add(1, ADDRESS_STATUS, 32'hFFFF_FFFF, 3'd2, 1);
    ahb.add(1, 12'h020, 32'hFFFF_FFFF, 3'd2, 1);
    ahb.add(1, ADDRESS_THRESH, 32'hFFFF_FFFF, 3'd1, 1);
    ahb.add(1, ADDRESS_THRESH, 32'hFFFF_FFFF, 3'd2, 0, 1);
    ahb.add(1, ADDRESS_THRESH, 32'hFFFF_FFFF, 3'd2, 0, 0, 1, 1);
    ahb.add(0, ADDRESS_THRESH, 32'h0);
    ahb.execute();
    assert (ahb.read_data[ahb.read_data.size() - 1] == 32'h0)
    else fail($sformatf("THRESH 0x%08h after bit 31 written elsewhere", ahb.read_data[ahb.read_data.size() - 1]));
    ahb.check(ADDRESS_TAPS, 32'h0);
    ahb.check(ADDRESS_OFFSET, 32'h0);
    ahb.check(ADDRESS_BINS, 32'h0);

    // back to back: bit 31 with the thresholds, read at once, then cleared with them kept
    ahb.add(1, ADDRESS_THRESH, thresh_value(1, 1));
    ahb.add(0, ADDRESS_THRESH, 32'h0);
    ahb.add(0, ADDRESS_BINS, 32'h0);
    ahb.add(1, ADDRESS_THRESH, thresh_value(1, 0));
    ahb.add(0, ADDRESS_THRESH, 32'h0);
    ahb.execute();
    assert (ahb.read_data[1] == thresh_value(1, 1) && ahb.read_data[2] == 32'h0
            && ahb.read_data[4] == thresh_value(1, 0))
    else fail($sformatf("THRESH back to back: 0x%08h 0x%08h 0x%08h", ahb.read_data[1], ahb.read_data[2],
                        ahb.read_data[4]));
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
    commit(1, 1);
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

  // The read channel a little slower than the core, so that each slot starts a few cycles after the previous one
  // ends, while the detectors still flush the codewords before it. The core keeps ahead, so smp_ready stays high.
  // The sample periods are 4.46, 4.48 and 4.52 ns at the nominal 4.444 ns, and scale with the core period.
  task automatic test_slow_channel();
    real ratios [3] = '{4.46 / 4.444, 4.48 / 4.444, 4.52 / 4.444};
    real nominal;
    int base;
    scoreboard.check_pairs = 1;
    nominal = smp_period;
    foreach (ratios[i]) begin
      smp_period = ratios[i] * nominal;
      base = source.taken;
      stream(CASE_WORKLOAD, 16 * (i % 2), 16, 1, 8 * i);
      wait_taken(base + PAIR_BEATS);
      ready_low_steady = 0;
      expect_ready_high = 1;
      wait_taken(base + 7 * PAIR_BEATS);
      expect_ready_high = 0;
      drain();
    end
    phase_sweep(nominal);
    check_graded();
  endtask

  // The read channel a hair faster than the core, four core periods less 1 ps, so that the sample edges slide
  // through the whole core period once every 1,111 beats at 900 MHz, about every two pairs. This is above the
  // channel's 225 MHz, where smp_ready may fall, but no beat may be lost and the core, now the slower side, must
  // still grade a pair every 2,048 cycles. The halves' starts are 120 beats apart, the most that keeps that rate, so
  // the rings run fuller than in the other runs and the lagging half ends with 120 beats back to back.
  task automatic phase_sweep(real nominal);
    int figure;
    int stalls;
    smp_period = nominal - 0.001;
    stalls = offered_not_taken;
    stream(CASE_WORKLOAD, 0, 32, 120, 24);
    drain();
    figure = cycles_per_pair(27, 38);
    $display("phase sweep at %0.3f ns: %0d cycles per pair, %0d beats held at smp_ready low", smp_period, figure,
             offered_not_taken - stalls);
    assert (figure == 2048)
    else fail($sformatf("phase sweep: %0d cycles per pair, expected 2,048", figure));
    smp_period = nominal;
  endtask

  // Codewords that need a second pass and end good under set 0, as case and index for each half
  localparam int SECOND_PASS_GOOD_0 [6] = '{CASE_WORKLOAD * CASE_CODEWORDS + 0, CASE_WORKLOAD * CASE_CODEWORDS + 4,
                                           CASE_WORKLOAD * CASE_CODEWORDS + 14, CASE_WORKLOAD * CASE_CODEWORDS + 28,
                                           CASE_SECOND * CASE_CODEWORDS + 0, CASE_SECOND * CASE_CODEWORDS + 2};
  localparam int SECOND_PASS_GOOD_1 [4] = '{CASE_WORKLOAD * CASE_CODEWORDS + 3, CASE_WORKLOAD * CASE_CODEWORDS + 25,
                                           CASE_SECOND * CASE_CODEWORDS + 5, CASE_SECOND * CASE_CODEWORDS + 7};

  // Pairs of those codewords, which set 0 grades good with second_pass_marginal at 0 and marginal with it at 1
  task automatic stream_second_pass(int pairs, int pair_base = -1);
    int word;
    stream_ids.delete();
    for (int p = 0; p < pairs; p++) begin
      word = SECOND_PASS_GOOD_0[p % 6];
      send(codeword(word / CASE_CODEWORDS, word % CASE_CODEWORDS, pair_base < 0 ? -1 : pair_base + p));
      word = SECOND_PASS_GOOD_1[p % 4];
      send(codeword(word / CASE_CODEWORDS, word % CASE_CODEWORDS, pair_base < 0 ? -1 : pair_base + p));
    end
  endtask

  // Records of each grade, without and with a second pass, since mark_grades
  int grades_marked [3][2];

  task automatic mark_grades();
    for (int g = 0; g < 3; g++)
      for (int p = 0; p < 2; p++)
        grades_marked[g][p] = scoreboard.grades[g][p];
  endtask

  function automatic int graded(logic [1:0] grade, bit second_pass);
    return scoreboard.grades[grade][second_pass] - grades_marked[grade][second_pass];
  endfunction

  // Counts of good, marginal and rewrite records with a second pass, then without one. A count of -1 is not checked.
  task automatic check_grades(string step, int second_pass [3], int one_pass [3]);
    $display("%s: %0d good, %0d marginal, %0d rewrite after a second pass, %0d, %0d, %0d in one", step,
             graded(GRADE_GOOD, 1), graded(GRADE_MARGINAL, 1), graded(GRADE_REWRITE, 1), graded(GRADE_GOOD, 0),
             graded(GRADE_MARGINAL, 0), graded(GRADE_REWRITE, 0));
    for (int g = 0; g < 3; g++)
      assert ((second_pass[g] < 0 || graded(2'(g), 1) == second_pass[g])
              && (one_pass[g] < 0 || graded(2'(g), 0) == one_pass[g]))
      else fail($sformatf("%s: %0d and %0d records of grade %0d with and without a second pass, expected %0d and %0d",
                          step, graded(2'(g), 1), graded(2'(g), 0), g, second_pass[g], one_pass[g]));
  endtask

  // Grades with second_pass_marginal, and when the bit reaches the core
  task automatic test_second_pass_marginal();
    logic [6:0] earlier;
    longint start;

    // staged without a COMMIT, the bit changes no grade
    ahb.write(ADDRESS_THRESH, thresh_value(0, 1));
    ahb.check(ADDRESS_THRESH, thresh_value(0, 1));
    mark_grades();
    stream(CASE_SECOND, 0, 8);
    drain();
    check_grades("staged only", '{4, 0, 4}, '{0, 0, 0});
    ahb.check(ADDRESS_STATUS, 32'h0000_0200);

    // Committed under set 0: good after a second pass turns marginal, and every other grade stays. Corner 2 and 3
    // turn marginal, workload 29 is marginal by its bins already and workload 8 to 10 need no second pass.
    commit(0, 1);
    mark_grades();
    stream(CASE_SECOND, 0, 8);
    stream(CASE_CORNER, 0, 4);
    stream(CASE_WORKLOAD, 28, 2);
    stream(CASE_WORKLOAD, 8, 4);
    drain();
    check_grades("set 0 with the bit", '{0, 8, 5}, '{4, 1, 0});

    // under set 1, and under set 2, where corner 2 is marginal by its bins and corner 3 rewrite by bin0 alone
    commit(1, 1);
    mark_grades();
    stream(CASE_SECOND, 4, 4);
    stream(CASE_WORKLOAD, 24, 8);
    drain();
    check_grades("set 1 with the bit", '{0, 3, 5}, '{4, 0, 0});
    commit(2, 1);
    mark_grades();
    stream(CASE_CORNER, 0, 4);
    drain();
    check_grades("set 2 with the bit", '{0, 0, 1}, '{1, 1, 1});

    // the bit back at 0 gives release 1.2's grades
    commit(0, 0);
    mark_grades();
    stream(CASE_SECOND, 0, 4);
    stream(CASE_WORKLOAD, 28, 2);
    drain();
    check_grades("set 0 without the bit", '{3, 1, 2}, '{0, 0, 0});

    // The bit toggled while pairs follow each other without a gap. Each slot keeps the set of its start, so the
    // two records of a pair agree, and a set grades nothing until a slot has passed after its COMMIT.
    scoreboard.check_pairs = 1;
    mark_grades();
    stream_second_pass(24, 0);
    wait_records(scoreboard.records_total + 3);
    for (int i = 0; i < 8; i++) begin
      core_cycles(400 + 613 * i);
      commit(0, 1 - i % 2);
    end
    drain();
    check_grades("bit toggled in traffic", '{-1, -1, 0}, '{0, 0, 0});
    assert (graded(GRADE_GOOD, 1) >= 8 && graded(GRADE_MARGINAL, 1) >= 8)
    else fail($sformatf("bit toggled in traffic: %0d good and %0d marginal", graded(GRADE_GOOD, 1),
                        graded(GRADE_MARGINAL, 1)));
    scoreboard.check_pairs = 0;

    // A COMMIT held behind a pending one keeps the bit of its own write. The bit is written back in the next cycle,
    // before the first transfer can end, so a held COMMIT that took the staged bit late would show it.
    for (int bit_value = 0; bit_value < 2; bit_value++) begin
      earlier = generation;
      ahb.add(1, ADDRESS_THRESH, thresh_value(0, 1 - bit_value));
      ahb.add(1, ADDRESS_COMMIT, 32'h1);
      ahb.add(1, ADDRESS_THRESH, thresh_value(0, bit_value));
      ahb.add(1, ADDRESS_COMMIT, 32'h1);
      ahb.add(1, ADDRESS_THRESH, thresh_value(0, 1 - bit_value));
      scoreboard.commit_issued(earlier + 1, 0, 1 - bit_value);
      ahb.execute();
      start = hclk_cycle;
      generation = earlier + 2;
      scoreboard.commit_issued(generation, 0, bit_value);
      wait_commit(generation, start, 40);
      ahb.check(ADDRESS_THRESH, thresh_value(0, 1 - bit_value));
      mark_grades();
      stream_second_pass(4);
      drain();
      if (bit_value)
        check_grades("held COMMIT with the bit", '{0, 8, 0}, '{0, 0, 0});
      else
        check_grades("held COMMIT without the bit", '{8, 0, 0}, '{0, 0, 0});
    end
    for (int bit_value = 0; bit_value < 2; bit_value++)
      held_commit_slots(1 - bit_value, 100 + 4 * bit_value);
    check_graded();
  endtask

  // Records taken, from rec_ready going high, until the record count reaches the given one
  task automatic take_records(int count);
    rec_ready_limit = count;
    rec_ready_hold = 0;
    while (scoreboard.records_total < count)
      @(posedge core_clk);
    rec_ready_hold = 1;
    rec_ready_limit = -1;
  endtask

  // A slot starts only when the posterior set that it fills is free, that is once the records of the set's previous
  // pair are taken, so with records held the bench decides when a waiting slot starts. It allows 16 core cycles from
  // the record that frees the set to the slot start, a figure that the specification leaves open.
  localparam int SLOT_START_CYCLES = 16;

  // Four pairs, records held: pairs 0 and 1 fill both posterior sets, and the slots of pairs 2 and 3 wait. With
  // core_clk stopped, a COMMIT of the bit A stays pending, and a COMMIT of B written after it is held. hclk then
  // stops, so B cannot follow before the core has taken A. Pair 2's slot starts with A, B lands early in that slot,
  // and pair 3's slot starts with B. Each pair's records must carry exactly that generation and grade by its bit.
  task automatic held_commit_slots(logic first_bit, int pair_base);
    logic [6:0] earlier;
    logic [6:0] wanted [4];
    longint start;
    int base;

    commit(0, !first_bit);
    earlier = generation;
    scoreboard.check_pairs = 1;
    rec_ready_hold = 1;
    base = scoreboard.records_total;
    mark_grades();
    stream_second_pass(4, pair_base);
    wait_idle();

    // Pair 1's slot must have ended before set 0 is freed. Were it still running, pair 2's slot would start late and
    // the test would fail, not pass.
    core_cycles(2 * 2048);

    @(negedge core_clk);
    core_running = 0;
    ahb.add(1, ADDRESS_THRESH, thresh_value(0, first_bit));
    ahb.add(1, ADDRESS_COMMIT, {!first_bit, 31'h1});
    ahb.add(0, ADDRESS_STATUS, 32'h0);
    ahb.add(1, ADDRESS_THRESH, thresh_value(0, !first_bit));
    ahb.add(1, ADDRESS_COMMIT, {first_bit, 31'h1});
    ahb.add(1, ADDRESS_THRESH, thresh_value(0, first_bit));
    scoreboard.commit_issued(earlier + 1, 0, first_bit);
    scoreboard.commit_issued(earlier + 2, 0, !first_bit);
    ahb.execute();
    generation = earlier + 2;
    assert (ahb.read_data[2][STATUS_PENDING])
    else fail($sformatf("STATUS 0x%08h with core_clk stopped after COMMIT, pending not set", ahb.read_data[2]));
    @(negedge hclk);
    hclk_running = 0;

    // The core takes A within the 16 hclk periods that a transfer may take, then pair 0's records free set 0 for
    // pair 2's slot.
    core_running = 1;
    core_cycles(int'($ceil(16 * hclk_period / core_period)) + 8);
    take_records(base + 2);
    core_cycles(SLOT_START_CYCLES);
    hclk_running = 1;
    start = hclk_cycle;
    wait_commit(generation, start, 40);
    take_records(base + 4);
    rec_ready_hold = 0;
    drain();

    wanted = '{earlier, earlier, earlier + 1, earlier + 2};
    foreach (stream_ids[i])
      if (scoreboard.last_record.exists(stream_ids[i]))
        assert (record_generation(scoreboard.last_record[stream_ids[i]]) == wanted[i / 2])
        else fail($sformatf("held COMMIT: pair %0d graded by generation %0d, expected %0d", i / 2,
                            record_generation(scoreboard.last_record[stream_ids[i]]), wanted[i / 2]));
    if (first_bit)
      check_grades("held COMMIT across slot starts, bit 1 then 0", '{6, 2, 0}, '{0, 0, 0});
    else
      check_grades("held COMMIT across slot starts, bit 0 then 1", '{2, 6, 0}, '{0, 0, 0});
    ahb.check(ADDRESS_THRESH, thresh_value(0, first_bit));
    scoreboard.check_pairs = 0;
  endtask

  // Resets with second_pass_marginal committed
  task automatic test_marginal_resets();
    int base;
    logic [31:0] data;
    logic [6:0] held;

    // Slots started before hresetn keep the bit, and the default set follows as generation 0. THRESH is read in the
    // first cycle after hresetn rises.
    commit(0, 1);
    mark_grades();
    base = source.taken;
    stream_second_pass(10);
    wait_taken(base + 3 * PAIR_BEATS + 50);
    ahb.assert_reset();
    generation = '0;
    scoreboard.commit_issued(generation, 0);
    repeat (4) @(posedge hclk);
    ahb.add(0, ADDRESS_THRESH, 32'h0);
    ahb.execute(1);
    assert (ahb.read_data[0] == THRESH_RESET)
    else fail($sformatf("THRESH 0x%08h in the first cycle after hresetn", ahb.read_data[0]));
    wait_commit(generation, hclk_cycle - 2, 24);
    drain();
    assert (graded(GRADE_MARGINAL, 1) >= 2 && graded(GRADE_GOOD, 1) >= 8
            && record_generation(scoreboard.last_record[stream_ids[stream_ids.size() - 1]]) == 0)
    else fail($sformatf("hresetn in traffic: %0d marginal and %0d good, last generation %0d",
                        graded(GRADE_MARGINAL, 1), graded(GRADE_GOOD, 1),
                        record_generation(scoreboard.last_record[stream_ids[stream_ids.size() - 1]])));
    check_graded();

    // bit 31 written in the first cycle after hresetn and read back at once, staged until the COMMIT
    base = source.taken;
    stream_second_pass(6);
    wait_taken(base + 2 * PAIR_BEATS + 90);
    ahb.assert_reset();
    scoreboard.commit_issued(generation, 0);
    repeat (3) @(posedge hclk);
    ahb.add(1, ADDRESS_THRESH, thresh_value(0, 1));
    ahb.add(0, ADDRESS_THRESH, 32'h0);
    ahb.execute(1);
    assert (ahb.read_data[1] == thresh_value(0, 1))
    else fail($sformatf("THRESH 0x%08h after a write in the first cycle after hresetn", ahb.read_data[1]));
    wait_commit(generation, hclk_cycle - 3, 24);
    mark_grades();
    drain();
    check_grades("bit staged after hresetn", '{-1, 0, 0}, '{0, 0, 0});
    generation = generation + 1;
    scoreboard.commit_issued(generation, 0, 1);
    ahb.write(ADDRESS_COMMIT, 32'h1);
    wait_commit(generation, hclk_cycle - 1);
    mark_grades();
    stream_second_pass(3);
    drain();
    check_grades("bit committed after hresetn", '{0, 6, 0}, '{0, 0, 0});

    // core_rst_n in mid-traffic: the core takes the committed set again, with the bit
    held = generation;
    base = source.taken;
    stream_second_pass(8);
    wait_taken(base + 2 * PAIR_BEATS + 301);
    fork
      core_reset(150);
    join_none
    core_cycles(100);
    ahb.read(ADDRESS_STATUS, data);
    assert (!data[STATUS_CORE_READY])
    else fail($sformatf("STATUS 0x%08h during core reset", data));
    core_cycles(60);
    mark_grades();
    drain();
    check_grades("after core reset", '{0, -1, 0}, '{0, 0, 0});
    assert (graded(GRADE_MARGINAL, 1) >= 6)
    else fail($sformatf("after core reset: %0d marginal records", graded(GRADE_MARGINAL, 1)));
    check_graded();
    ahb.check(ADDRESS_STATUS, {22'h0, 1'b1, 1'b0, 1'b0, held});

    // A COMMIT while the core is in reset stays pending until the core runs, which then takes it.
    base = source.taken;
    stream_second_pass(4);
    wait_taken(base + PAIR_BEATS + 40);
    fork
      core_reset(400);
    join_none
    core_cycles(40);
    write_settings(0, 0);
    generation = generation + 1;
    scoreboard.commit_issued(generation, 0, 0);
    ahb.write(ADDRESS_COMMIT, 32'h1);
    ahb.read(ADDRESS_STATUS, data);
    assert (data[STATUS_PENDING] && !data[STATUS_CORE_READY])
    else fail($sformatf("STATUS 0x%08h after a COMMIT during core reset", data));
    wait (core_rst_n === 1'b1);
    wait_commit(generation, hclk_cycle, 40);
    mark_grades();
    drain();
    stream_second_pass(3);
    drain();
    check_grades("COMMIT during core reset", '{-1, 0, 0}, '{0, 0, 0});
    assert (graded(GRADE_GOOD, 1) >= 6)
    else fail($sformatf("COMMIT during core reset: %0d good records", graded(GRADE_GOOD, 1)));
    check_graded();
  endtask

  // Watchdog, in core cycles, since the work of every run scales with the core period
  task automatic watchdog(int cycles);
    #(cycles * core_period);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, cycles));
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
    smp_period = 4 * core_period;
    source.drive_delay = 0.27 * core_period;

    // These two runs take samples at 5.0 ns against the nominal 4.444 ns.
    if (test_name == "framing" || test_name == "second_pass")
      smp_period = 5.0 / 4.444 * smp_period;
    load_cases();

    // Both asynchronous resets fall before the first clock edge, so that their synchronizers clear at once.
    #(0.09 * core_period);
    core_rst_n = 0;
    smp_rst_n = 0;
    fork
      run_core_clock();
      run_smp_clock();
      run_hclk();
      watchdog(test_name == "second_pass_marginal" ? 270000
               : test_name == "resets" || test_name == "offset" || test_name == "marginal_resets"
                 || test_name == "slow_channel" ? 180000 : 108000);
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
      "slow_channel": test_slow_channel();
      "second_pass_marginal": test_second_pass_marginal();
      "marginal_resets": test_marginal_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
