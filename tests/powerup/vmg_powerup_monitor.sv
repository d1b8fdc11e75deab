// Power-up state of the slot controller, bound into it for the power-up runs (make powerup)
//
// The slot schedule's step counter is clocked only while a slot runs or reset is on, so its reset acts only through
// its clock gate. The runs must include a power-up in which the counter starts off zero and no slot runs before reset
// ends: the first slot then reads its words from address 0 only if reset cleared the counter. The monitor prints one
// line per run, at the first clock edge after reset has ended:
//   POWERUP slot_control idle step=N   the counter held N at power-up and no slot ran before reset ended
//   POWERUP slot_control busy step=N   a slot ran, or was starting, at some clock edge before reset ended
module vmg_powerup_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        slot_active,
  input logic        slot_start,
  input logic [10:0] step
);

  // The simulator gives every variable a random value before time 0, so the monitor's own state is set here.
  logic [10:0] first_step;
  logic        busy;
  logic        reset_seen;
  logic        reported;

  initial begin
    first_step = step;
    busy = 1'b0;
    reset_seen = 1'b0;
    reported = 1'b0;
  end

  always @(posedge clk) begin
    if (!reported) begin
      if (!rst_n) begin
        reset_seen = 1'b1;
      end
      if (reset_seen && rst_n) begin
        reported = 1'b1;
        $display("POWERUP slot_control %s step=%0d", busy ? "busy" : "idle", first_step);
      end else if (slot_active || slot_start) begin
        busy = 1'b1;
      end
    end
  end

endmodule

bind slot_control vmg_powerup_monitor u_powerup_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .slot_active (slot_active),
  .slot_start  (slot_start),
  .step        (step)
);
