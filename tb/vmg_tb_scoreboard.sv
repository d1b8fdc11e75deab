// Record checker: expected records of each half, sequence and generation rules, record port handshake
module vmg_tb_scoreboard (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        smp_clk,
  input logic        smp_rst_n,
  input logic        smp_valid,
  input logic        smp_ready,
  input logic [31:0] beat_id,
  input logic [8:0]  beat_index,
  input logic        rec_valid,
  input logic        rec_ready,
  input logic [95:0] rec_data
);
  timeunit 1ns;
  timeprecision 1ps;
  import vmg_tb_pkg::*;

  // A set's records reach the output no sooner than one slot after the set reaches the core, because the core takes
  // its copy at a slot start and detection alone takes the whole slot.
  localparam int SLOT_CYCLES = 2048;

  logic [95:0] graded [CASES * CASE_CODEWORDS * SETS];
  logic [31:0] settings [4 * SETS];

  int errors = 0;
  bit checking = 0;
  longint cycle = 0;
  int reset_epoch = 0;
  int core_reset_edges = 0;

  // codewords on their way in
  codeword_t sent [int];
  int beats [int];
  int epoch [int];
  bit broken [int];

  // complete codewords waiting for their records
  expected_t expected [2][$];
  int sequence_number [2] = '{0, 0};
  int records = 0;
  int records_total = 0;
  int dropped = 0;
  int skipped = 0;
  int second_pass_records = 0;
  int grades [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
  bit keep_complete = 0;
  int bound_cycles = 0;
  bit check_pairs = 0;
  commit_t commits[$];
  longint pair_cycle [int];
  logic [95:0] last_record [int];
  int previous_half = -1;
  int previous_pair = -1;
  logic [6:0] previous_generation = '0;
  bit held_valid = 0;
  logic [95:0] held_data = '0;

  initial begin
    commit_t initial_set;
    for (int c = 0; c < CASES; c++)
      $readmemh($sformatf("%s/%s_expect.hex", CASES_DIRECTORY, case_name(c)), graded, c * CASE_CODEWORDS * SETS);
    $readmemh($sformatf("%s/settings.hex", CASES_DIRECTORY), settings);
    initial_set.generation = '0;
    initial_set.set = '0;
    initial_set.second_pass_marginal = 0;
    initial_set.issue_cycle = '0;
    initial_set.done_cycle = '0;
    commits.push_back(initial_set);
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR %0.3f ns: records: %s", $realtime, message);
  endtask

  // The cases hold the records with second_pass_marginal at 0, so the grade is worked out again for the committed bit.
  function automatic logic [95:0] graded_record(expected_t entry, int set, logic second_pass_marginal);
    logic [95:0] record;
    logic [31:0] thresh;
    record = graded[(entry.sample_case * CASE_CODEWORDS + entry.index) * SETS + set];
    thresh = settings[4 * set + 3];
    thresh[THRESH_SECOND_PASS_MARGINAL] = second_pass_marginal;
    record[1:0] = record_grade(record, thresh);
    return record;
  endfunction

  // The grade rule of the testbench must give every record of the cases with the bit at 0.
  task automatic check_case_grades(int sample_case, int count);
    logic [95:0] record;
    for (int n = 0; n < count; n++)
      for (int set = 0; set < SETS; set++) begin
        record = graded[(sample_case * CASE_CODEWORDS + n) * SETS + set];
        assert (record_grade(record, settings[4 * set + 3]) == record[1:0])
        else fail($sformatf("case %s codeword %0d set %0d: grade %0d, the rule gives %0d", case_name(sample_case), n,
                            set, record[1:0], record_grade(record, settings[4 * set + 3])));
      end
  endtask

  // Codewords
  task automatic declare(codeword_t codeword);
    sent[codeword.id] = codeword;
    beats[codeword.id] = 0;
    epoch[codeword.id] = reset_epoch;
    broken[codeword.id] = 0;
  endtask

  // A codeword is whole when every beat was taken in one reset epoch with no reset input asserted.
  task automatic beat_taken(int id, int index);
    codeword_t codeword;
    expected_t entry;
    if (!sent.exists(id))
      return;
    codeword = sent[id];
    if (index == 0)
      epoch[id] = reset_epoch;
    if (!core_rst_n || !smp_rst_n || epoch[id] != reset_epoch || beats[id] != index)
      broken[id] = 1;
    beats[id]++;
    if (index == codeword.length - 1) begin
      if (!broken[id] && codeword.fault == FAULT_NONE && codeword.length == BEATS) begin
        entry.id = codeword.id;
        entry.track = codeword.track;
        entry.sample_case = codeword.sample_case;
        entry.index = codeword.index;
        entry.pair = codeword.pair;
        entry.complete_cycle = cycle;
        entry.optional = 0;
        entry.late = 0;
        expected[codeword.half].push_back(entry);
      end
      sent.delete(id);
      beats.delete(id);
      epoch.delete(id);
      broken.delete(id);
    end
  endtask

  always @(posedge smp_clk)
    if (checking && smp_valid === 1'b1 && smp_ready === 1'b1)
      beat_taken(beat_id, beat_index);

  // Resets. Codewords complete before an smp reset may still sit in the FIFO, which the reset empties, so their
  // records become optional unless the test knows they reached a sample buffer.
  always @(negedge core_rst_n)
    reset_epoch++;

  always @(negedge smp_rst_n) begin
    reset_epoch++;
    if (!keep_complete)
      for (int half = 0; half < 2; half++)
        for (int i = 0; i < expected[half].size(); i++)
          expected[half][i].optional = 1;
  end

  task automatic drop_in_flight();
    for (int half = 0; half < 2; half++) begin
      dropped += expected[half].size();
      expected[half].delete();
      sequence_number[half] = 0;
    end
    records = 0;
    previous_half = -1;
  endtask

  // Settings generations
  task automatic commit_issued(logic [6:0] generation, int set, logic second_pass_marginal = 0);
    commit_t entry;
    entry.generation = generation;
    entry.set = 8'(set);
    entry.second_pass_marginal = second_pass_marginal;
    entry.issue_cycle = cycle;
    entry.done_cycle = 64'hFFFF_FFFF_FFFF_FFFF;
    commits.push_back(entry);
  endtask

  task automatic commit_done(logic [6:0] generation);
    for (int i = commits.size() - 1; i >= 0; i--)
      if (commits[i].generation == generation) begin
        if (commits[i].done_cycle > cycle)
          commits[i].done_cycle = cycle;
        break;
      end
  endtask

  // A generation fits a codeword when its commit was issued at least a slot before the record and no later commit had
  // reached the core before the codeword was complete, since the slot takes its copy after that. Returns the set, -1
  // when no commit allows the generation, or -2 with the record that the newest allowed commit would give.
  function automatic int settings_set(expected_t entry, logic [95:0] record, int half, output logic [95:0] wanted);
    logic [6:0] generation;
    logic [95:0] candidate;
    int result;
    generation = record_generation(record);
    result = -1;
    wanted = '0;
    for (int i = commits.size() - 1; i >= 0; i--) begin
      if (commits[i].generation != generation || commits[i].issue_cycle + SLOT_CYCLES > cycle)
        continue;
      if (i + 1 < commits.size() && commits[i + 1].done_cycle <= entry.complete_cycle)
        continue;
      candidate = fill_record(graded_record(entry, commits[i].set, commits[i].second_pass_marginal), entry.track,
                              16'(sequence_number[half]), generation);
      if (candidate == record) begin
        wanted = candidate;
        return int'(commits[i].set);
      end
      if (result == -1) begin
        wanted = candidate;
        result = -2;
      end
    end
    return result;
  endfunction

  // Records
  task automatic take_record(logic [95:0] record);
    int half;
    expected_t entry;
    logic [95:0] wanted;
    int set;
    bit matched;
    half = record[3];
    records++;
    records_total++;
    matched = 0;
    while (!matched && expected[half].size() > 0) begin
      entry = expected[half][0];
      set = settings_set(entry, record, half, wanted);
      if (set >= 0) begin
        matched = 1;
        void'(expected[half].pop_front());
        last_record[entry.id] = record;
        if (record[2])
          second_pass_records++;
        if (record[1:0] < 3)
          grades[record[1:0]][record[2]]++;
        if (check_pairs && half == 1 && entry.pair >= 0) begin
          assert (previous_half == 0 && entry.pair == previous_pair)
          else fail($sformatf("record of half 1 of pair %0d does not follow the one of half 0", entry.pair));
          assert (record_generation(record) == previous_generation)
          else fail($sformatf("pair %0d graded with generations %0d and %0d", entry.pair, previous_generation,
                              record_generation(record)));
        end
        if (half == 0 && entry.pair >= 0)
          pair_cycle[entry.pair] = cycle;
        previous_pair = entry.pair;
      end else if (entry.optional) begin
        skipped++;
        void'(expected[half].pop_front());
      end else begin
        if (set == -1)
          fail($sformatf("record of half %0d with generation %0d, which no commit allows for codeword %0d",
                         half, record_generation(record), entry.id));
        else
          fail($sformatf("record mismatch for codeword %0d (%s %0d)\n  got      %s\n  expected %s", entry.id,
                         case_name(entry.sample_case), entry.index, describe_record(record),
                         describe_record(wanted)));
        matched = 1;
        void'(expected[half].pop_front());
        previous_pair = -1;
      end
    end
    if (!matched)
      fail($sformatf("unexpected record: %s", describe_record(record)));
    previous_half = half;
    previous_generation = record_generation(record);
    sequence_number[half] = (sequence_number[half] + 1) % 65536;
  endtask

  // Record port. rec_valid must be low from the third edge after core_rst_n falls, which allows the two cycles
  // that the specification gives, and a record offered and not taken must stay unchanged.
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (checking) begin
      if (core_reset_edges >= 3)
        assert (rec_valid === 1'b0)
        else fail("rec_valid high during core reset");
      if (held_valid && core_rst_n)
        assert (rec_valid === 1'b1 && rec_data === held_data)
        else fail("record withdrawn or changed before rec_ready");
      if (rec_valid === 1'b1 && rec_ready === 1'b1)
        take_record(rec_data);
      if (core_reset_edges == 2)
        drop_in_flight();
      if (bound_cycles > 0)
        check_deadlines();
    end
    held_valid = core_rst_n && rec_valid === 1'b1 && rec_ready !== 1'b1;
    held_data = rec_data;
  end

  task automatic check_deadlines();
    for (int half = 0; half < 2; half++)
      for (int i = 0; i < expected[half].size(); i++)
        if (!expected[half][i].optional && !expected[half][i].late
            && cycle - expected[half][i].complete_cycle > longint'(bound_cycles)) begin
          fail($sformatf("no record within %0d cycles for codeword %0d of half %0d", bound_cycles,
                         expected[half][i].id, half));
          expected[half][i].late = 1;
        end
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int half = 0; half < 2; half++)
      for (int i = 0; i < expected[half].size(); i++)
        if (!expected[half][i].optional)
          count++;
    return count;
  endfunction

  task automatic report_outstanding();
    for (int half = 0; half < 2; half++)
      for (int i = 0; i < expected[half].size(); i++)
        if (!expected[half][i].optional)
          fail($sformatf("no record for codeword %0d (%s %0d) of half %0d, complete at cycle %0d",
                         expected[half][i].id, case_name(expected[half][i].sample_case), expected[half][i].index,
                         half, expected[half][i].complete_cycle));
  endtask

endmodule
