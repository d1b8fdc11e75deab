// Scan shift through every chain of a layout netlist
`timescale 1ns / 1ps

module vmg_scan_tb;

  `include "chains.svh"

  localparam int PATTERN_LENGTH = LONGEST_CHAIN + 64;
  localparam int MARKER_LENGTH = 32;

  // Shift mode, functional inputs quiet
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic smp_clk = 1'b0;
  logic smp_rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_sof = 1'b0;
  logic smp_eof = 1'b0;
  logic [47:0] smp_data = '0;
  logic [4:0] smp_track = '0;
  logic smp_ready;
  logic rec_ready = 1'b0;
  logic rec_valid;
  logic [95:0] rec_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic hready = 1'b1;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  vmg_top dut (.*);

  // Walking one, walking zero, then a PRBS-15 seeded differently for each chain
  logic [PATTERN_LENGTH-1:0] pattern [CHAIN_COUNT];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [14:0] prbs;
      prbs = 15'(chain * 4099 + 1);
      for (int index = 0; index < PATTERN_LENGTH; index++) begin
        if (index < MARKER_LENGTH / 2) begin
          pattern[chain][index] = index == 8;
        end else if (index < MARKER_LENGTH) begin
          pattern[chain][index] = index != 24;
        end else begin
          pattern[chain][index] = prbs[14] ^ prbs[13];
          prbs = {prbs[13:0], prbs[14] ^ prbs[13]};
        end
      end
    end
  end

  // Shift. Bit N enters before clock edge N and must leave before edge N + length, with the chain's parity.
  int errors [CHAIN_COUNT];
  int first_error [CHAIN_COUNT];

  // Each flop and latch of the description is read for 16 cycles once the PRBS fills every chain. In these cycles
  // every position of a chain sees its own 16-bit run of the PRBS, and no run is the complement of another, so two
  // flops swapped in the description or a wrong parity can't pass.
  localparam int READ_START = LONGEST_CHAIN + MARKER_LENGTH;
  localparam int READ_CYCLES = 16;
  int member_errors [CHAIN_COUNT];
  string first_member_error [CHAIN_COUNT];

  initial begin
    int total_errors;
    int index;
    logic expected;

    if ($bits(dut.scan_out) != CHAIN_COUNT) begin
      $fatal(1, "FAIL vmg_scan_tb: the netlist has %0d chains, the description %0d", $bits(dut.scan_out),
             CHAIN_COUNT);
    end

    #20;
    for (int cycle = 0; cycle < PATTERN_LENGTH + LONGEST_CHAIN; cycle++) begin
      #1;
      if (cycle >= READ_START && cycle < READ_START + READ_CYCLES) begin
        for (int member = 0; member < MEMBER_COUNT; member++) begin
          int chain;
          chain = MEMBER_CHAIN[member];
          expected = pattern[chain][cycle - MEMBER_POSITION[member]] ^ MEMBER_INVERTS[member];
          if (member_value[member] !== expected) begin
            if (member_errors[chain] == 0) begin
              first_member_error[chain] = $sformatf("%s at position %0d holds %b in cycle %0d, %b expected",
                                                    MEMBER_NAME[member], MEMBER_POSITION[member],
                                                    member_value[member], cycle, expected);
            end
            member_errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        index = cycle - CHAIN_LENGTH[chain];
        if (index >= 0 && index < PATTERN_LENGTH) begin
          expected = pattern[chain][index] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = index;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
      end
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits shifted through", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "same polarity", PATTERN_LENGTH);
      end else begin
        $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong, first at bit %0d", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "same polarity", errors[chain], PATTERN_LENGTH,
                 first_error[chain]);
      end
      if (member_errors[chain] == 0) begin
        $display("chain %0d: %0d flops and %0d latches hold their bits in the described order and parity", chain,
                 CHAIN_LENGTH[chain], CHAIN_LATCHES[chain]);
      end else begin
        $display("chain %0d: %0d wrong reads of its flops and latches, first %s", chain, member_errors[chain],
                 first_member_error[chain]);
      end
      total_errors += errors[chain] + member_errors[chain];
    end
    if (total_errors != 0) begin
      $fatal(1, "FAIL vmg_scan_tb: %0d bits or reads wrong", total_errors);
    end
    $display("PASS vmg_scan_tb");
    $finish;
  end

endmodule
