`timescale 1ps / 1ps

// The top in scan mode with scan_en low: only scan_clk runs, so each clock domain works only if its root takes it
module vmg_scan_mode_tb;

  localparam int SCAN_PERIOD = 10_000;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_TAPS = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h018;

  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [47:0] smp_data = '0;
  logic [4:0]  smp_track = '0;
  logic        smp_sof = 1'b0;
  logic        smp_eof = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rec_valid;
  logic        rec_ready = 1'b1;
  logic [95:0] rec_data;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic        hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

  vmg_top dut (.*);

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // With +functional_high the functional clocks stand high instead of low, and each root must still block them
  bit functional_high = 1'b0;

  initial
    if ($test$plusargs("functional_high")) begin
      functional_high = 1'b1;
      core_clk = 1'b1;
      smp_clk = 1'b1;
      hclk = 1'b1;
    end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // one transfer, its address phase starting just after a rising edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(posedge scan_clk);
    #1000;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    @(negedge scan_clk);
    check(hreadyout && !hresp, $sformatf("transfer to 0x%03h not completed", address));
    read_data = hrdata;
    @(posedge scan_clk);
    #1000;
  endtask

  initial begin
    logic [31:0] value;
    int          cycles;

    // resets act on clock edges, and in scan mode they pass the synchronizers straight through
    repeat (4) @(posedge scan_clk);
    #1000;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    hresetn = 1'b1;

    // bus clock root
    transfer(1'b0, ADDRESS_ID, 32'd0, value);
    check(value == 32'h564D_4701, $sformatf("ID reads 0x%08h, so the bus domain does not run on scan_clk", value));
    transfer(1'b1, ADDRESS_TAPS, 32'h0102_0304, value);
    transfer(1'b0, ADDRESS_TAPS, 32'd0, value);
    check(value == 32'h0102_0304, $sformatf("TAPS reads 0x%08h after a write", value));

    // core clock root: the settings cross to the core and STATUS.core_ready rises
    cycles = 0;
    do begin
      transfer(1'b0, ADDRESS_STATUS, 32'd0, value);
      cycles++;
    end while (!value[9] && cycles < 20);
    check(value[9], "STATUS.core_ready stays low, so the settings never reach the core");

    // sample clock root: both sides of the FIFO leave reset and smp_ready rises
    cycles = 0;
    while (!smp_ready && cycles < 40) begin
      @(posedge scan_clk);
      cycles++;
    end
    check(smp_ready, "smp_ready stays low, so the sample FIFO never leaves reset");
    check(!rec_valid, "rec_valid high with no codeword sent");

    if (errors == 0) begin
      if (functional_high)
        $display("PASS vmg_scan_mode_tb functional_high");
      else
        $display("PASS vmg_scan_mode_tb");
    end else begin
      $display("FAIL vmg_scan_mode_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL vmg_scan_mode_tb: time-out");
    $finish;
  end

endmodule
