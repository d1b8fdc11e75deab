// Types and register map shared by the testbench modules
package vmg_tb_pkg;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_TAPS = 12'h004;
  localparam logic [11:0] ADDRESS_OFFSET = 12'h008;
  localparam logic [11:0] ADDRESS_BINS = 12'h00C;
  localparam logic [11:0] ADDRESS_THRESH = 12'h010;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS = 12'h018;
  localparam logic [11:0] ADDRESS_GRADED = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h564D_4701;

  // reset values and writable bits
  localparam logic [31:0] TAPS_RESET = 32'h3E06_0E08;
  localparam logic [31:0] OFFSET_RESET = 32'h0000_0001;
  localparam logic [31:0] BINS_RESET = 32'h0030_1808;
  localparam logic [31:0] THRESH_RESET = 32'h0100_0040;
  localparam logic [31:0] TAPS_MASK = 32'h3F3F_3F3F;
  localparam logic [31:0] OFFSET_MASK = 32'h0000_0007;
  localparam logic [31:0] BINS_MASK = 32'h007F_7F7F;
  localparam logic [31:0] THRESH_MASK = 32'h8FFF_0FFF;
  localparam int THRESH_SECOND_PASS_MARGINAL = 31;

  // STATUS fields
  localparam int STATUS_PENDING = 8;
  localparam int STATUS_CORE_READY = 9;

  localparam int BEATS = 256;

  // cases, in the order of their memories
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_SECOND = 1;
  localparam int CASE_BURST = 2;
  localparam int CASE_CORNER = 3;
  localparam int CASE_REWRITE = 4;
  localparam int CASES = 5;
  localparam int CASE_CODEWORDS = 32;
  localparam int SETS = 3;

  function automatic string case_name(int sample_case);
    case (sample_case)
      CASE_WORKLOAD: return "workload";
      CASE_SECOND: return "second";
      CASE_BURST: return "burst";
      CASE_CORNER: return "corner";
      default: return "rewrite";
    endcase
  endfunction

  localparam string CASES_DIRECTORY = "tests/cases";

  // framing faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_NO_SOF = 1;
  localparam int FAULT_NO_EOF = 2;
  localparam int FAULT_EXTRA_SOF = 3;
  localparam int FAULT_EARLY_EOF = 4;
  localparam int FAULT_SOF_EOF = 5;

  // One codeword as the read channel sends it. A gap entry holds its half's stream slot idle for one beat.
  typedef struct packed {
    int          id;
    logic        gap;
    logic        half;
    logic [4:0]  track;
    logic [7:0]  sample_case;
    logic [7:0]  index;
    logic [3:0]  fault;
    logic [7:0]  fault_beat;
    logic [8:0]  length;
    logic        vary_track;
    int          pair;
  } codeword_t;

  // A complete codeword waiting for its record
  typedef struct packed {
    int          id;
    logic [4:0]  track;
    logic [7:0]  sample_case;
    logic [7:0]  index;
    int          pair;
    logic [63:0] complete_cycle;
    logic        optional;
    logic        late;
  } expected_t;

  // A settings generation as the testbench committed it
  typedef struct packed {
    logic [6:0]  generation;
    logic [7:0]  set;
    logic        second_pass_marginal;
    logic [63:0] issue_cycle;
    logic [63:0] done_cycle;
  } commit_t;

  // records
  localparam logic [1:0] GRADE_GOOD = 2'd0;
  localparam logic [1:0] GRADE_MARGINAL = 2'd1;
  localparam logic [1:0] GRADE_REWRITE = 2'd2;

  function automatic logic [6:0] record_generation(logic [95:0] record);
    return record[95:89];
  endfunction

  // Grade of a record from its own counts and the thresholds of the set that graded it
  function automatic logic [1:0] record_grade(logic [95:0] record, logic [31:0] thresh);
    int unsat_final;
    int bin0;
    int bin1;
    unsat_final = int'(record[24:17]);
    bin0 = int'(record[36:25]);
    bin1 = int'(record[48:37]);
    if (unsat_final != 0 || bin0 > int'(thresh[27:16]))
      return GRADE_REWRITE;
    if (bin0 + bin1 > int'(thresh[11:0]) || (thresh[THRESH_SECOND_PASS_MARGINAL] && record[2]))
      return GRADE_MARGINAL;
    return GRADE_GOOD;
  endfunction

  function automatic logic [95:0] fill_record(logic [95:0] graded, logic [4:0] track, logic [15:0] sequence_number,
                                              logic [6:0] generation);
    logic [95:0] record;
    record = graded;
    record[3] = track[4];
    record[8:4] = track;
    record[88:73] = sequence_number;
    record[95:89] = generation;
    return record;
  endfunction

  function automatic string describe_record(logic [95:0] record);
    return $sformatf("grade %0d second %0d half %0d track %0d unsat %0d/%0d bins %0d %0d %0d %0d seq %0d gen %0d",
                     record[1:0], record[2], record[3], record[8:4], record[16:9], record[24:17], record[36:25],
                     record[48:37], record[60:49], record[72:61], record[88:73], record[95:89]);
  endfunction

endpackage
