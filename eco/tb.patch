--- a/tb/vmg_tb.sv
+++ b/tb/vmg_tb.sv
@@ -249,6 +249,7 @@
           case_size[c] = n + 1;
       assert (case_size[c] == expected_size[c])
       else fail($sformatf("case %s: %0d codewords, expected %0d", case_name(c), case_size[c], expected_size[c]));
+      scoreboard.check_case_grades(c, case_size[c]);
     end
     foreach (settings[i])
       settings[i] = '0;
@@ -368,11 +369,18 @@
   endtask
 
   // Registers
-  task automatic write_settings(int set);
+  function automatic logic [31:0] thresh_value(int set, logic second_pass_marginal);
+    logic [31:0] value;
+    value = settings[4 * set + 3];
+    value[THRESH_SECOND_PASS_MARGINAL] = second_pass_marginal;
+    return value;
+  endfunction
+
+  task automatic write_settings(int set, logic second_pass_marginal = 0);
     ahb.add(1, ADDRESS_TAPS, settings[4 * set]);
     ahb.add(1, ADDRESS_OFFSET, settings[4 * set + 1]);
     ahb.add(1, ADDRESS_BINS, settings[4 * set + 2]);
-    ahb.add(1, ADDRESS_THRESH, settings[4 * set + 3]);
+    ahb.add(1, ADDRESS_THRESH, thresh_value(set, second_pass_marginal));
     ahb.execute();
   endtask
 
@@ -390,12 +398,14 @@
     scoreboard.commit_done(wanted);
   endtask
 
-  task automatic commit(int set);
+  task automatic commit(int set, logic second_pass_marginal = 0);
     longint start;
-    write_settings(set);
+    write_settings(set, second_pass_marginal);
     generation = generation + 1;
