// Sample buffers: two 256x64 ping-pong buffers per half, one codeword each, word address = beat index
module smp_buffer (
  input  logic             clk,
  input  logic             rst_n,

  // from the ingest, into a filling buffer
  input  logic             write,
  input  logic             write_half,
  input  logic             write_index,
  input  logic [7:0]       write_address,
  input  logic [47:0]      write_data,

  // from the slot controller, out of a full buffer of each half
  input  logic [1:0]       read,
  input  logic [1:0]       read_index,
  input  logic [7:0]       read_address,
  output logic [1:0][47:0] read_data,

  // test
  input  logic             scan_en
);

  logic [1:0] read_index_taken;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (read[h]) begin
        read_index_taken[h] <= read_index[h];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [1:0][63:0] macro_data;

    for (genvar i = 0; i < 2; i++) begin : g_buffer
      logic write_hit;
      logic read_hit;

      assign write_hit = write && write_half == 1'(h) && write_index == 1'(i);
      assign read_hit = read[h] && read_index[h] == 1'(i);

      vmg_ram_sp256x64 u_ram (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (write_hit || read_hit),
        .write       (write_hit),
        .address     (write_hit ? write_address : read_address),
        .write_data  ({16'd0, write_data}),
        .read_data   (macro_data[i])
      );

      assert property (@(posedge clk) disable iff (!rst_n) !(write_hit && read_hit));
    end

    assign read_data[h] = macro_data[read_index_taken[h]][47:0];
  end

endmodule
