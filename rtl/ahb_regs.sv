// AHB-Lite slave: the staged settings and the status registers. Every transfer of 32 bits to a listed register
// completes without wait states. A bad size, an unlisted address or a write to a read-only register gets the
// two-cycle ERROR response and changes nothing. Reads of the staged registers return the staged values.
module ahb_regs (
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               scan_en,
  input  logic               hsel,
  input  logic [11:0]        haddr,
  input  logic [1:0]         htrans,
  input  logic               hwrite,
  input  logic [2:0]         hsize,
  input  logic               hready,
  input  logic [31:0]        hwdata,
  output logic [31:0]        hrdata,
  output logic               hreadyout,
  output logic               hresp,

  output vmg_pkg::settings_t staged,
  output logic               commit,
  input  logic [6:0]         status_generation,
  input  logic               status_pending,
  input  logic               status_core_ready,
  input  logic [15:0]        graded_records,
  input  logic [7:0]         graded_framing_errors
);

  import vmg_pkg::*;

  localparam logic [2:0] WORD_ID     = 3'd0;
  localparam logic [2:0] WORD_TAPS   = 3'd1;
  localparam logic [2:0] WORD_OFFSET = 3'd2;
  localparam logic [2:0] WORD_BINS   = 3'd3;
  localparam logic [2:0] WORD_THRESH = 3'd4;
  localparam logic [2:0] WORD_COMMIT = 3'd5;
  localparam logic [2:0] WORD_STATUS = 3'd6;
  localparam logic [2:0] WORD_GRADED = 3'd7;

  localparam logic [31:0] ID_VALUE = 32'h564D_4701;

  // address phase decode
  logic       address_phase;
  logic [2:0] address_word;
  logic       address_listed;
  logic       address_read_only;
  logic       address_bad;

  assign address_phase = hsel && hready && htrans[1];
  assign address_word = haddr[4:2];
  assign address_listed = (haddr[11:5] == 7'd0) && (haddr[1:0] == 2'd0);
  assign address_read_only = (address_word == WORD_ID) || (address_word == WORD_STATUS) || (address_word == WORD_GRADED);
  assign address_bad = (hsize != 3'd2) || !address_listed || (hwrite && address_read_only);

  // data phase
  logic       data_write;
  logic       data_read;
  logic [2:0] data_word;
  logic       error_first;
  logic       error_second;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write <= address_phase && !address_bad && hwrite;
      data_read <= address_phase && !address_bad && !hwrite;
      error_first <= address_phase && address_bad;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    data_word <= address_word;
  end

  assign hreadyout = !error_first;
  assign hresp = error_first || error_second;

  // staged settings
  logic signed [5:0] tap0;
  logic signed [5:0] tap1;
  logic signed [5:0] tap2;
  logic signed [5:0] tap3;
  logic [2:0]        offset;
  logic [6:0]        edge1;
  logic [6:0]        edge2;
  logic [6:0]        edge3;
  logic [11:0]       marginal;
  logic [11:0]       rewrite;
  logic              second_pass_marginal;

  // one clock gate per register address
  logic taps_enable;
  logic taps_clk;
  logic bins_enable;
  logic bins_clk;
  logic thresholds_enable;
  logic thresholds_clk;

  assign taps_enable = !hresetn || (data_write && data_word == WORD_TAPS);
  assign bins_enable = !hresetn || (data_write && data_word == WORD_BINS);
  assign thresholds_enable = !hresetn || (data_write && data_word == WORD_THRESH);

  vmg_clock_gate u_taps_clock_gate (
    .clk         (hclk),
    .enable      (taps_enable),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  vmg_clock_gate u_bins_clock_gate (
    .clk         (hclk),
    .enable      (bins_enable),
    .test_enable (scan_en),
    .gated_clk   (bins_clk)
  );

  vmg_clock_gate u_thresholds_clock_gate (
    .clk         (hclk),
    .enable      (thresholds_enable),
    .test_enable (scan_en),
    .gated_clk   (thresholds_clk)
  );

  // TAPS
  always_ff @(posedge taps_clk) begin
    if (!hresetn) begin
      tap0 <= SETTINGS_RESET.tap0;
      tap1 <= SETTINGS_RESET.tap1;
      tap2 <= SETTINGS_RESET.tap2;
      tap3 <= SETTINGS_RESET.tap3;
    end else begin
      tap0 <= hwdata[5:0];
      tap1 <= hwdata[13:8];
      tap2 <= hwdata[21:16];
      tap3 <= hwdata[29:24];
    end
  end

  // OFFSET, three bits on the free clock
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      offset <= SETTINGS_RESET.offset;
    end else if (data_write && data_word == WORD_OFFSET) begin
      offset <= hwdata[2:0];
    end
  end

  // BINS
  always_ff @(posedge bins_clk) begin
    if (!hresetn) begin
      edge1 <= SETTINGS_RESET.edge1;
      edge2 <= SETTINGS_RESET.edge2;
      edge3 <= SETTINGS_RESET.edge3;
    end else begin
      edge1 <= hwdata[6:0];
      edge2 <= hwdata[14:8];
      edge3 <= hwdata[22:16];
    end
  end

  // THRESH
  always_ff @(posedge thresholds_clk) begin
    if (!hresetn) begin
      marginal <= SETTINGS_RESET.marginal;
      rewrite <= SETTINGS_RESET.rewrite;
      second_pass_marginal <= SETTINGS_RESET.second_pass_marginal;
    end else begin
      marginal <= hwdata[11:0];
      rewrite <= hwdata[27:16];
      second_pass_marginal <= hwdata[31];
    end
  end

  assign commit = data_write && (data_word == WORD_COMMIT);

  always_comb begin
    staged = '0;
    staged.tap0 = tap0;
    staged.tap1 = tap1;
    staged.tap2 = tap2;
    staged.tap3 = tap3;
    staged.offset = offset;
    staged.edge1 = edge1;
    staged.edge2 = edge2;
    staged.edge3 = edge3;
    staged.marginal = marginal;
    staged.rewrite = rewrite;
    staged.second_pass_marginal = second_pass_marginal;
  end

  // read data
  always_comb begin
    hrdata = 32'd0;
    if (data_read) begin
      case (data_word)
        WORD_ID:     hrdata = ID_VALUE;
        WORD_TAPS:   hrdata = {2'd0, tap3, 2'd0, tap2, 2'd0, tap1, 2'd0, tap0};
        WORD_OFFSET: hrdata = {29'd0, offset};
        WORD_BINS:   hrdata = {9'd0, edge3, 1'b0, edge2, 1'b0, edge1};
        WORD_THRESH: hrdata = {second_pass_marginal, 3'd0, rewrite, 4'd0, marginal};
        WORD_STATUS: hrdata = {22'd0, status_core_ready, status_pending, 1'b0, status_generation};
        WORD_GRADED: hrdata = {8'd0, graded_framing_errors, graded_records};
        default:     hrdata = 32'd0;
      endcase
    end
  end

endmodule