-    scoreboard.commit_issued(generation, set);
-    ahb.write(ADDRESS_COMMIT, 32'h1);
+    scoreboard.commit_issued(generation, set, second_pass_marginal);
+
+    // hwdata[31] of the COMMIT is the opposite of the staged bit, which it must not change
+    ahb.write(ADDRESS_COMMIT, {!second_pass_marginal, 31'h1});
     start = hclk_cycle;
     wait_commit(generation, start);
   endtask
@@ -449,9 +459,10 @@
 
   // Tests
 
-  // Sustained traffic at 225 MHz, the halves interleaved beat by beat
+  // Sustained traffic at 225 MHz, the halves interleaved beat by beat, with second-pass codewords graded marginal
   task automatic test_workload();
     int figure;
+    commit(0, 1);
     scoreboard.check_pairs = 1;
     stream(CASE_WORKLOAD, 0, 32, 1, 0);
     steady_window(source.taken);
@@ -549,7 +560,7 @@
     // hresetn in mid-traffic after a commit, then a write in the first cycle after it
     base = source.taken;
     stream(CASE_WORKLOAD, 8, 10);
-    commit(1);
+    commit(1, 1);
     wait_taken(base + 3 * PAIR_BEATS + 50);
     ahb.assert_reset();
     generation = '0;
@@ -693,6 +704,8 @@
     logic [31:0] rw_address [4] = '{ADDRESS_TAPS, ADDRESS_OFFSET, ADDRESS_BINS, ADDRESS_THRESH};
     logic [31:0] rw_mask [4] = '{TAPS_MASK, OFFSET_MASK, BINS_MASK, THRESH_MASK};
     logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
+    logic [11:0] other_address [7] = '{ADDRESS_ID, ADDRESS_TAPS, ADDRESS_OFFSET, ADDRESS_BINS, ADDRESS_COMMIT,
+                                       ADDRESS_STATUS, ADDRESS_GRADED};
     logic [6:0] earlier;
     longint start;
     int base;
@@ -715,6 +728,50 @@
       end
     write_settings(0);
 
+    // THRESH bit 31 alone, then bit 31 at every other address while THRESH holds 1 there
+    ahb.write(ADDRESS_THRESH, 32'h8000_0000);
+    ahb.check(ADDRESS_THRESH, 32'h8000_0000);
+    foreach (other_address[a])
+      ahb.check(other_address[a], 32'h0, 32'h8000_0000);
+    foreach (rw_address[r])
+      if (rw_address[r] != ADDRESS_THRESH)
+        ahb.write(rw_address[r][11:0], 32'h7FFF_FFFF);
+    ahb.check(ADDRESS_THRESH, 32'h8000_0000);
+    ahb.write(ADDRESS_THRESH, 32'h7FFF_FFFF);
+    ahb.check(ADDRESS_THRESH, 32'h0FFF_0FFF);
+
+    // hwdata[31] is read only at THRESH, also in erring, idle and deselected transfers
+    ahb.write(ADDRESS_THRESH, 32'h0);
+    foreach (rw_address[r])
+      if (rw_address[r] != ADDRESS_THRESH)
+        ahb.add(1, rw_address[r][11:0], 32'h8000_0000);
+    ahb.add(1, ADDRESS_ID, 32'hFFFF_FFFF, 3'd2, 1);
+    ahb.add(1, ADDRESS_STATUS, 32'hFFFF_FFFF, 3'd2, 1);
+    ahb.add(1, 12'h020, 32'hFFFF_FFFF, 3'd2, 1);
+    ahb.add(1, ADDRESS_THRESH, 32'hFFFF_FFFF, 3'd1, 1);
+    ahb.add(1, ADDRESS_THRESH, 32'hFFFF_FFFF, 3'd2, 0, 1);
+    ahb.add(1, ADDRESS_THRESH, 32'hFFFF_FFFF, 3'd2, 0, 0, 1, 1);
+    ahb.add(0, ADDRESS_THRESH, 32'h0);
+    ahb.execute();
+    assert (ahb.read_data[ahb.read_data.size() - 1] == 32'h0)
+    else fail($sformatf("THRESH 0x%08h after bit 31 written elsewhere", ahb.read_data[ahb.read_data.size() - 1]));
+    ahb.check(ADDRESS_TAPS, 32'h0);
+    ahb.check(ADDRESS_OFFSET, 32'h0);
+    ahb.check(ADDRESS_BINS, 32'h0);
+
+    // back to back: bit 31 with the thresholds, read at once, then cleared with them kept
+    ahb.add(1, ADDRESS_THRESH, thresh_value(1, 1));
+    ahb.add(0, ADDRESS_THRESH, 32'h0);
+    ahb.add(0, ADDRESS_BINS, 32'h0);
+    ahb.add(1, ADDRESS_THRESH, thresh_value(1, 0));
+    ahb.add(0, ADDRESS_THRESH, 32'h0);
+    ahb.execute();
+    assert (ahb.read_data[1] == thresh_value(1, 1) && ahb.read_data[2] == 32'h0
+            && ahb.read_data[4] == thresh_value(1, 0))
+    else fail($sformatf("THRESH back to back: 0x%08h 0x%08h 0x%08h", ahb.read_data[1], ahb.read_data[2],
+                        ahb.read_data[4]));
+    write_settings(0);
+
     // ERROR responses, idle transfers and transfers to another slave change nothing
     ahb.add(1, ADDRESS_ID, 32'h0, 3'd2, 1);
     ahb.add(1, ADDRESS_STATUS, 32'hFFFF_FFFF, 3'd2, 1);
@@ -829,7 +886,7 @@
     ahb.write(ADDRESS_TAPS, settings[4 * 2]);
     ahb.write(ADDRESS_THRESH, settings[4 * 2 + 3]);
     wait_records(base + 7);
-    commit(1);
+    commit(1, 1);
     wait_records(base + 14);
     commit(2);
     wait_records(base + 20);
@@ -906,6 +963,243 @@
     check_graded();
   endtask
 
+  // Codewords that need a second pass and end good under set 0, as case and index for each half
+  localparam int SECOND_PASS_GOOD_0 [6] = '{CASE_WORKLOAD * CASE_CODEWORDS + 0, CASE_WORKLOAD * CASE_CODEWORDS + 4,
+                                           CASE_WORKLOAD * CASE_CODEWORDS + 14, CASE_WORKLOAD * CASE_CODEWORDS + 28,
+                                           CASE_SECOND * CASE_CODEWORDS + 0, CASE_SECOND * CASE_CODEWORDS + 2};
+  localparam int SECOND_PASS_GOOD_1 [4] = '{CASE_WORKLOAD * CASE_CODEWORDS + 3, CASE_WORKLOAD * CASE_CODEWORDS + 25,
+                                           CASE_SECOND * CASE_CODEWORDS + 5, CASE_SECOND * CASE_CODEWORDS + 7};
+
+  // Pairs of those codewords, which set 0 grades good with second_pass_marginal at 0 and marginal with it at 1
+  task automatic stream_second_pass(int pairs, int pair_base = -1);
+    int word;
+    stream_ids.delete();
+    for (int p = 0; p < pairs; p++) begin
+      word = SECOND_PASS_GOOD_0[p % 6];
+      send(codeword(word / CASE_CODEWORDS, word % CASE_CODEWORDS, pair_base < 0 ? -1 : pair_base + p));
+      word = SECOND_PASS_GOOD_1[p % 4];
+      send(codeword(word / CASE_CODEWORDS, word % CASE_CODEWORDS, pair_base < 0 ? -1 : pair_base + p));
+    end
+  endtask
+
+  // Records of each grade, without and with a second pass, since mark_grades
+  int grades_marked [3][2];
+
+  task automatic mark_grades();
+    for (int g = 0; g < 3; g++)
+      for (int p = 0; p < 2; p++)
+        grades_marked[g][p] = scoreboard.grades[g][p];
+  endtask
+
+  function automatic int graded(logic [1:0] grade, bit second_pass);
+    return scoreboard.grades[grade][second_pass] - grades_marked[grade][second_pass];
+  endfunction
+
+  // Counts of good, marginal and rewrite records with a second pass, then without one. A count of -1 is not checked.
+  task automatic check_grades(string step, int second_pass [3], int one_pass [3]);
+    $display("%s: %0d good, %0d marginal, %0d rewrite after a second pass, %0d, %0d, %0d in one", step,
+             graded(GRADE_GOOD, 1), graded(GRADE_MARGINAL, 1), graded(GRADE_REWRITE, 1), graded(GRADE_GOOD, 0),
+             graded(GRADE_MARGINAL, 0), graded(GRADE_REWRITE, 0));
+    for (int g = 0; g < 3; g++)
+      assert ((second_pass[g] < 0 || graded(2'(g), 1) == second_pass[g])
+              && (one_pass[g] < 0 || graded(2'(g), 0) == one_pass[g]))
+      else fail($sformatf("%s: %0d and %0d records of grade %0d with and without a second pass, expected %0d and %0d",
+                          step, graded(2'(g), 1), graded(2'(g), 0), g, second_pass[g], one_pass[g]));
+  endtask
+
+  // Grades with second_pass_marginal, and when the bit reaches the core
+  task automatic test_second_pass_marginal();
+    logic [6:0] earlier;
+    longint start;
+
+    // staged without a COMMIT, the bit changes no grade
+    ahb.write(ADDRESS_THRESH, thresh_value(0, 1));
+    ahb.check(ADDRESS_THRESH, thresh_value(0, 1));
+    mark_grades();
+    stream(CASE_SECOND, 0, 8);
+    drain();
+    check_grades("staged only", '{4, 0, 4}, '{0, 0, 0});
+    ahb.check(ADDRESS_STATUS, 32'h0000_0200);
+
+    // Committed under set 0: good after a second pass turns marginal, and every other grade stays. Corner 2 and 3
+    // turn marginal, workload 29 is marginal by its bins already and workload 8 to 10 need no second pass.
+    commit(0, 1);
+    mark_grades();
+    stream(CASE_SECOND, 0, 8);
+    stream(CASE_CORNER, 0, 4);
+    stream(CASE_WORKLOAD, 28, 2);
+    stream(CASE_WORKLOAD, 8, 4);
+    drain();
+    check_grades("set 0 with the bit", '{0, 8, 5}, '{4, 1, 0});
+
+    // under set 1, and under set 2, where corner 2 is marginal by its bins and corner 3 rewrite by bin0 alone
+    commit(1, 1);
+    mark_grades();
+    stream(CASE_SECOND, 4, 4);
+    stream(CASE_WORKLOAD, 24, 8);
+    drain();
+    check_grades("set 1 with the bit", '{0, 3, 5}, '{4, 0, 0});
+    commit(2, 1);
+    mark_grades();
+    stream(CASE_CORNER, 0, 4);
+    drain();
+    check_grades("set 2 with the bit", '{0, 0, 1}, '{1, 1, 1});
+
+    // the bit back at 0 gives release 1.2's grades
+    commit(0, 0);
+    mark_grades();
+    stream(CASE_SECOND, 0, 4);
+    stream(CASE_WORKLOAD, 28, 2);
+    drain();
+    check_grades("set 0 without the bit", '{3, 1, 2}, '{0, 0, 0});
+
+    // The bit toggled while pairs follow each other without a gap. Each slot keeps the set of its start, so the
+    // two records of a pair agree, and a set grades nothing until a slot has passed after its COMMIT.
+    scoreboard.check_pairs = 1;
+    mark_grades();
+    stream_second_pass(24, 0);
+    wait_records(scoreboard.records_total + 3);
+    for (int i = 0; i < 8; i++) begin
+      core_cycles(400 + 613 * i);
+      commit(0, 1 - i % 2);
+    end
+    drain();
+    check_grades("bit toggled in traffic", '{-1, -1, 0}, '{0, 0, 0});
+    assert (graded(GRADE_GOOD, 1) >= 8 && graded(GRADE_MARGINAL, 1) >= 8)
+    else fail($sformatf("bit toggled in traffic: %0d good and %0d marginal", graded(GRADE_GOOD, 1),
+                        graded(GRADE_MARGINAL, 1)));
+    scoreboard.check_pairs = 0;
+
+    // A COMMIT held behind a pending one keeps the bit of its own write. The bit is written back in the next cycle,
+    // before the first transfer can end, so a held COMMIT that took the staged bit late would show it.
+    for (int bit_value = 0; bit_value < 2; bit_value++) begin
+      earlier = generation;
+      ahb.add(1, ADDRESS_THRESH, thresh_value(0, 1 - bit_value));
+      ahb.add(1, ADDRESS_COMMIT, 32'h1);
+      ahb.add(1, ADDRESS_THRESH, thresh_value(0, bit_value));
+      ahb.add(1, ADDRESS_COMMIT, 32'h1);
+      ahb.add(1, ADDRESS_THRESH, thresh_value(0, 1 - bit_value));
+      scoreboard.commit_issued(earlier + 1, 0, 1 - bit_value);
+      ahb.execute();
+      start = hclk_cycle;
+      generation = earlier + 2;
+      scoreboard.commit_issued(generation, 0, bit_value);
+      wait_commit(generation, start, 40);
+      ahb.check(ADDRESS_THRESH, thresh_value(0, 1 - bit_value));
+      mark_grades();
+      stream_second_pass(4);
+      drain();
+      if (bit_value)
+        check_grades("held COMMIT with the bit", '{0, 8, 0}, '{0, 0, 0});
+      else
+        check_grades("held COMMIT without the bit", '{8, 0, 0}, '{0, 0, 0});
+    end
+    check_graded();
+  endtask
+
+  // Resets with second_pass_marginal committed
+  task automatic test_marginal_resets();
+    int base;
+    logic [31:0] data;
+    logic [6:0] held;
+
+    // Slots started before hresetn keep the bit, and the default set follows as generation 0. THRESH is read in the
+    // first cycle after hresetn rises.
+    commit(0, 1);
+    mark_grades();
+    base = source.taken;
+    stream_second_pass(10);
+    wait_taken(base + 3 * PAIR_BEATS + 50);
+    ahb.assert_reset();
+    generation = '0;
+    scoreboard.commit_issued(generation, 0);
+    repeat (4) @(posedge hclk);
+    ahb.add(0, ADDRESS_THRESH, 32'h0);
+    ahb.execute(1);
+    assert (ahb.read_data[0] == THRESH_RESET)
+    else fail($sformatf("THRESH 0x%08h in the first cycle after hresetn", ahb.read_data[0]));
+    wait_commit(generation, hclk_cycle - 2, 24);
+    drain();
+    assert (graded(GRADE_MARGINAL, 1) >= 2 && graded(GRADE_GOOD, 1) >= 8
+            && record_generation(scoreboard.last_record[stream_ids[stream_ids.size() - 1]]) == 0)
+    else fail($sformatf("hresetn in traffic: %0d marginal and %0d good, last generation %0d",
+                        graded(GRADE_MARGINAL, 1), graded(GRADE_GOOD, 1),
+                        record_generation(scoreboard.last_record[stream_ids[stream_ids.size() - 1]])));
+    check_graded();
+
+    // bit 31 written in the first cycle after hresetn and read back at once, staged until the COMMIT
+    base = source.taken;
+    stream_second_pass(6);
+    wait_taken(base + 2 * PAIR_BEATS + 90);
+    ahb.assert_reset();
+    scoreboard.commit_issued(generation, 0);
+    repeat (3) @(posedge hclk);
+    ahb.add(1, ADDRESS_THRESH, thresh_value(0, 1));
+    ahb.add(0, ADDRESS_THRESH, 32'h0);
+    ahb.execute(1);
+    assert (ahb.read_data[1] == thresh_value(0, 1))
+    else fail($sformatf("THRESH 0x%08h after a write in the first cycle after hresetn", ahb.read_data[1]));
+    wait_commit(generation, hclk_cycle - 3, 24);
+    mark_grades();
+    drain();
+    check_grades("bit staged after hresetn", '{-1, 0, 0}, '{0, 0, 0});
+    generation = generation + 1;
+    scoreboard.commit_issued(generation, 0, 1);
+    ahb.write(ADDRESS_COMMIT, 32'h1);
+    wait_commit(generation, hclk_cycle - 1);
+    mark_grades();
+    stream_second_pass(3);
+    drain();
+    check_grades("bit committed after hresetn", '{0, 6, 0}, '{0, 0, 0});
+
+    // core_rst_n in mid-traffic: the core takes the committed set again, with the bit
+    held = generation;
+    base = source.taken;
+    stream_second_pass(8);
+    wait_taken(base + 2 * PAIR_BEATS + 301);
+    fork
+      core_reset(150);
+    join_none
+    core_cycles(100);
+    ahb.read(ADDRESS_STATUS, data);
+    assert (!data[STATUS_CORE_READY])
+    else fail($sformatf("STATUS 0x%08h during core reset", data));
+    core_cycles(60);
+    mark_grades();
+    drain();
+    check_grades("after core reset", '{0, -1, 0}, '{0, 0, 0});
+    assert (graded(GRADE_MARGINAL, 1) >= 6)
+    else fail($sformatf("after core reset: %0d marginal records", graded(GRADE_MARGINAL, 1)));
+    check_graded();
+    ahb.check(ADDRESS_STATUS, {22'h0, 1'b1, 1'b0, 1'b0, held});
+
+    // A COMMIT while the core is in reset stays pending until the core runs, which then takes it.
+    base = source.taken;
+    stream_second_pass(4);
+    wait_taken(base + PAIR_BEATS + 40);
+    fork
+      core_reset(400);
+    join_none
+    core_cycles(40);
+    write_settings(0, 0);
+    generation = generation + 1;
+    scoreboard.commit_issued(generation, 0, 0);
+    ahb.write(ADDRESS_COMMIT, 32'h1);
+    ahb.read(ADDRESS_STATUS, data);
+    assert (data[STATUS_PENDING] && !data[STATUS_CORE_READY])
+    else fail($sformatf("STATUS 0x%08h after a COMMIT during core reset", data));
+    wait (core_rst_n === 1'b1);
+    wait_commit(generation, hclk_cycle, 40);
+    mark_grades();
+    drain();
+    stream_second_pass(3);
+    drain();
+    check_grades("COMMIT during core reset", '{-1, 0, 0}, '{0, 0, 0});
+    assert (graded(GRADE_GOOD, 1) >= 6)
+    else fail($sformatf("COMMIT during core reset: %0d good records", graded(GRADE_GOOD, 1)));
+    check_graded();
+  endtask
+
   // Watchdog
   task automatic watchdog(int microseconds);
     #(microseconds * 1us);
@@ -942,7 +1236,8 @@
       run_core_clock();
       run_smp_clock();
       run_hclk();
-      watchdog(test_name == "resets" || test_name == "offset" ? 200 : 120);
+      watchdog(test_name == "second_pass_marginal" ? 300
+               : test_name == "resets" || test_name == "offset" || test_name == "marginal_resets" ? 200 : 120);
     join_none
     start();
     case (test_name)
@@ -956,6 +1251,8 @@
       "registers": test_registers();
       "review": test_review();
       "slow_channel": test_slow_channel();
+      "second_pass_marginal": test_second_pass_marginal();
+      "marginal_resets": test_marginal_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/vmg_tb_pkg.sv
+++ b/tb/vmg_tb_pkg.sv
@@ -21,7 +21,8 @@
   localparam logic [31:0] TAPS_MASK = 32'h3F3F_3F3F;
   localparam logic [31:0] OFFSET_MASK = 32'h0000_0007;
   localparam logic [31:0] BINS_MASK = 32'h007F_7F7F;
-  localparam logic [31:0] THRESH_MASK = 32'h0FFF_0FFF;
+  localparam logic [31:0] THRESH_MASK = 32'h8FFF_0FFF;
+  localparam int THRESH_SECOND_PASS_MARGINAL = 31;
 
   // STATUS fields
   localparam int STATUS_PENDING = 8;
@@ -88,15 +89,35 @@
   typedef struct packed {
     logic [6:0]  generation;
     logic [7:0]  set;
+    logic        second_pass_marginal;
     logic [63:0] issue_cycle;
     logic [63:0] done_cycle;
   } commit_t;
 
   // records
+  localparam logic [1:0] GRADE_GOOD = 2'd0;
+  localparam logic [1:0] GRADE_MARGINAL = 2'd1;
+  localparam logic [1:0] GRADE_REWRITE = 2'd2;
+
   function automatic logic [6:0] record_generation(logic [95:0] record);
     return record[95:89];
   endfunction
 
+  // Grade of a record from its own counts and the thresholds of the set that graded it
+  function automatic logic [1:0] record_grade(logic [95:0] record, logic [31:0] thresh);
+    int unsat_final;
+    int bin0;
+    int bin1;
+    unsat_final = int'(record[24:17]);
+    bin0 = int'(record[36:25]);
+    bin1 = int'(record[48:37]);
+    if (unsat_final != 0 || bin0 > int'(thresh[27:16]))
+      return GRADE_REWRITE;
+    if (bin0 + bin1 > int'(thresh[11:0]) || (thresh[THRESH_SECOND_PASS_MARGINAL] && record[2]))
+      return GRADE_MARGINAL;
+    return GRADE_GOOD;
+  endfunction
+
   function automatic logic [95:0] fill_record(logic [95:0] graded, logic [4:0] track, logic [15:0] sequence_number,
                                               logic [6:0] generation);
     logic [95:0] record;
--- a/tb/vmg_tb_scoreboard.sv
+++ b/tb/vmg_tb_scoreboard.sv
@@ -16,7 +16,12 @@
   timeprecision 1ps;
   import vmg_tb_pkg::*;
 
+  // A set's records reach the output no sooner than one slot after the set reaches the core, because the core takes
+  // its copy at a slot start and detection alone takes the whole slot.
+  localparam int SLOT_CYCLES = 2048;
+
   logic [95:0] graded [CASES * CASE_CODEWORDS * SETS];
+  logic [31:0] settings [4 * SETS];
 
   int errors = 0;
   bit checking = 0;
@@ -38,6 +43,7 @@
   int dropped = 0;
   int skipped = 0;
   int second_pass_records = 0;
+  int grades [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
   bit keep_complete = 0;
   int bound_cycles = 0;
   bit check_pairs = 0;
@@ -54,8 +60,10 @@
     commit_t initial_set;
     for (int c = 0; c < CASES; c++)
       $readmemh($sformatf("%s/%s_expect.hex", CASES_DIRECTORY, case_name(c)), graded, c * CASE_CODEWORDS * SETS);
+    $readmemh($sformatf("%s/settings.hex", CASES_DIRECTORY), settings);
     initial_set.generation = '0;
     initial_set.set = '0;
+    initial_set.second_pass_marginal = 0;
     initial_set.issue_cycle = '0;
     initial_set.done_cycle = '0;
     commits.push_back(initial_set);
@@ -66,10 +74,29 @@
     $display("ERROR %0.3f ns: records: %s", $realtime, message);
   endtask
 
-  function automatic logic [95:0] graded_record(expected_t entry, int set);
-    return graded[(entry.sample_case * CASE_CODEWORDS + entry.index) * SETS + set];
+  // The cases hold the records with second_pass_marginal at 0, so the grade is worked out again for the committed bit.
+  function automatic logic [95:0] graded_record(expected_t entry, int set, logic second_pass_marginal);
+    logic [95:0] record;
+    logic [31:0] thresh;
+    record = graded[(entry.sample_case * CASE_CODEWORDS + entry.index) * SETS + set];
+    thresh = settings[4 * set + 3];
+    thresh[THRESH_SECOND_PASS_MARGINAL] = second_pass_marginal;
+    record[1:0] = record_grade(record, thresh);
+    return record;
   endfunction
 
+  // The grade rule of the testbench must give every record of the cases with the bit at 0.
+  task automatic check_case_grades(int sample_case, int count);
+    logic [95:0] record;
+    for (int n = 0; n < count; n++)
+      for (int set = 0; set < SETS; set++) begin
+        record = graded[(sample_case * CASE_CODEWORDS + n) * SETS + set];
+        assert (record_grade(record, settings[4 * set + 3]) == record[1:0])
+        else fail($sformatf("case %s codeword %0d set %0d: grade %0d, the rule gives %0d", case_name(sample_case), n,
+                            set, record[1:0], record_grade(record, settings[4 * set + 3])));
+      end
+  endtask
+
   // Codewords
   task automatic declare(codeword_t codeword);
     sent[codeword.id] = codeword;
@@ -137,10 +164,11 @@
   endtask
 
   // Settings generations
-  task automatic commit_issued(logic [6:0] generation, int set);
+  task automatic commit_issued(logic [6:0] generation, int set, logic second_pass_marginal = 0);
     commit_t entry;
     entry.generation = generation;
     entry.set = 8'(set);
+    entry.second_pass_marginal = second_pass_marginal;
     entry.issue_cycle = cycle;
     entry.done_cycle = 64'hFFFF_FFFF_FFFF_FFFF;
     commits.push_back(entry);
@@ -155,8 +183,8 @@
       end
   endtask
 
-  // A generation fits a codeword when its commit was issued before the record and no later commit had reached the
-  // core before the codeword was complete, since the slot takes its copy after that. Returns the settings set, -1
+  // A generation fits a codeword when its commit was issued at least a slot before the record and no later commit had
+  // reached the core before the codeword was complete, since the slot takes its copy after that. Returns the set, -1
   // when no commit allows the generation, or -2 with the record that the newest allowed commit would give.
   function automatic int settings_set(expected_t entry, logic [95:0] record, int half, output logic [95:0] wanted);
     logic [6:0] generation;
@@ -166,12 +194,12 @@
     result = -1;
     wanted = '0;
     for (int i = commits.size() - 1; i >= 0; i--) begin
-      if (commits[i].generation != generation || commits[i].issue_cycle > cycle)
+      if (commits[i].generation != generation || commits[i].issue_cycle + SLOT_CYCLES > cycle)
         continue;
       if (i + 1 < commits.size() && commits[i + 1].done_cycle <= entry.complete_cycle)
         continue;
-      candidate = fill_record(graded_record(entry, commits[i].set), entry.track, 16'(sequence_number[half]),
-                              generation);
+      candidate = fill_record(graded_record(entry, commits[i].set, commits[i].second_pass_marginal), entry.track,
+                              16'(sequence_number[half]), generation);
       if (candidate == record) begin
         wanted = candidate;
         return int'(commits[i].set);
@@ -204,6 +232,8 @@
         last_record[entry.id] = record;
         if (record[2])
           second_pass_records++;
+        if (record[1:0] < 3)
+          grades[record[1:0]][record[2]]++;
         if (check_pairs && half == 1 && entry.pair >= 0) begin
           assert (previous_half == 0 && entry.pair == previous_pair)
           else fail($sformatf("record of half 1 of pair %0d does not follow the one of half 0", entry.pair));
