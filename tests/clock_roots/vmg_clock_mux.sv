// Behavioural root multiplexer of release 1.3, for the clock root check's fault run: synthesis chooses its cell
module vmg_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  assign clk = scan_mode ? scan_clk : functional_clk;

endmodule
