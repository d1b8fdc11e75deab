// Circulant rotator: output lane r takes input lane (r + shift) mod 32, lanes of 8 bits
module ldpc_rotator (
  input  logic [31:0][7:0] data_in,
  input  logic [4:0]       shift,
  output logic [31:0][7:0] data_out
);

  logic [31:0][7:0] level [6];

  assign level[0] = data_in;

  for (genvar k = 0; k < 5; k++) begin : g_level
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      assign level[k + 1][lane] = shift[k] ? level[k][(lane + (1 << k)) % 32] : level[k][lane];
    end
  end

  assign data_out = level[5];

endmodule
