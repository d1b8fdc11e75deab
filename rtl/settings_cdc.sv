// Committed settings and their transfer from hclk to the core. A COMMIT copies the staged values into the
// committed set with the next generation, and the set crosses as held data under a toggle request and acknowledge.
// A COMMIT during a transfer only updates the committed set, which is sent when the transfer ends, so commits in
// that time merge into one. The committed set is also resent whenever the core reports that it holds none, as
// after its own reset.
module settings_cdc (
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               commit,
  input  vmg_pkg::settings_t staged,
  output logic [6:0]         taken_generation,
  output logic               pending,
  output logic               core_ready,

  input  logic               core_clk,
  input  logic               core_rst_n,
  output vmg_pkg::settings_t core_settings,
  output logic               core_settings_valid,

  // test
  input  logic               scan_en
);

  import vmg_pkg::*;

  logic      settings_request;
  logic      settings_acknowledge;
  logic      acknowledge_sync;
  logic      request_sync;
  settings_t committed;
  settings_t settings_held;
  settings_t commit_value;
  logic      send_needed;
  logic      link_idle;
  logic      transfer_start;

  // core to hclk
  vmg_sync #(.WIDTH(2)) u_hclk_sync (
    .clk      (hclk),
    .async_in ({settings_acknowledge, core_settings_valid}),
    .sync_out ({acknowledge_sync, core_ready})
  );

  // committed set
  assign link_idle = (settings_request == acknowledge_sync);
  assign transfer_start = link_idle && (send_needed || !core_ready);

  always_comb begin
    commit_value = staged;
    commit_value.generation = committed.generation + 7'd1;
  end

  logic commit_enable;
  logic commit_clk;

  assign commit_enable = !hresetn || commit;

  vmg_clock_gate u_commit_clock_gate (
    .clk         (hclk),
    .enable      (commit_enable),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!hresetn) begin
      committed <= SETTINGS_RESET;
    end else begin
      committed <= commit_value;
    end
  end

  // A transfer cut short by hresetn is finished by the core on the unchanged held set. The next start is safe only
  // if the core answers a request within one hclk period, which needs a core clock above 600 MHz when hresetn lasts
  // a single cycle, and less for a longer one.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settings_request <= 1'b0;
      send_needed <= 1'b1;
    end else begin
      if (transfer_start) begin
        settings_request <= !settings_request;
        send_needed <= 1'b0;
      end
      if (commit) begin
        send_needed <= 1'b1;
      end
    end
  end

  logic transfer_clk;

  vmg_clock_gate u_transfer_clock_gate (
    .clk         (hclk),
    .enable      (transfer_start),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    settings_held <= committed;
  end

  // status
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b1;
      taken_generation <= 7'd0;
    end else begin
      if (commit) begin
        pending <= 1'b1;
      end else if (link_idle && !send_needed && core_ready) begin
        pending <= 1'b0;
      end
      if (link_idle && core_ready) begin
        taken_generation <= settings_held.generation;
      end
    end
  end

  // hclk to core
  vmg_sync u_core_sync (
    .clk      (core_clk),
    .async_in (settings_request),
    .sync_out (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settings_acknowledge <= 1'b0;
      core_settings_valid <= 1'b0;
    end else if (request_sync != settings_acknowledge) begin
      settings_acknowledge <= request_sync;
      core_settings_valid <= 1'b1;
    end
  end

  logic take_enable;
  logic take_clk;

  assign take_enable = core_rst_n && (request_sync != settings_acknowledge);

  vmg_clock_gate u_take_clock_gate (
    .clk         (core_clk),
    .enable      (take_enable),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    core_settings <= settings_held;
  end

endmodule
