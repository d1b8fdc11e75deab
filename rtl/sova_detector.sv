// Soft-output Viterbi detector, one sample a cycle, LATENCY = WINDOW + 8 cycles from in_* to out_*
//
// We compute the 16 branch metrics in three register stages, close the 8-state add-compare-select in one
// cycle on 10-bit wrapping path metrics, and register its decisions and saturated metric differences. The
// register-exchange survivors and reliabilities follow one cycle later, and the LLR of each bit is read from
// state 0 at the last window position, so a bit leaves WINDOW + 2 steps after its sample went in.
module sova_detector #(
  parameter int WINDOW = vmg_pkg::RELIABILITY_WINDOW
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [23:0]       taps,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic signed [5:0] in_sample,
  output logic              out_valid,
  output logic              out_first,
  output logic signed [7:0] out_llr
);

  // WINDOW + 2 steps of the trellis, then three branch-metric stages, ACS, survivors and the output register
  localparam int LATENCY = WINDOW + 8;

  logic [7:0][1:0][5:0] branch_metric;
  logic [7:0]           decision;
  logic [7:0][5:0]      metric_difference;
  logic                 oldest_bit;
  logic [5:0]           oldest_reliability;

  sova_branch_metric u_branch_metric (
    .clk           (clk),
    .rst_n         (rst_n),
    .taps          (taps),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_sample     (in_sample),
    .branch_metric (branch_metric)
  );

  sova_acs u_acs (
    .clk               (clk),
    .rst_n             (rst_n),
    .branch_metric     (branch_metric),
    .decision          (decision),
    .metric_difference (metric_difference)
  );

  sova_reliability #(
    .WINDOW (WINDOW)
  ) u_reliability (
    .clk                (clk),
    .rst_n              (rst_n),
    .decision           (decision),
    .metric_difference  (metric_difference),
    .oldest_bit         (oldest_bit),
    .oldest_reliability (oldest_reliability)
  );

  // LLR output
  logic [7:0] magnitude;

  assign magnitude = {2'b00, oldest_reliability};

  always_ff @(posedge clk) begin
    out_llr <= oldest_bit ? -magnitude : magnitude;
  end

  // codeword flags, delayed alongside their bit
  logic [LATENCY-1:0] valid_delay;
  logic [LATENCY-1:0] first_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-2:0], in_valid};
      first_delay <= {first_delay[LATENCY-2:0], in_valid & in_first};
    end
  end

  assign out_valid = valid_delay[LATENCY-1];
  assign out_first = first_delay[LATENCY-1];

endmodule
