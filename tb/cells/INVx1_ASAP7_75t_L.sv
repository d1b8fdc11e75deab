// Simulation model of the ASAP7 inverter that gives a clock root multiplexer its select's complement
module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
