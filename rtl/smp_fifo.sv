// Two-clock sample FIFO, held in one 128x64 register file as two 64-word rings (address bit 6 is the half)
//
// Each ring has its own binary and Gray pointers, and only the Gray pointers cross. Both sides are reset together
// from the raw resets, and a request/acknowledge handshake then keeps each side's pointers at zero until the other
// side has been through its own reset, so a side never reads a pointer from before the reset, even when the sample
// clock was stopped. The write side offers smp_ready only in its run state and while both rings can take four beats.
module smp_fifo (
  // sample side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic [4:0]  smp_track,
  input  logic        smp_sof,
  input  logic        smp_eof,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        running,
  output logic [1:0]  ring_occupied,
  input  logic        read,
  input  logic        read_half,
  output logic [63:0] read_data,

  // test
  input  logic        scan_en
);

  // write side states, Gray coded because they cross
  localparam logic [1:0] WRITE_HOLD = 2'b00;
  localparam logic [1:0] WRITE_ACKNOWLEDGE = 2'b01;
  localparam logic [1:0] WRITE_RUN = 2'b11;

  // read side states
  localparam logic [1:0] READ_REQUEST = 2'b00;
  localparam logic [1:0] READ_RELEASE = 2'b01;
  localparam logic [1:0] READ_RUN = 2'b11;

  logic [1:0]      write_state;
  logic [1:0]      read_state;
  logic            request_at_write;
  logic            released_at_write;
  logic [1:0]      write_state_at_read;
  logic [1:0][6:0] write_gray;
  logic [1:0][6:0] read_gray;

  // Bit 0 of the read state is low only in READ_REQUEST. It crosses straight from its flop, with no gate ahead of
  // the synchronizer, and is inverted on the write side.
  vmg_sync u_request_sync (
    .clk      (write_clk),
    .async_in (read_state[0]),
    .sync_out (released_at_write)
  );

  assign request_at_write = !released_at_write;

  vmg_sync #(
    .WIDTH (2)
  ) u_state_sync (
    .clk      (clk),
    .async_in (write_state),
    .sync_out (write_state_at_read)
  );

  // write side

  logic [1:0][6:0] write_pointer;
  logic [1:0][6:0] read_gray_at_write;
  logic [1:0][6:0] read_pointer_at_write;
  logic [1:0]      ring_has_room;
  logic [1:0]      next_write_state;
  logic            write_running;

  for (genvar h = 0; h < 2; h++) begin : g_read_gray_sync
    vmg_sync #(
      .WIDTH (7)
    ) u_sync (
      .clk      (write_clk),
      .async_in (read_gray[h]),
      .sync_out (read_gray_at_write[h])
    );
  end

  // handshake
  always_comb begin
    next_write_state = write_state;
    case (write_state)
      WRITE_HOLD:        if (request_at_write) next_write_state = WRITE_ACKNOWLEDGE;
      WRITE_ACKNOWLEDGE: if (!request_at_write) next_write_state = WRITE_RUN;
      default:           if (request_at_write) next_write_state = WRITE_ACKNOWLEDGE;
    endcase
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_state <= WRITE_HOLD;
    end else begin
      write_state <= next_write_state;
    end
  end

  assign write_running = (write_state == WRITE_RUN);

  // free words per ring
  for (genvar h = 0; h < 2; h++) begin : g_room
    always_comb begin
      read_pointer_at_write[h][6] = read_gray_at_write[h][6];
      for (int i = 5; i >= 0; i--) begin
        read_pointer_at_write[h][i] = read_pointer_at_write[h][i+1] ^ read_gray_at_write[h][i];
      end
    end

    assign ring_has_room[h] = (7'(write_pointer[h] - read_pointer_at_write[h]) <= 7'd60);
  end

  // A ring with 60 words used still has room for the beat in the input register and the two beats that this
  // ready can admit before the next one is computed.
  logic ready_register;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= (next_write_state == WRITE_RUN) && (&ring_has_room);
    end
  end

  // The reset synchronizer output drops ready at once on either raw reset, so no beat is taken at the first edge of
  // a sample clock that was stopped during a core reset.
  assign smp_ready = ready_register && write_rst_n;

  // input register
  logic        beat_valid;
  logic [47:0] beat_data;
  logic [4:0]  beat_track;
  logic        beat_sof;
  logic        beat_eof;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= smp_valid && smp_ready;
    end
  end

  logic beat_enable;
  logic beat_clk;

  assign beat_enable = smp_valid && smp_ready;

  vmg_clock_gate u_beat_clock_gate (
    .clk         (write_clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= smp_data;
    beat_track <= smp_track;
    beat_sof <= smp_sof;
    beat_eof <= smp_eof;
  end

  // ring write
  logic        ring_write;
  logic [6:0]  ring_write_address;
  logic [63:0] ring_write_data;

  assign ring_write = beat_valid && write_running;
  assign ring_write_address = {beat_track[4], write_pointer[beat_track[4]][5:0]};
  assign ring_write_data = {9'd0, beat_eof, beat_sof, beat_track, beat_data};

  // The Gray pointer moves at the same edge as the write, so the core sees a word no earlier than two of its own
  // edges after it was written.
  for (genvar h = 0; h < 2; h++) begin : g_write_pointer
    logic [6:0] pointer;
    logic [6:0] next_pointer;
    logic       pointer_enable;
    logic       pointer_clk;

    assign next_pointer = pointer + 7'd1;
    assign pointer_enable = !write_rst_n || !write_running || (ring_write && beat_track[4] == 1'(h));

    vmg_clock_gate u_pointer_clock_gate (
      .clk         (write_clk),
      .enable      (pointer_enable),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (!write_rst_n || !write_running) begin
        pointer <= 7'd0;
        write_gray[h] <= 7'd0;
      end else begin
        pointer <= next_pointer;
        write_gray[h] <= next_pointer ^ (next_pointer >> 1);
      end
    end

    assign write_pointer[h] = pointer;
  end

  // read side

  logic [1:0][6:0] read_pointer;
  logic [1:0][6:0] write_gray_at_read;

  for (genvar h = 0; h < 2; h++) begin : g_write_gray_sync
    vmg_sync #(
      .WIDTH (7)
    ) u_sync (
      .clk      (clk),
      .async_in (write_gray[h]),
      .sync_out (write_gray_at_read[h])
    );
  end

  // A reset steps the write state from RUN to HOLD, both bits at once, and a core edge between the two bits'
  // arrivals reads ACKNOWLEDGE. We take a write state only when two successive samples agree. The crossing
  // constraints keep the two bits' skew under half a core period, so a mixed code is never sampled twice.
  logic [1:0] sampled_write_state;
  logic       hold_seen;
  logic       acknowledge_seen;
  logic       run_seen;

  always_ff @(posedge clk) begin
    sampled_write_state <= write_state_at_read;
  end

  assign hold_seen = (write_state_at_read == WRITE_HOLD) && (sampled_write_state == WRITE_HOLD);
  assign acknowledge_seen = (write_state_at_read == WRITE_ACKNOWLEDGE) && (sampled_write_state == WRITE_ACKNOWLEDGE);
  assign run_seen = (write_state_at_read == WRITE_RUN) && (sampled_write_state == WRITE_RUN);

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_REQUEST;
    end else begin
      case (read_state)
        READ_REQUEST: if (acknowledge_seen) read_state <= READ_RELEASE;
        READ_RELEASE: begin
          if (run_seen) begin
            read_state <= READ_RUN;
          end else if (hold_seen) begin
            read_state <= READ_REQUEST;
          end
        end
        default:      if (hold_seen) read_state <= READ_REQUEST;
      endcase
    end
  end

  assign running = (read_state == READ_RUN);

  for (genvar h = 0; h < 2; h++) begin : g_read_pointer
    logic [6:0] pointer;
    logic [6:0] next_pointer;
    logic       pointer_enable;
    logic       pointer_clk;

    assign next_pointer = pointer + 7'd1;
    assign pointer_enable = !rst_n || !running || (read && read_half == 1'(h));

    vmg_clock_gate u_pointer_clock_gate (
      .clk         (clk),
      .enable      (pointer_enable),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (!rst_n || !running) begin
        pointer <= 7'd0;
        read_gray[h] <= 7'd0;
      end else begin
        pointer <= next_pointer;
        read_gray[h] <= next_pointer ^ (next_pointer >> 1);
      end
    end

    assign read_pointer[h] = pointer;

    // The write side clears its pointers only at a sample clock edge, which may not come for a long time after a
    // reset. A reset empties the rings, so we show a ring occupied only while the FIFO runs.
    assign ring_occupied[h] = running && (write_gray_at_read[h] != read_gray[h]);
  end

  // Ring memory. Its write clock stays free, since at full rate a beat is written on every sample clock edge.
  vmg_ram_tp128x64 #(
    .WRITE_CLOCK_GATE (1'b0)
  ) u_ring (
    .write_clk     (write_clk),
    .write         (ring_write),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .read_clk      (clk),
    .read          (read && running),
    .read_address  ({read_half, read_pointer[read_half][5:0]}),
    .read_data     (read_data),
    .test_enable   (scan_en)
  );

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) read |-> running && ring_occupied[read_half]);

endmodule
