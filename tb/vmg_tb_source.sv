// Read channel: both halves' codewords interleaved beat by beat on the sample port
module vmg_tb_source (
  input  logic        smp_clk,
  input  logic        smp_ready,
  output logic        smp_valid,
  output logic [47:0] smp_data,
  output logic [4:0]  smp_track,
  output logic        smp_sof,
  output logic        smp_eof,
  output logic [31:0] beat_id,
  output logic [8:0]  beat_index
);
  timeunit 1ns;
  timeprecision 1ps;
  import vmg_tb_pkg::*;

  // Drive delay after the smp_clk edge in ns, set by the testbench from the core period
  real drive_delay = 0.3;

  logic [47:0] samples [CASES * CASE_CODEWORDS * BEATS];

  codeword_t queue [2][$];
  int position [2] = '{0, 0};
  int offset = 1;
  int stream_slot = 0;
  int idle_percent = 0;
  int taken = 0;
  bit offered = 0;
  int offered_half = 0;

  initial begin
    for (int c = 0; c < CASES; c++)
      $readmemh($sformatf("%s/%s_samples.hex", CASES_DIRECTORY, case_name(c)), samples, c * CASE_CODEWORDS * BEATS);
  end

  initial begin
    smp_valid = 0;
    smp_data = '0;
    smp_track = '0;
    smp_sof = 0;
    smp_eof = 0;
    beat_id = '0;
    beat_index = '0;
    forever begin
      @(posedge smp_clk);
      if (smp_valid && smp_ready === 1'b1) begin
        taken++;
        stream_slot++;
        offered = 0;
        position[offered_half]++;
        if (position[offered_half] == queue[offered_half][0].length) begin
          void'(queue[offered_half].pop_front());
          position[offered_half] = 0;
        end
      end
      #(drive_delay);
      if (!offered)
        offer();
    end
  end

  // Stream slots alternate between the halves, and half 1's codewords start offset slots after half 0's. An even
  // offset lands on a half 0 slot, so that slot and the next swap owners once per 512 slots.
  function automatic int slot_half(int slot);
    int place;
    place = slot % (2 * BEATS);
    if (offset % 2 == 0 && place == offset)
      return 1;
    if (offset % 2 == 0 && place == offset + 1)
      return 0;
    return place % 2;
  endfunction

  task automatic offer();
    int half;
    codeword_t codeword;
    int beat;
    smp_valid = 0;
    smp_sof = 0;
    smp_eof = 0;
    if (queue[0].size() == 0 && queue[1].size() == 0) begin
      stream_slot = 0;
      return;
    end
    if (idle_percent > 0 && $urandom_range(99) < idle_percent)
      return;

    // a silent half gives its slot away
    half = slot_half(stream_slot);
    if (queue[half].size() == 0)
      half = 1 - half;
    codeword = queue[half][0];
    if (codeword.gap) begin
      void'(queue[half].pop_front());
      stream_slot++;
      return;
    end

    beat = position[half];
    smp_valid = 1;
    smp_data = samples[(codeword.sample_case * CASE_CODEWORDS + codeword.index) * BEATS + beat];
    smp_track = codeword.track;
    if (codeword.vary_track && beat > 0)
      smp_track[3:0] = codeword.track[3:0] + 4'(beat);
    smp_sof = (beat == 0);
    smp_eof = (beat == BEATS - 1);
    case (codeword.fault)
      FAULT_NO_SOF: if (beat == 0) smp_sof = 0;
      FAULT_NO_EOF: if (beat == BEATS - 1) smp_eof = 0;
      FAULT_EXTRA_SOF: if (beat == codeword.fault_beat) smp_sof = 1;
      FAULT_EARLY_EOF: if (beat == codeword.fault_beat) smp_eof = 1;
      FAULT_SOF_EOF: if (beat == 0) smp_eof = 1;
      default: ;
    endcase
    beat_id = codeword.id;
    beat_index = 9'(beat);
    offered = 1;
    offered_half = half;
  endtask

  task automatic push(codeword_t codeword);
    queue[codeword.half].push_back(codeword);
  endtask

  function automatic bit idle();
    return !offered && queue[0].size() == 0 && queue[1].size() == 0;
  endfunction

endmodule
