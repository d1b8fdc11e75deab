// Register slave on hclk with the settings and status crossings to and from the core
module vmg_config (
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               hsel,
  input  logic [11:0]        haddr,
  input  logic [1:0]         htrans,
  input  logic               hwrite,
  input  logic [2:0]         hsize,
  input  logic               hready,
  input  logic [31:0]        hwdata,
  output logic [31:0]        hrdata,
  output logic               hreadyout,
  output logic               hresp,

  input  logic               core_clk,
  input  logic               core_rst_n,
  output vmg_pkg::settings_t core_settings,
  output logic               core_settings_valid,
  input  logic [15:0]        core_record_count,
  input  logic [7:0]         core_framing_errors,

  // test
  input  logic               scan_en
);

  vmg_pkg::settings_t staged;
  logic               commit;
  logic [6:0]         taken_generation;
  logic               pending;
  logic               core_ready;
  logic [15:0]        graded_records;
  logic [7:0]         graded_framing_errors;

  ahb_regs u_ahb_regs (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .scan_en               (scan_en),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hready                (hready),
    .hwdata                (hwdata),
    .hrdata                (hrdata),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .staged                (staged),
    .commit                (commit),
    .status_generation     (taken_generation),
    .status_pending        (pending),
    .status_core_ready     (core_ready),
    .graded_records        (graded_records),
    .graded_framing_errors (graded_framing_errors)
  );

  settings_cdc u_settings_cdc (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .commit              (commit),
    .staged              (staged),
    .taken_generation    (taken_generation),
    .pending             (pending),
    .core_ready          (core_ready),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_settings       (core_settings),
    .core_settings_valid (core_settings_valid),
    .scan_en             (scan_en)
  );

  status_cdc u_status_cdc (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .core_record_count     (core_record_count),
    .core_framing_errors   (core_framing_errors),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .graded_records        (graded_records),
    .graded_framing_errors (graded_framing_errors),
    .scan_en               (scan_en)
  );

endmodule
