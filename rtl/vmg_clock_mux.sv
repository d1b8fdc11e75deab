// Clock root multiplexer: scan_clk replaces the functional clock in scan mode.
//
// The cells are instantiated, not inferred, so that every root has the same cell at every corner whatever synthesis
// chooses elsewhere: an AO22x2 in LVT, the threshold of the clock tree's buffers, so that the root's delay tracks
// the tree's from corner to corner. The select's complement comes from an LVT inverter. Synthesis and every repair
// step of the layout keep both cells (don't touch); a check on the final netlist fails if a root's first cell is
// another cell.
//   clk = functional_clk & ~scan_mode | scan_clk & scan_mode
module vmg_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic functional_select;

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_L u_select_inv (
    .A (scan_mode),
    .Y (functional_select)
  );

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk)
  );

endmodule
