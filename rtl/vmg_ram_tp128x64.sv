// Two-port 128x64 register file (sample FIFO, posterior LLRs) with a gated read clock and, optionally, a gated write clock
module vmg_ram_tp128x64 #(
  parameter bit WRITE_CLOCK_GATE = 1'b1
) (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        test_enable,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic gated_write_clk;
  logic gated_read_clk;

  if (WRITE_CLOCK_GATE) begin : g_write_gate
    vmg_clock_gate u_write_clock_gate (
      .clk         (write_clk),
      .enable      (write),
      .test_enable (test_enable),
      .gated_clk   (gated_write_clk)
    );
  end else begin : g_write_free
    assign gated_write_clk = write_clk;
  end

  vmg_clock_gate u_read_clock_gate (
    .clk         (read_clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (gated_read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (gated_write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),  // whole words only
    .rclk      (gated_read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
