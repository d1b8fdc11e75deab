// Posterior LLR store: two sets of four 128x64 macros, shared by the fill port and the decoder
module ldpc_posterior_store (
  input  logic         clk,

  // fill port
  input  logic         fill_write,
  input  logic         fill_set,
  input  logic [6:0]   fill_address,
  input  logic [255:0] fill_data,

  // decoder read
  input  logic         read_enable,
  input  logic         read_set,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data,

  // decoder write
  input  logic         write_enable,
  input  logic         write_set,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,

  // test
  input  logic         scan_en
);

  logic [255:0] set_read_data [2];

  // One copy of the set select for each pair of macros, the fourth of the word that it steers. A single flop
  // reached the multiplexers of all 256 lanes through a tree of ten buffers and inverters; each copy now drives
  // 64 multiplexers beside its pair. The copies are equal registers, kept apart against synthesis merging them.
  (* keep *) logic [3:0] read_select_q;

  for (genvar set_index = 0; set_index < 2; set_index++) begin : g_set
    logic         fill_hit;
    logic         write;
    logic [6:0]   address;
    logic [255:0] data;
    logic         read;

    assign fill_hit = fill_write && (fill_set == set_index[0]);
    assign write = fill_hit || (write_enable && (write_set == set_index[0]));
    assign address = fill_hit ? fill_address : write_address;
    assign data = fill_hit ? fill_data : write_data;
    assign read = read_enable && (read_set == set_index[0]);

    for (genvar m = 0; m < 4; m++) begin : g_macro
      vmg_ram_tp128x64 u_ram (
        .write_clk     (clk),
        .write         (write),
        .write_address (address),
        .write_data    (data[64 * m +: 64]),
        .read_clk      (clk),
        .read          (read),
        .read_address  (read_address),
        .read_data     (set_read_data[set_index][64 * m +: 64]),
        .test_enable   (scan_en)
      );
    end
  end

  // read data select
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_select_q <= {4{read_set}};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_select
    assign read_data[64 * m +: 64] = read_select_q[m] ? set_read_data[1][64 * m +: 64] : set_read_data[0][64 * m +: 64];
  end

endmodule
