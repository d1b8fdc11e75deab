// Unit testbench of ldpc_decoder against vectors from ldpc_reference.py
module ldpc_decoder_tb;

  localparam int CASES = 16;
  localparam int WORDS = 128;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fill_write = 1'b0;
  logic         fill_set = 1'b0;
  logic [6:0]   fill_address = '0;
  logic [255:0] fill_data = '0;
  logic         start = 1'b0;
  logic         start_set = 1'b0;
  logic [1:0]   start_active = '0;
  logic [2:0]   offset = '0;
  logic         busy;
  logic         hist_valid;
  logic         hist_first;
  logic         hist_half;
  logic [223:0] hist_magnitude;
  logic         pass_done;
  logic         pass_half;
  logic         pass_second;
  logic         pass_last;
  logic [7:0]   pass_unsat;

  always #5 clk = ~clk;

  ldpc_decoder u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .fill_write     (fill_write),
    .fill_set       (fill_set),
    .fill_address   (fill_address),
    .fill_data      (fill_data),
    .start          (start),
    .start_set      (start_set),
    .start_active   (start_active),
    .offset         (offset),
    .busy           (busy),
    .hist_valid     (hist_valid),
    .hist_first     (hist_first),
    .hist_half      (hist_half),
    .hist_magnitude (hist_magnitude),
    .pass_done      (pass_done),
    .pass_half      (pass_half),
    .pass_second    (pass_second),
    .pass_last      (pass_last),
    .pass_unsat     (pass_unsat)
  );

  // vectors
  int           case_count;
  int           case_set [CASES];
  int           case_active [CASES];
  int           case_offset [CASES];
  logic [255:0] fill_words [CASES][WORDS];
  logic [255:0] final_words [CASES][WORDS];
  logic [11:0]  pass_expected [CASES][$];
  logic [225:0] hist_expected [CASES][$];

  task automatic read_vectors(input string path);
    int           file;
    int           code;
    int           fields;
    int           wanted;
    int           number;
    int           a;
    int           b;
    int           c;
    int           d;
    logic [255:0] wide;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    case_count = 0;
    for (int i = 0; i < CASES; i++) begin
      pass_expected[i].delete();
      hist_expected[i].delete();
    end
    number = -1;
    forever begin
      if ($fscanf(file, "%d", code) != 1) begin
        $fatal(1, "%s ends without its end line", path);
      end
      if (code == 9) begin
        break;
      end
      if (code != 1 && number < 0) begin
        $fatal(1, "%s starts without a case line", path);
      end
      case (code)
        1: begin
          fields = $fscanf(file, "%d %d %d %d", a, b, c, d);
          wanted = 4;
          number = d;
          if (number != case_count || number >= CASES) begin
            $fatal(1, "case %0d out of order in %s", number, path);
          end
          case_set[number] = a;
          case_active[number] = b;
          case_offset[number] = c;
          case_count++;
        end
        2: begin
          fields = $fscanf(file, "%h %h", a, wide);
          wanted = 2;
          fill_words[number][a] = wide;
        end
        3: begin
          fields = $fscanf(file, "%d %d %d %d", a, b, c, d);
          wanted = 4;
          pass_expected[number].push_back({a[0], b[0], c[0], 1'b0, d[7:0]});
        end
        4: begin
          fields = $fscanf(file, "%d %d %h", a, b, wide);
          wanted = 3;
          hist_expected[number].push_back({a[0], b[0], wide[223:0]});
        end
        5: begin
          fields = $fscanf(file, "%h %h", a, wide);
          wanted = 2;
          final_words[number][a] = wide;
        end
        default: $fatal(1, "unknown line code %0d in %s", code, path);
      endcase
      if (fields != wanted) begin
        $fatal(1, "short line of code %0d in %s", code, path);
      end
    end
    $fclose(file);
  endtask

  // posterior macro contents
  function automatic logic [255:0] posterior_word(input int set_index, input int address);
    logic [255:0] word;
    if (set_index == 0) begin
      word = {u_dut.u_posterior.g_set[0].g_macro[3].u_ram.u_macro.mem[address],
              u_dut.u_posterior.g_set[0].g_macro[2].u_ram.u_macro.mem[address],
              u_dut.u_posterior.g_set[0].g_macro[1].u_ram.u_macro.mem[address],
              u_dut.u_posterior.g_set[0].g_macro[0].u_ram.u_macro.mem[address]};
    end else begin
      word = {u_dut.u_posterior.g_set[1].g_macro[3].u_ram.u_macro.mem[address],
              u_dut.u_posterior.g_set[1].g_macro[2].u_ram.u_macro.mem[address],
              u_dut.u_posterior.g_set[1].g_macro[1].u_ram.u_macro.mem[address],
              u_dut.u_posterior.g_set[1].g_macro[0].u_ram.u_macro.mem[address]};
    end
    return word;
  endfunction

  // cycle count and error count
  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // result streams
  int     current_case = -1;
  int     hist_seen;
  int     pass_seen;
  int     first_passes;
  int     flushes;
  longint pass_cycles [$];

  always @(posedge clk) begin
    if (rst_n && hist_valid) begin
      if (current_case < 0 || hist_expected[current_case].size() == 0) begin
        $error("unexpected hist word at cycle %0d", cycle);
        errors++;
      end else begin
        logic [225:0] expected;
        expected = hist_expected[current_case].pop_front();
        if ({hist_half, hist_first, hist_magnitude} !== expected) begin
          $error("case %0d hist word %0d: got half %0d first %0d %h, expected half %0d first %0d %h", current_case,
                 hist_seen, hist_half, hist_first, hist_magnitude, expected[225], expected[224], expected[223:0]);
          errors++;
        end
        hist_seen++;
      end
    end
    if (rst_n && pass_done) begin
      if (current_case < 0 || pass_expected[current_case].size() == 0) begin
        $error("unexpected pass_done at cycle %0d", cycle);
        errors++;
      end else begin
        logic [11:0] expected;
        expected = pass_expected[current_case].pop_front();
        if ({pass_half, pass_second, pass_last, 1'b0, pass_unsat} !== expected) begin
          $error("case %0d pass %0d: got half %0d second %0d last %0d unsat %0d, expected %0d %0d %0d %0d",
                 current_case, pass_seen, pass_half, pass_second, pass_last, pass_unsat, expected[11],
                 expected[10], expected[9], expected[7:0]);
          errors++;
        end
        pass_seen++;
        pass_cycles.push_back(cycle);
        if (!pass_second) begin
          first_passes++;
        end
        if (pass_last && !pass_second) begin
          flushes++;
        end
      end
    end
  end

  // decode length, from the edge that takes start to the first edge that sees busy low
  longint start_cycle;
  longint idle_cycle;
  logic   busy_seen = 1'b0;

  always @(posedge clk) begin
    busy_seen <= busy;
    if (start && !busy) begin
      start_cycle = cycle;
    end
    if (busy_seen && !busy) begin
      idle_cycle = cycle;
    end
  end

  // posterior order: every read of an address after the first waits for the write of the layer before
  int     read_count [WORDS];
  int     write_count [WORDS];
  longint write_cycle [WORDS];
  longint closest_read = 1000;
  longint layer_starts [$];
  int     layer_halves [$];

  always @(posedge clk) begin
    if (start && !busy) begin
      for (int a = 0; a < WORDS; a++) begin
        read_count[a] = 0;
        write_count[a] = 0;
      end
      layer_starts.delete();
      layer_halves.delete();
    end
    if (rst_n && u_dut.read_valid) begin
      int a;
      a = int'({u_dut.read_half, u_dut.read_column});
      if (u_dut.read_column == 6'd0) begin
        layer_starts.push_back(cycle);
        layer_halves.push_back(int'(u_dut.read_half));
      end
      if (write_count[a] != read_count[a]) begin
        $error("word %0d read at cycle %0d before the layer before it wrote it", a, cycle);
        errors++;
      end
      if (write_count[a] > 0 && cycle - write_cycle[a] < closest_read) begin
        closest_read = cycle - write_cycle[a];
      end
      read_count[a]++;
    end
    if (rst_n && u_dut.a3_valid) begin
      int a;
      a = int'({u_dut.a3_half, u_dut.a3_column});
      if (read_count[a] != write_count[a] + 1) begin
        $error("word %0d written at cycle %0d without its read", a, cycle);
        errors++;
      end
      write_count[a]++;
      write_cycle[a] = cycle;
    end
  end

  // Stage clocks: no pulse while the decoder is idle, and in each decode one pulse for every column that the stage
  // passes on. A clean first pass drops the speculative pass with its last column in S1, and that column never
  // reaches S2.
  localparam int STAGES = 10;
  localparam string STAGE_NAMES [STAGES] = '{"s0", "s1", "s2", "a0", "a1", "sign_write", "a2", "hist", "count",
                                              "total"};

  logic [STAGES-1:0] stage_clocks;
  int                pulses [STAGES];
  longint            pulses_total [STAGES];

  assign stage_clocks = {u_dut.total_clk, u_dut.count_clk, u_dut.hist_clk, u_dut.a2_clk, u_dut.sign_write_clk,
                         u_dut.a1_clk, u_dut.a0_clk, u_dut.s2_clk, u_dut.s1_clk, u_dut.s0_clk};

  for (genvar g = 0; g < STAGES; g++) begin : g_stage_clock
    always @(posedge stage_clocks[g]) begin
      if (rst_n && !busy) begin
        $error("%s clock pulsed at cycle %0d while the decoder was idle", STAGE_NAMES[g], cycle);
        errors++;
      end
      pulses[g]++;
      pulses_total[g]++;
    end
  end

  // Sign macro accesses: each macro is enabled only in a cycle that writes it (first pass) or reads it (second
  // pass), so the two together see one access for every posterior read
  int sign_accesses;

  always @(posedge clk) begin
    if (start && !busy) begin
      for (int g = 0; g < STAGES; g++) begin
        pulses[g] = 0;
      end
      sign_accesses = 0;
    end else if (rst_n) begin
      sign_accesses += int'(u_dut.g_layer_parity[0].u_sign.enable) + int'(u_dut.g_layer_parity[1].u_sign.enable);
    end
  end

  task automatic check_stage_clocks(input int number);
    int reads;
    int writes;
    int expected [STAGES];

    reads = 0;
    writes = 0;
    for (int a = 0; a < WORDS; a++) begin
      reads += read_count[a];
      writes += write_count[a];
    end
    expected = '{reads, reads, reads - flushes, writes, writes, 256 * first_passes, writes, hist_seen, writes / 64,
                 writes / 64};
    for (int g = 0; g < STAGES; g++) begin
      if (pulses[g] != expected[g]) begin
        $error("case %0d: %s clock pulsed %0d times, expected %0d", number, STAGE_NAMES[g], pulses[g], expected[g]);
        errors++;
      end
    end
    if (sign_accesses != reads) begin
      $error("case %0d: the sign macros were enabled in %0d cycles, expected %0d", number, sign_accesses, reads);
      errors++;
    end
  endtask

  // single-port macros see one request a cycle, and fill never meets a decoder write
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_n && u_dut.a3_valid && u_dut.decode_set == p[0] && fill_write && fill_set == p[0]) begin
        $error("fill and decoder write set %0d at cycle %0d", p, cycle);
        errors++;
      end
    end
    if (u_dut.g_layer_parity[0].difference_write && u_dut.g_layer_parity[0].difference_read ||
        u_dut.g_layer_parity[1].difference_write && u_dut.g_layer_parity[1].difference_read) begin
      $error("difference macro read and written at cycle %0d", cycle);
      errors++;
    end
    if (u_dut.g_layer_parity[0].sign_write && u_dut.g_layer_parity[0].sign_read ||
        u_dut.g_layer_parity[1].sign_write && u_dut.g_layer_parity[1].sign_read) begin
      $error("sign macro read and written at cycle %0d", cycle);
      errors++;
    end
  end

  // fill port, one word every other cycle
  task automatic fill(input int number, input int set_index);
    for (int a = 0; a < WORDS; a++) begin
      @(negedge clk);
      fill_write = 1'b1;
      fill_set = set_index[0];
      fill_address = a[6:0];
      fill_data = fill_words[number][a];
      @(negedge clk);
      fill_write = 1'b0;
    end
  endtask

  task automatic check_posterior(input int number);
    int mismatches;
    mismatches = 0;
    for (int a = 0; a < WORDS; a++) begin
      if (posterior_word(case_set[number], a) !== final_words[number][a]) begin
        if (mismatches < 4) begin
          $error("case %0d posterior word %0d: got %h, expected %h", number, a,
                 posterior_word(case_set[number], a), final_words[number][a]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
  endtask

  // one decode, with the next case filled into the other set meanwhile
  task automatic decode(input int number, output longint cycles);
    @(negedge clk);
    current_case = number;
    hist_seen = 0;
    pass_seen = 0;
    first_passes = 0;
    flushes = 0;
    start = 1'b1;
    start_set = case_set[number][0];
    start_active = case_active[number][1:0];
    offset = case_offset[number][2:0];
    @(negedge clk);
    start = 1'b0;
    start_set = 1'b0;
    start_active = 2'd0;
    fork
      begin
        if (number + 1 < case_count) begin
          fill(number + 1, case_set[number + 1]);
        end
      end
      begin
        @(negedge clk);
        while (busy) begin
          @(negedge clk);
        end
      end
    join
    repeat (8) @(negedge clk);
    cycles = idle_cycle - start_cycle;
    if (pass_expected[number].size() != 0 || hist_expected[number].size() != 0) begin
      $error("case %0d: %0d passes and %0d hist words missing", number, pass_expected[number].size(),
             hist_expected[number].size());
      errors++;
    end
    check_posterior(number);
    check_stage_clocks(number);
  endtask

  // cycles of one decode, counted from the cycle after start
  task automatic report(input int number, input longint cycles, input bit ok);
    string  line;
    longint origin;
    origin = layer_starts.size() > 0 ? layer_starts[0] - 1 : 0;
    line = $sformatf("case %0d active %0d offset %0d: %0d cycles to idle, passes end at", number, case_active[number],
                     case_offset[number], cycles);
    foreach (pass_cycles[i]) begin
      line = {line, $sformatf(" %0d", pass_cycles[i] - origin)};
    end
    line = {line, ", layers start at"};
    foreach (layer_starts[i]) begin
      line = {line, $sformatf(" %0d", layer_starts[i] - origin)};
      if (i > 0 && layer_halves[i] == layer_halves[i - 1] && layer_starts[i] - layer_starts[i - 1] != 71) begin
        $error("case %0d: layer %0d starts %0d cycles after the one before", number, i,
               layer_starts[i] - layer_starts[i - 1]);
        errors++;
        ok = 1'b0;
      end
    end
    $display("%s, %s", line, ok ? "ok" : "FAILED");
  endtask

  initial begin
    string  path;
    string  line;
    longint cycles;
    int     errors_before;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/decoder/vectors.txt";
    end
    read_vectors(path);
    if (case_count == 0) begin
      $fatal(1, "no cases in %s", path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy !== 1'b0 || hist_valid !== 1'b0 || pass_done !== 1'b0) begin
      $error("control outputs not idle after reset");
      errors++;
    end

    // cases back to back
    fill(0, case_set[0]);
    for (int number = 0; number < case_count; number++) begin
      errors_before = errors;
      pass_cycles.delete();
      decode(number, cycles);
      report(number, cycles, errors == errors_before);
    end

    // core reset in mid-decode, then the same case again from a fresh fill
    current_case = -1;
    @(negedge clk);
    start = 1'b1;
    start_set = case_set[0][0];
    start_active = case_active[0][1:0];
    offset = case_offset[0][2:0];
    @(negedge clk);
    start = 1'b0;
    repeat (150) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (busy !== 1'b0 || hist_valid !== 1'b0 || pass_done !== 1'b0) begin
      $error("decoder still active in reset");
      errors++;
    end
    rst_n = 1'b1;
    read_vectors(path);
    case_count = 1;
    fill(0, case_set[0]);
    errors_before = errors;
    pass_cycles.delete();
    decode(0, cycles);
    $display("after a core reset in mid-decode:");
    report(0, cycles, errors == errors_before);

    $display("closest read after a write of the same word: %0d cycles", closest_read);
    line = "stage clock pulses over the run:";
    for (int g = 0; g < STAGES; g++) begin
      line = {line, $sformatf(" %s %0d", STAGE_NAMES[g], pulses_total[g])};
    end
    $display("%s, in %0d cycles", line, cycle);
    if (closest_read < 1) begin
      $error("a word was read in the cycle it was written");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ldpc_decoder_tb");
    end else begin
      $display("FAIL ldpc_decoder_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
