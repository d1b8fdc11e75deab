package vmg_pkg;

  // sizing: depth of the detectors' reliability-update window (12 to 24)
  localparam int unsigned RELIABILITY_WINDOW = 24;

  // one committed set of settings, carried with a slot
  typedef struct packed {
    logic              second_pass_marginal;
    logic [6:0]        generation;
    logic signed [5:0] tap3;
    logic signed [5:0] tap2;
    logic signed [5:0] tap1;
    logic signed [5:0] tap0;
    logic [2:0]        offset;
    logic [6:0]        edge3;
    logic [6:0]        edge2;
    logic [6:0]        edge1;
    logic [11:0]       rewrite;
    logic [11:0]       marginal;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    second_pass_marginal: 1'b0,
    generation: 7'd0,
    tap3:       -6'sd2,
    tap2:       6'sd6,
    tap1:       6'sd14,
    tap0:       6'sd8,
    offset:     3'd1,
    edge3:      7'd48,
    edge2:      7'd24,
    edge1:      7'd8,
    rewrite:    12'd256,
    marginal:   12'd64
  };

endpackage
