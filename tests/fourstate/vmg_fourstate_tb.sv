`timescale 1ps / 1ps

// Four-state check of vmg_top: no control output is unknown once reset has acted
module vmg_fourstate_tb;

  localparam int CORE_CYCLES = 2000;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_EDGES = 4;
  localparam int READ_INTERVAL = 12;
  localparam int REPORT_LIMIT = 10;

  // clocks
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic hclk = 1'b0;

  // The 1,111 ps core period does not halve on a 1 ps grid, so the high phase is 1 ps shorter.
  initial begin
    forever begin
      #556;
      core_clk = 1'b1;
      #555;
      core_clk = 1'b0;
    end
  end

  always #2222 smp_clk = !smp_clk;
  always #2500 hclk = !hclk;

  // Resets fall from unknown at 100 ps, so the reset synchronizers see a falling edge as they would at power-up.
  logic core_rst_n;
  logic smp_rst_n;
  logic hresetn;

  initial begin
    #100;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // idle inputs
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic [4:0]  smp_track = '0;
  logic        smp_sof = 1'b0;
  logic        smp_eof = 1'b0;
  logic        rec_ready = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;

  // outputs
  logic        smp_ready;
  logic        rec_valid;
  logic [95:0] rec_data;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;

  // single slave, so the fabric returns its own hreadyout
  logic hready;

  assign hready = hreadyout;

  vmg_top u_dut (
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_track  (smp_track),
    .smp_sof    (smp_sof),
    .smp_eof    (smp_eof),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // findings
  int unknowns = 0;
  int checks = 0;
  int reads = 0;

  task automatic report(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("UNKNOWN %0t ps: %s = %s", $time, name, value);
    end
  endtask

  // Outputs are sampled at the falling edge of their own clock, where the rising edge's update has settled.
  // Sampling starts once a few edges have passed in reset, so the flops behind each output have been reset.
  int core_edges = 0;
  int smp_edges = 0;
  int bus_edges = 0;

  always @(negedge core_clk) begin
    core_edges++;
    if (core_edges > SETTLE_EDGES) begin
      checks++;
      if ($isunknown(rec_valid)) report("rec_valid", $sformatf("%b", rec_valid));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%h", scan_out));
      if (rec_valid === 1'b1 && $isunknown(rec_data)) report("rec_data", $sformatf("%h", rec_data));
    end
  end

  always @(negedge smp_clk) begin
    smp_edges++;
    if (smp_edges > SETTLE_EDGES) begin
      checks++;
      if ($isunknown(smp_ready)) report("smp_ready", $sformatf("%b", smp_ready));
    end
  end

  // read data phase
  logic read_phase = 1'b0;

  always @(posedge hclk) begin
    if (hready === 1'b1) begin
      read_phase <= hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b0;
    end
  end

  always @(negedge hclk) begin
    bus_edges++;
    if (bus_edges > SETTLE_EDGES) begin
      checks++;
      if ($isunknown(hreadyout)) report("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp)) report("hresp", $sformatf("%b", hresp));
      if (read_phase && hreadyout === 1'b1 && hresp === 1'b0) begin
        reads++;
        if ($isunknown(hrdata)) report("hrdata", $sformatf("%h", hrdata));
      end
    end
  end

  // register reads
  task automatic read_register(input logic [11:0] address);
    #100;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    @(posedge hclk);
    while (hready !== 1'b1) @(posedge hclk);
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
  endtask

  initial begin
    logic [11:0] address;

    address = '0;

    // Resets end in different cycles: the sample side first, then the core, then the bus, which AHB releases on
    // a clock edge.
    repeat (RESET_CYCLES) @(posedge core_clk);
    #300;
    smp_rst_n = 1'b1;
    repeat (7) @(posedge core_clk);
    #200;
    core_rst_n = 1'b1;
    @(posedge hclk);
    #100;
    hresetn = 1'b1;

    // A read in the first cycle after hresetn rises, then one every few cycles through every register
    while (core_edges < CORE_CYCLES) begin
      read_register(address);
      address = (address + 12'h004) & 12'h01C;
      repeat (READ_INTERVAL) @(posedge hclk);
    end

    $display("%0d core cycles, %0d samples, %0d register reads, %0d unknown", core_edges, checks, reads, unknowns);
    if (unknowns != 0 || reads == 0) begin
      $fatal(1, "FAIL vmg_fourstate_tb");
    end
    $display("PASS vmg_fourstate_tb");
    $finish;
  end

endmodule
