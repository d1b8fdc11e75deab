`timescale 1ps / 1ps

// Unit testbench of the register slave and its crossings
module vmg_config_tb;

  import vmg_pkg::*;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_TAPS   = 12'h004;
  localparam logic [11:0] ADDRESS_OFFSET = 12'h008;
  localparam logic [11:0] ADDRESS_BINS   = 12'h00C;
  localparam logic [11:0] ADDRESS_THRESH = 12'h010;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS = 12'h018;
  localparam logic [11:0] ADDRESS_GRADED = 12'h01C;

  localparam logic [2:0] SIZE_WORD = 3'd2;

  // clocks
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  int   hclk_half = 2500;
  int   core_high = 556;
  int   core_low = 555;

  initial begin
    forever begin
      #(hclk_half);
      hclk = !hclk;
    end
  end

  initial begin
    #137;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  // design
  logic        hresetn = 1'b0;
  // core_rst_n changes 10 ps after a core edge, as it does behind the reset synchronizer. A change right at the
  // edge would reach the free registers at that edge and the clock gates' latches only at the next.
  logic        core_rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic        hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  settings_t   core_settings;
  logic        core_settings_valid;
  logic [15:0] core_record_count = '0;
  logic [7:0]  core_framing_errors = '0;

  assign hready = hreadyout;

  vmg_config dut (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hready              (hready),
    .hwdata              (hwdata),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_settings       (core_settings),
    .core_settings_valid (core_settings_valid),
    .core_record_count   (core_record_count),
    .core_framing_errors (core_framing_errors),
    .scan_en             (1'b0)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // register model
  settings_t staged_model;
  logic [6:0] generation_model;
  settings_t committed_model [int];
  bit monitor_enable = 1'b0;

  function automatic logic [31:0] taps_word(input settings_t s);
    return {2'd0, s.tap3, 2'd0, s.tap2, 2'd0, s.tap1, 2'd0, s.tap0};
  endfunction

  function automatic logic [31:0] bins_word(input settings_t s);
    return {9'd0, s.edge3, 1'b0, s.edge2, 1'b0, s.edge1};
  endfunction

  function automatic logic [31:0] thresh_word(input settings_t s);
    return {s.second_pass_marginal, 3'd0, s.rewrite, 4'd0, s.marginal};
  endfunction

  function automatic bit same_values(input settings_t a, input settings_t b);
    settings_t x;
    settings_t y;
    x = a;
    y = b;
    x.generation = '0;
    y.generation = '0;
    return x === y;
  endfunction

  task automatic model_reset();
    staged_model = SETTINGS_RESET;
    generation_model = 7'd0;
    committed_model.delete();
    committed_model[0] = SETTINGS_RESET;
  endtask

  // Every set that the core holds must be exactly one that was committed, never a mixture.
  always @(posedge core_clk) begin
    if (monitor_enable && core_rst_n && core_settings_valid) begin
      if (!committed_model.exists(int'(core_settings.generation))) begin
        check(1'b0, $sformatf("core holds generation %0d, never committed", core_settings.generation));
      end else begin
        check(core_settings === committed_model[int'(core_settings.generation)],
              $sformatf("core set of generation %0d differs from the committed one", core_settings.generation));
      end
    end
  end

  // bus transfers, started just after a rising hclk edge
  int wait_cycles;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data, output bit error);
    bit first_error;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    wait_cycles = 0;
    first_error = 1'b0;
    forever begin
      @(negedge hclk);
      if (hreadyout) begin
        break;
      end
      if (wait_cycles == 0) begin
        first_error = hresp;
      end
      wait_cycles++;
    end
    read_data = hrdata;
    error = hresp;
    if (error) begin
      check(wait_cycles == 1 && first_error, "ERROR response is not two cycles");
    end else begin
      check(wait_cycles == 0, "wait state on an OKAY transfer");
    end
    @(posedge hclk);
    #100;
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] value);
    case (address)
      ADDRESS_TAPS: begin
        staged_model.tap0 = value[5:0];
        staged_model.tap1 = value[13:8];
        staged_model.tap2 = value[21:16];
        staged_model.tap3 = value[29:24];
      end
      ADDRESS_OFFSET: begin
        staged_model.offset = value[2:0];
      end
      ADDRESS_BINS: begin
        staged_model.edge1 = value[6:0];
        staged_model.edge2 = value[14:8];
        staged_model.edge3 = value[22:16];
      end
      ADDRESS_THRESH: begin
        staged_model.marginal = value[11:0];
        staged_model.rewrite = value[27:16];
        staged_model.second_pass_marginal = value[31];
      end
      ADDRESS_COMMIT: begin
        generation_model = generation_model + 7'd1;
        committed_model[int'(generation_model)] = staged_model;
        committed_model[int'(generation_model)].generation = generation_model;
      end
      default: begin
      end
    endcase
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    transfer(1'b1, address, SIZE_WORD, value, unused, error);
    check(!error, $sformatf("write to 0x%03h got ERROR", address));
    model_write(address, value);
  endtask

  // Writes with one address phase in every cycle.
  task automatic write_burst(input logic [11:0] addresses [$], input logic [31:0] values [$]);
    for (int i = 0; i <= addresses.size(); i++) begin
      if (i < addresses.size()) begin
        hsel = 1'b1;
        haddr = addresses[i];
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = SIZE_WORD;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (i > 0) begin
        hwdata = values[i - 1];
      end
      @(negedge hclk);
      check(hreadyout && !hresp, "burst write stalled or refused");
      @(posedge hclk);
      #100;
      if (i > 0) begin
        model_write(addresses[i - 1], values[i - 1]);
      end
    end
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] value);
    bit error;
    transfer(1'b0, address, SIZE_WORD, 32'd0, value, error);
    check(!error, $sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic expect_word(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_word(address, value);
    check(value === expected, $sformatf("0x%03h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] value;
    bit error;
    transfer(write, address, size, 32'hFFFF_FFFF, value, error);
    check(error, $sformatf("%s of 0x%03h size %0d was not refused", write ? "write" : "read", address, size));
  endtask

  task automatic expect_staged();
    expect_word(ADDRESS_TAPS, taps_word(staged_model));
    expect_word(ADDRESS_OFFSET, {29'd0, staged_model.offset});
    expect_word(ADDRESS_BINS, bins_word(staged_model));
    expect_word(ADDRESS_THRESH, thresh_word(staged_model));
  endtask

  // Waits until the core holds the newest committed set and STATUS agrees, and returns the hclk cycles taken.
  task automatic wait_settled(input int limit, output int cycles);
    cycles = 0;
    while (dut.u_settings_cdc.pending || !core_settings_valid || core_settings !== committed_model[int'(generation_model)]) begin
      @(posedge hclk);
      cycles++;
      if (cycles > limit) begin
        check(1'b0, $sformatf("generation %0d not taken within %0d hclk cycles", generation_model, limit));
        break;
      end
    end
    #100;
  endtask

  task automatic expect_status(input bit core_ready);
    expect_word(ADDRESS_STATUS, {22'd0, core_ready, 1'b0, 1'b0, generation_model});
  endtask

  task automatic set_core_period(input int period);
    core_high = period / 2;
    core_low = period - period / 2;
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #100;
  endtask

  // status counters, kept related so a torn snapshot shows
  bit count_enable = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_record_count <= 16'd0;
      core_framing_errors <= 8'h5A;
    end else if (count_enable) begin
      core_record_count <= core_record_count + 16'd1;
      core_framing_errors <= core_record_count[7:0] + 8'd1 ^ 8'h5A;
    end
  end

  // The status snapshot crosses to hclk without synchronizers, so it must hold still for two hclk periods, the time
  // its acknowledge takes to cross, before GRADED takes it. A zero-delay simulation never tears a word, so the
  // timing is checked instead.
  logic [23:0] held_previous = '0;
  longint      held_changed = 0;
  int          snapshots_taken = 0;
  longint      shortest_hold = 0;

  always @(posedge core_clk) begin
    #10;
    if (dut.u_status_cdc.status_held !== held_previous) begin
      held_previous = dut.u_status_cdc.status_held;
      held_changed = $time - 10;
    end
  end

  always @(posedge hclk) begin
    logic [23:0] graded_previous;
    bit          running;
    graded_previous = {dut.u_status_cdc.graded_framing_errors, dut.u_status_cdc.graded_records};
    running = hresetn;
    #10;
    if (running && {dut.u_status_cdc.graded_framing_errors, dut.u_status_cdc.graded_records} !== graded_previous) begin
      longint hold;
      hold = $time - 10 - held_changed;
      if (snapshots_taken == 0 || hold < shortest_hold) begin
        shortest_hold = hold;
      end
      snapshots_taken++;
      check(hold >= 4 * hclk_half, $sformatf("GRADED took a snapshot %0d ps after it changed", hold));
    end
  end

  // tests
  task automatic test_reset_values();
    logic [31:0] value;
    expect_word(ADDRESS_ID, 32'h564D_4701);
    expect_word(ADDRESS_TAPS, 32'h3E06_0E08);
    expect_word(ADDRESS_OFFSET, 32'h0000_0001);
    expect_word(ADDRESS_BINS, 32'h0030_1808);
    expect_word(ADDRESS_THRESH, 32'h0100_0040);
    expect_word(ADDRESS_COMMIT, 32'd0);
    read_word(ADDRESS_STATUS, value);
    check(value[6:0] == 7'd0 && value[31:10] == '0 && value[7] == 1'b0, "STATUS after reset");
  endtask

  task automatic test_read_write();
    write_word(ADDRESS_TAPS, 32'hFFFF_FFFF);
    expect_word(ADDRESS_TAPS, 32'h3F3F_3F3F);
    write_word(ADDRESS_TAPS, 32'h2A15_0B36);
    expect_word(ADDRESS_TAPS, 32'h2A15_0B36);
    write_word(ADDRESS_OFFSET, 32'hFFFF_FFFF);
    expect_word(ADDRESS_OFFSET, 32'h0000_0007);
    write_word(ADDRESS_OFFSET, 32'h0000_0002);
    write_word(ADDRESS_BINS, 32'hFFFF_FFFF);
    expect_word(ADDRESS_BINS, 32'h007F_7F7F);
    write_word(ADDRESS_BINS, 32'h0040_2010);
    write_word(ADDRESS_THRESH, 32'hFFFF_FFFF);
    expect_word(ADDRESS_THRESH, 32'h8FFF_0FFF);
    write_word(ADDRESS_THRESH, 32'h0123_0456);
    expect_staged();
    expect_word(ADDRESS_COMMIT, 32'd0);
    expect_word(ADDRESS_ID, 32'h564D_4701);
  endtask

  task automatic test_errors();
    logic [31:0] previous [8];
    for (int word = 0; word < 8; word++) begin
      read_word(12'(4 * word), previous[word]);
    end

    // sizes
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, ADDRESS_TAPS, 3'(size));
        expect_error(1'b0, ADDRESS_TAPS, 3'(size));
        expect_error(1'b1, ADDRESS_COMMIT, 3'(size));
      end
    end

    // unlisted addresses
    expect_error(1'b0, 12'h020, SIZE_WORD);
    expect_error(1'b1, 12'h020, SIZE_WORD);
    expect_error(1'b1, 12'h804, SIZE_WORD);
    expect_error(1'b0, 12'hFFC, SIZE_WORD);
    expect_error(1'b1, 12'h006, SIZE_WORD);
    expect_error(1'b0, 12'h001, SIZE_WORD);
    expect_error(1'b1, 12'h015, SIZE_WORD);

    // read-only registers
    expect_error(1'b1, ADDRESS_ID, SIZE_WORD);
    expect_error(1'b1, ADDRESS_STATUS, SIZE_WORD);
    expect_error(1'b1, ADDRESS_GRADED, SIZE_WORD);

    for (int word = 1; word < 5; word++) begin
      expect_word(12'(4 * word), previous[word]);
    end
    check(!dut.u_settings_cdc.pending && generation_model == dut.u_settings_cdc.taken_generation, "a refused transfer committed");
  endtask

  // A read whose address phase overlaps the data phase of a write, and a transfer in an ERROR's second cycle.
  task automatic test_pipelined();
    hsel = 1'b1;
    haddr = ADDRESS_OFFSET;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    @(posedge hclk);
    #100;
    hwdata = 32'd5;
    hwrite = 1'b0;
    @(negedge hclk);
    check(hreadyout && !hresp, "pipelined write stalled");
    @(posedge hclk);
    #100;
    staged_model.offset = 3'd5;
    htrans = 2'b00;
    hsel = 1'b0;
    @(negedge hclk);
    check(hreadyout && !hresp && hrdata == 32'd5, "read after write returned the old value");
    @(posedge hclk);
    #100;

    hsel = 1'b1;
    haddr = ADDRESS_ID;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #100;
    htrans = 2'b00;
    @(negedge hclk);
    check(!hreadyout && hresp, "first ERROR cycle");
    @(posedge hclk);
    #100;
    haddr = ADDRESS_THRESH;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(negedge hclk);
    check(hreadyout && hresp, "second ERROR cycle");
    @(posedge hclk);
    #100;
    htrans = 2'b00;
    hsel = 1'b0;
    @(negedge hclk);
    check(hreadyout && !hresp && hrdata == thresh_word(staged_model), "read in the second ERROR cycle lost");
    @(posedge hclk);
    #100;
  endtask

  task automatic test_commit(input int limit);
    int cycles;
    write_word(ADDRESS_TAPS, 32'h3A05_1203);
    write_word(ADDRESS_COMMIT, 32'd0);
    check(dut.u_settings_cdc.pending, "STATUS.pending low after COMMIT");
    wait_settled(limit, cycles);
    $display("commit of generation %0d taken after %0d hclk cycles", generation_model, cycles);
    expect_status(1'b1);
  endtask

  // Four COMMITs in eight cycles: the second is held and the later ones merge into it.
  task automatic test_commit_while_pending(input int limit);
    int cycles;
    logic [6:0] seen [$];
    logic [6:0] last_seen;
    logic [6:0] start_generation;

    seen.delete();
    last_seen = core_settings.generation;
    start_generation = generation_model;
    fork
      begin : watch
        forever begin
          @(posedge core_clk);
          if (core_settings.generation != last_seen) begin
            last_seen = core_settings.generation;
            seen.push_back(last_seen);
          end
        end
      end
      begin
        write_burst('{ADDRESS_BINS, ADDRESS_COMMIT, ADDRESS_BINS, ADDRESS_COMMIT,
                      ADDRESS_THRESH, ADDRESS_COMMIT, ADDRESS_OFFSET, ADDRESS_COMMIT},
                    '{32'h0033_2211, 32'd0, 32'h0044_3322, 32'd0, 32'h0200_0080, 32'd0, 32'd3, 32'd0});
        check(dut.u_settings_cdc.pending, "pending low with a COMMIT held");
        wait_settled(limit, cycles);
        hclk_cycles(8);
      end
    join_any
    disable fork;
    $display("four COMMITs from generation %0d: the core took %p, the last %0d hclk cycles after the burst",
             start_generation, seen, cycles);
    check(seen.size() >= 1 && seen[seen.size() - 1] == generation_model, "core did not end on the newest generation");
    check(seen.size() < 4, "no COMMIT was merged");
    for (int i = 1; i < seen.size(); i++) begin
      check(seen[i] > seen[i - 1], "generations reached the core out of order");
    end
    expect_status(1'b1);
    expect_staged();
  endtask

  task automatic test_graded();
    logic [31:0] value;
    int reads;
    count_enable = 1'b1;
    for (reads = 0; reads < 40; reads++) begin
      read_word(ADDRESS_GRADED, value);
      check(value[31:24] == 8'd0, "GRADED unlisted bits");
      check(value[23:16] == (value[7:0] ^ 8'h5A), $sformatf("GRADED snapshot torn: 0x%08h", value));
    end
    count_enable = 1'b0;
    hclk_cycles(12);
    read_word(ADDRESS_GRADED, value);
    check(value == {8'd0, core_framing_errors, core_record_count}, "GRADED does not settle to the core counts");
    $display("GRADED reads 0x%08h after %0d reads", value, reads);
  endtask

  task automatic test_core_reset();
    int cycles;
    logic [31:0] value;
    @(posedge core_clk);
    #10;
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    #10;
    check(!core_settings_valid, "core_settings_valid stays high in core reset");
    repeat (20) @(posedge core_clk);
    hclk_cycles(4);
    read_word(ADDRESS_STATUS, value);
    check(value[9] == 1'b0, "STATUS.core_ready high during core reset");
    @(posedge core_clk);
    #10;
    core_rst_n = 1'b1;
    wait_settled(40, cycles);
    $display("core reset alone: generation %0d taken again %0d hclk cycles after release", generation_model, cycles);
    expect_status(1'b1);
    hclk_cycles(12);
    expect_word(ADDRESS_GRADED, {8'd0, 8'h5A, 16'd0});
    expect_staged();
  endtask

  task automatic apply_hresetn(input int cycles);
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    monitor_enable = 1'b0;
    model_reset();
    hsel = 1'b1;
    haddr = ADDRESS_ID;
    htrans = 2'b10;
    hwrite = 1'b1;
    repeat (cycles) begin
      @(posedge hclk);
      #100;
      check(hreadyout && !hresp, "slave answers during hresetn");
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic test_hresetn(input int cycles);
    int settle;
    apply_hresetn(cycles);
    hresetn = 1'b1;
    check(dut.u_settings_cdc.pending, "pending low after hresetn");
    wait_settled(80, settle);
    monitor_enable = 1'b1;
    $display("hresetn of %0d cycles: default set taken %0d hclk cycles after release", cycles, settle);
    check(core_settings === SETTINGS_RESET, "core does not hold the default set after hresetn");
    test_reset_values();
    expect_status(1'b1);
  endtask

  // The write is in its address phase on the first rising edge with hresetn high.
  task automatic test_first_cycle_access();
    int settle;
    apply_hresetn(3);
    hresetn = 1'b1;
    write_word(ADDRESS_TAPS, 32'h0102_0304);
    expect_word(ADDRESS_TAPS, 32'h0102_0304);
    wait_settled(80, settle);
    monitor_enable = 1'b1;
    apply_hresetn(2);
    hresetn = 1'b1;
    read_word(ADDRESS_ID, settle);
    check(settle == 32'h564D_4701, "read in the first cycle after hresetn");
    wait_settled(80, settle);
    monitor_enable = 1'b1;
  endtask

  // hresetn just after a COMMIT, at several points of the transfer.
  task automatic test_hresetn_during_transfer();
    int settle;
    for (int delay = 0; delay < 6; delay++) begin
      write_word(ADDRESS_TAPS, 32'h0505_0505 + delay);
      write_word(ADDRESS_COMMIT, 32'd0);
      hclk_cycles(delay);
      apply_hresetn(1);
      hresetn = 1'b1;
      wait_settled(80, settle);
      check(core_settings === SETTINGS_RESET, $sformatf("hresetn %0d cycles into a transfer", delay));
      monitor_enable = 1'b1;
    end
  endtask

  // core reset just after a COMMIT, at several points of the transfer
  task automatic test_core_reset_during_transfer();
    int settle;
    for (int delay = 0; delay < 8; delay++) begin
      write_word(ADDRESS_THRESH, 32'h0100_0040 + delay);
      write_word(ADDRESS_COMMIT, 32'd0);
      repeat (delay) @(posedge core_clk);
      #10;
      core_rst_n = 1'b0;
      repeat (3 + delay) @(posedge core_clk);
      #10;
      core_rst_n = 1'b1;
      wait_settled(80, settle);
    end
    expect_status(1'b1);
  endtask

  // hresetn in the first cycle of an ERROR response: the slave is ready and OKAY from the next edge on.
  task automatic test_hresetn_during_error();
    int settle;
    hsel = 1'b1;
    haddr = ADDRESS_GRADED;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    check(!hreadyout && hresp, "no ERROR before hresetn");
    hresetn = 1'b0;
    monitor_enable = 1'b0;
    model_reset();
    repeat (3) begin
      @(posedge hclk);
      #100;
      check(hreadyout && !hresp, "slave not ready and OKAY during hresetn");
    end
    hresetn = 1'b1;
    wait_settled(80, settle);
    monitor_enable = 1'b1;
  endtask

  task automatic run_suite(input string name, input int commit_limit);
    $display("--- %s", name);
    test_commit(commit_limit);
    test_commit_while_pending(commit_limit + 16);
    test_graded();
    test_core_reset();
    test_core_reset_during_transfer();
    test_commit(commit_limit);
    test_hresetn(4);
  endtask

  initial begin
    int settle;
    model_reset();
    repeat (4) @(posedge hclk);
    #100;
    hresetn = 1'b1;
    repeat (3) @(posedge core_clk);
    #10;
    core_rst_n = 1'b1;
    wait_settled(80, settle);
    monitor_enable = 1'b1;

    $display("--- registers");
    test_reset_values();
    test_read_write();
    test_errors();
    test_pipelined();
    test_first_cycle_access();
    test_hresetn_during_error();

    // 900 MHz core, 200 MHz hclk
    run_suite("core 900 MHz", 16);
    test_hresetn_during_transfer();

    // core slower than hclk, and one close to it
    set_core_period(27_013);
    run_suite("core 37 MHz", 160);
    set_core_period(4_987);
    run_suite("core 200.5 MHz", 32);
    set_core_period(1_111);
    run_suite("core 900 MHz again", 16);

    $display("GRADED took %0d changed snapshots, the shortest held for %0d ps", snapshots_taken, shortest_hold);
    check(snapshots_taken >= 40, "too few snapshots to check their timing");
    if (errors != 0) begin
      $fatal(1, "vmg_config_tb FAIL with %0d errors", errors);
    end
    $display("vmg_config_tb PASS");
    $finish;
  end

  initial begin
    #20_000_000;
    $fatal(1, "vmg_config_tb FAIL: time-out");
  end

endmodule
