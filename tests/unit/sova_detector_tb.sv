// Unit testbench of sova_detector and llr_packer against vectors from sova_reference.py
module sova_detector_tb;

  parameter int WINDOW = vmg_pkg::RELIABILITY_WINDOW;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [23:0]       taps = '0;
  logic              in_valid = 1'b0;
  logic              in_first = 1'b0;
  logic signed [5:0] in_sample = '0;
  logic              out_valid;
  logic              out_first;
  logic signed [7:0] out_llr;
  logic              word_valid;
  logic [5:0]        word_column;
  logic [255:0]      word_data;
  logic              word_last;

  always #5 clk = ~clk;

  sova_detector #(
    .WINDOW (WINDOW)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .taps      (taps),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_sample (in_sample),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_llr   (out_llr)
  );

  llr_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .run         (1'b1),
    .in_valid    (out_valid),
    .in_first    (out_first),
    .in_llr      (out_llr),
    .word_valid  (word_valid),
    .word_column (word_column),
    .word_data   (word_data),
    .word_last   (word_last)
  );

  // vectors
  int latency;

  typedef struct {
    bit          reset;
    bit          valid;
    bit          first;
    logic [5:0]  sample;
    logic [23:0] taps;
    logic [7:0]  llr;
    bit          known;
    int          ordinal;
  } line_t;

  typedef struct {
    logic [5:0]   column;
    bit           last;
    logic [255:0] data;
  } word_t;

  line_t stimulus [$];
  word_t expected_words [$];
  int    same_first [$];
  int    same_second [$];
  int    last_reset [$];

  task automatic load(input string folder);
    int           fd;
    int           window;
    int           reset;
    int           valid;
    int           first;
    int           sample;
    int           tap_word;
    int           llr;
    int           known;
    int           column;
    int           last;
    logic [255:0] data;
    int           first_ordinal;
    int           second_ordinal;
    int           ordinal = -1;
    int           latest = -1;

    fd = $fopen({folder, "/settings.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/settings.txt", folder);
    if ($fscanf(fd, "%d %d", window, latency) != 2) $fatal(1, "settings.txt unreadable");
    $fclose(fd);
    if (window != WINDOW || latency != u_dut.LATENCY) begin
      $fatal(1, "vectors made for window %0d latency %0d, design has %0d and %0d", window, latency, WINDOW, u_dut.LATENCY);
    end

    fd = $fopen({folder, "/stimulus.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/stimulus.txt", folder);
    while ($fscanf(fd, "%h %h %h %h %h %h %h", reset, valid, first, sample, tap_word, llr, known) == 7) begin
      line_t line;
      if (valid != 0 && first != 0 && reset == 0) ordinal++;
      if (reset != 0) latest = stimulus.size();
      line.reset = reset[0];
      line.valid = valid[0];
      line.first = first[0];
      line.sample = sample[5:0];
      line.taps = tap_word[23:0];
      line.llr = llr[7:0];
      line.known = known[0];
      line.ordinal = ordinal;
      stimulus.push_back(line);
      last_reset.push_back(latest);
    end
    if (!$feof(fd)) $fatal(1, "stimulus.txt: unparsed line %0d", stimulus.size() + 1);
    $fclose(fd);

    fd = $fopen({folder, "/words.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/words.txt", folder);
    while ($fscanf(fd, "%h %h %h", column, last, data) == 3) begin
      word_t word;
      word.column = column[5:0];
      word.last = last[0];
      word.data = data;
      expected_words.push_back(word);
    end
    if (!$feof(fd)) $fatal(1, "words.txt: unparsed line %0d", expected_words.size() + 1);
    $fclose(fd);

    fd = $fopen({folder, "/same.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/same.txt", folder);
    while ($fscanf(fd, "%d %d", first_ordinal, second_ordinal) == 2) begin
      same_first.push_back(first_ordinal);
      same_second.push_back(second_ordinal);
    end
    $fclose(fd);

    if (stimulus.size() == 0 || expected_words.size() == 0 || same_first.size() == 0) begin
      $fatal(1, "empty vectors in %s", folder);
    end
  endtask

  // checks
  int           errors = 0;
  int           checked_llrs = 0;
  int           checked_words = 0;
  int           word_index = 0;
  bit           hold_check = 1'b0;
  logic [255:0] held_data;
  logic [5:0]   held_column;
  int           llr_ordinal [$];
  logic [7:0]   llr_value [$];

  task automatic report(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic check_detector(input int cycle);
    int line = cycle - latency;
    bit dropped = line < 0 || last_reset[cycle - 1] >= line;
    bit expect_valid = dropped ? 1'b0 : stimulus[line].valid;
    bit expect_first = dropped ? 1'b0 : stimulus[line].valid && stimulus[line].first;

    if (out_valid !== expect_valid || out_first !== expect_first) begin
      report($sformatf("line %0d: out_valid %b out_first %b, expected %b %b", line, out_valid, out_first,
                       expect_valid, expect_first));
      return;
    end
    if (!expect_valid) return;
    if (!stimulus[line].known) begin
      report($sformatf("line %0d: vectors give no LLR for a bit that leaves the detector", line));
      return;
    end
    if (out_llr !== stimulus[line].llr) begin
      report($sformatf("line %0d: out_llr %0d, expected %0d", line, out_llr, $signed(stimulus[line].llr)));
    end
    checked_llrs++;
    llr_ordinal.push_back(stimulus[line].ordinal);
    llr_value.push_back(out_llr);
  endtask

  task automatic check_packer(input int cycle);
    if (hold_check && last_reset[cycle - 1] != cycle - 1) begin
      if (word_data !== held_data || word_column !== held_column) report("packed word not held after word_valid");
    end
    hold_check = 1'b0;
    if (word_valid !== 1'b1) return;
    if (word_index >= expected_words.size()) begin
      report("more packed words than expected");
      return;
    end
    if (word_column !== expected_words[word_index].column || word_last !== expected_words[word_index].last
        || word_data !== expected_words[word_index].data) begin
      report($sformatf("word %0d: column %0d last %b, expected column %0d last %b%s", word_index, word_column,
                       word_last, expected_words[word_index].column, expected_words[word_index].last,
                       word_data !== expected_words[word_index].data ? ", data differs" : ""));
    end
    word_index++;
    checked_words++;
    hold_check = 1'b1;
    held_data = word_data;
    held_column = word_column;
  endtask

  task automatic check_same();
    for (int p = 0; p < same_first.size(); p++) begin
      logic [7:0] first_llrs [$];
      logic [7:0] second_llrs [$];
      for (int i = 0; i < llr_ordinal.size(); i++) begin
        if (llr_ordinal[i] == same_first[p]) first_llrs.push_back(llr_value[i]);
        if (llr_ordinal[i] == same_second[p]) second_llrs.push_back(llr_value[i]);
      end
      if (first_llrs.size() == 0 || first_llrs != second_llrs) begin
        report($sformatf("codewords %0d and %0d: LLRs differ (%0d and %0d bits)", same_first[p], same_second[p],
                         first_llrs.size(), second_llrs.size()));
      end
    end
  endtask

  // run
  initial begin
    string folder;

    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "give +vectors=FOLDER");
    load(folder);

    // inputs change 1 ns after the edge and outputs are read at the falling edge, so the bench never races the design
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < stimulus.size() + latency; cycle++) begin
      #1;
      if (cycle < stimulus.size()) begin
        rst_n = !stimulus[cycle].reset;
        in_valid = stimulus[cycle].valid;
        in_first = stimulus[cycle].first;
        in_sample = stimulus[cycle].sample;
        taps = stimulus[cycle].taps;
      end else begin
        rst_n = 1'b1;
        in_valid = 1'b0;
        in_first = 1'b0;
        last_reset.push_back(last_reset[cycle - 1]);
      end
      @(negedge clk);
      check_detector(cycle);
      check_packer(cycle);
      @(posedge clk);
    end
    check_same();
    if (word_index != expected_words.size()) report($sformatf("%0d of %0d packed words seen", word_index,
                                                              expected_words.size()));

    $display("window %0d latency %0d: %0d cycles, %0d LLRs, %0d words, %0d codeword pairs, %0d errors", WINDOW,
             latency, stimulus.size(), checked_llrs, checked_words, same_first.size(), errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
