// AHB-Lite master of the testbench, with its protocol checks
module vmg_tb_ahb (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic        hready,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 0.5ns;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic        error;
    logic        idle;
    logic        deselect;
    logic [1:0]  other_waits;
  } transfer_t;

  int errors = 0;
  bit busy = 0;
  bit checking = 0;
  int reset_edges = 0;
  transfer_t transfers[$];
  logic [31:0] read_data[$];

  // The bus has one more slave, which answers the deselected transfers. hready comes from the slave that owns the
  // data phase, as the interconnect would multiplex it.
  bit other_phase = 0;
  int other_waits = 0;

  assign hready = other_phase ? (other_waits == 0) : hreadyout;

  initial begin
    hresetn = 0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic string direction(transfer_t transfer);
    if (transfer.write)
      return "write";
    return "read";
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR %0.3f ns: ahb: %s", $realtime, message);
  endtask

  // Outputs are judged only after hresetn has been low at an edge, because a netlist starts from a random state.
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (reset_edges >= 1)
        assert (hreadyout === 1'b1 && hresp === 1'b0)
        else fail("hreadyout low or ERROR during hresetn");
      reset_edges++;
      if (reset_edges >= 2)
        checking = 1;
    end else begin
      reset_edges = 0;
      if (checking && !busy)
        assert (hreadyout === 1'b1 && hresp === 1'b0)
        else fail("bus idle but hreadyout low or ERROR");
    end
  end

  // Reset
  task automatic reset(int cycles);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 0;
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1;
  endtask

  task automatic assert_reset();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 0;
  endtask

  // An idle transfer has htrans IDLE, and a deselected one goes to the other slave (hsel low), which inserts
  // other_waits wait states. The block must ignore both.
  task automatic add(logic write, logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                     logic error = 0, logic idle = 0, logic deselect = 0, int other_waits = 0);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.data = data;
    transfer.error = error;
    transfer.idle = idle;
    transfer.deselect = deselect;
    transfer.other_waits = 2'(other_waits);
    transfers.push_back(transfer);
  endtask

  // Run the queued transfers back to back. Every address phase follows the previous one in the next cycle, so data
  // phases overlap address phases as AHB allows, and an address phase is held while hready is low. An OKAY transfer
  // must finish with no wait state, an ERROR response must take exactly two cycles (hreadyout low, then high, hresp
  // high in both). With release_reset set, hresetn rises together with the first address phase.
  task automatic execute(bit release_reset = 0);
    int count;
    int address_index;
    int data_index;
    int wait_cycles;
    int stall_cycles;
    logic ready;
    logic response;
    logic [31:0] data;
    bit done;
    count = transfers.size();
    address_index = 0;
    data_index = -1;
    wait_cycles = 0;
    stall_cycles = 0;
    done = (count == 0);
    read_data.delete();
    for (int i = 0; i < count; i++)
      read_data.push_back('0);
    busy = 1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    if (release_reset)
      hresetn = 1;
    drive_address(address_index, count);
    while (!done) begin
      @(posedge hclk);
      ready = hready;
      response = hresp;
      data = hrdata;
      if (data_index >= 0 && !other_phase) begin
        if (!ready) begin
          wait_cycles++;
          if (!transfers[data_index].error)
            fail($sformatf("wait state or ERROR on %s of 0x%03h", direction(transfers[data_index]),
                           transfers[data_index].address));
          else
            assert (response === 1'b1 && wait_cycles == 1)
            else fail($sformatf("ERROR response to 0x%03h not two cycles", transfers[data_index].address));
        end else begin
          if (transfers[data_index].error)
            assert (response === 1'b1 && wait_cycles == 1)
            else fail($sformatf("%s of 0x%03h size %0d: expected ERROR, got hresp %b after %0d wait cycles",
                                direction(transfers[data_index]), transfers[data_index].address,
                                transfers[data_index].size, response, wait_cycles));
          else
            assert (response === 1'b0)
            else fail($sformatf("%s of 0x%03h: unexpected ERROR", direction(transfers[data_index]),
                                transfers[data_index].address));
          read_data[data_index] = data;
        end
      end
      if (ready) begin
        data_index = (address_index < count) ? address_index : -1;
        if (address_index < count)
          address_index++;
        wait_cycles = 0;
        stall_cycles = 0;
        done = (data_index < 0);
      end else begin
        stall_cycles++;
        if (stall_cycles > 4) begin
          fail("hreadyout stays low");
          done = 1;
        end
      end
      #(DRIVE_DELAY);
      if (ready) begin
        drive_address(address_index, count);
        hwdata = (data_index >= 0 && transfers[data_index].write) ? transfers[data_index].data : 32'h0;
        other_phase = data_index >= 0 && transfers[data_index].deselect;
        other_waits = other_phase ? int'(transfers[data_index].other_waits) : 0;
      end else if (other_phase) begin
        other_waits--;
      end
    end
    other_phase = 0;
    busy = 0;
    transfers.delete();
  endtask

  task automatic drive_address(int index, int count);
    if (index < count) begin
      hsel = !transfers[index].deselect;
      haddr = transfers[index].address;
      htrans = transfers[index].idle ? IDLE : NONSEQ;
      hwrite = transfers[index].write;
      hsize = transfers[index].size;
    end else begin
      hsel = 0;
      htrans = IDLE;
      hwrite = 0;
      hsize = 3'd2;
    end
  endtask

  // Single transfers
  task automatic write(logic [11:0] address, logic [31:0] data);
    add(1, address, data);
    execute();
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    add(0, address, 32'h0);
    execute();
    data = read_data[0];
  endtask

  task automatic check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read(address, data);
    assert ((data & mask) === (expected & mask))
    else fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

endmodule
