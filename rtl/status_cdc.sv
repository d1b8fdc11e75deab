// Core status carried to hclk by a snapshot handshake, repeated without pause
module status_cdc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [15:0] core_record_count,
  input  logic [7:0]  core_framing_errors,

  input  logic        hclk,
  input  logic        hresetn,
  output logic [15:0] graded_records,
  output logic [7:0]  graded_framing_errors,

  // test
  input  logic        scan_en
);

  logic        status_request;
  logic        status_acknowledge;
  logic        request_sync;
  logic        acknowledge_sync;
  logic        snapshot_waiting;
  logic [23:0] status_held;

  // core side
  vmg_sync u_core_sync (
    .clk      (core_clk),
    .async_in (status_request),
    .sync_out (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_acknowledge <= 1'b0;
    end else if (request_sync != status_acknowledge) begin
      status_acknowledge <= request_sync;
    end
  end

  logic snapshot_enable;
  logic snapshot_clk;

  assign snapshot_enable = core_rst_n && (request_sync != status_acknowledge);

  vmg_clock_gate u_snapshot_clock_gate (
    .clk         (core_clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_held <= {core_framing_errors, core_record_count};
  end

  // hclk side
  vmg_sync u_hclk_sync (
    .clk      (hclk),
    .async_in (status_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // A snapshot is read only after its own request, so the held register is never read before the core wrote it.
  logic snapshot_taken;

  assign snapshot_taken = snapshot_waiting && acknowledge_sync == status_request;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_request <= 1'b0;
      snapshot_waiting <= 1'b0;
    end else if (!snapshot_waiting) begin
      status_request <= !status_request;
      snapshot_waiting <= 1'b1;
    end else if (snapshot_taken) begin
      snapshot_waiting <= 1'b0;
    end
  end

  // graded status
  logic graded_enable;
  logic graded_clk;

  assign graded_enable = !hresetn || snapshot_taken;

  vmg_clock_gate u_graded_clock_gate (
    .clk         (hclk),
    .enable      (graded_enable),
    .test_enable (scan_en),
    .gated_clk   (graded_clk)
  );

  always_ff @(posedge graded_clk) begin
    if (!hresetn) begin
      graded_records <= 16'd0;
      graded_framing_errors <= 8'd0;
    end else begin
      graded_records <= status_held[15:0];
      graded_framing_errors <= status_held[23:16];
    end
  end

endmodule
