module vmg_top (
  // read channel
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic [4:0]  smp_track,
  input  logic        smp_sof,
  input  logic        smp_eof,

  // rewrite controller
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [95:0] rec_data,

  // fabric
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // test
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
