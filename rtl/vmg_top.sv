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

  import vmg_pkg::*;

  // clock roots
  logic clk;
  logic sample_clk;
  logic bus_clk;

  vmg_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (clk)
  );

  vmg_clock_mux u_sample_clock_mux (
    .functional_clk (smp_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (sample_clk)
  );

  vmg_clock_mux u_bus_clock_mux (
    .functional_clk (hclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (bus_clk)
  );

  // Resets. Either raw reset clears both sides of the sample FIFO at once, because the FIFO is reset as a whole
  // and its ready output must fall even while the sample clock is stopped.
  logic rst_n;
  logic fifo_reset_in_n;
  logic fifo_write_rst_n;
  logic fifo_read_rst_n;

  assign fifo_reset_in_n = core_rst_n && smp_rst_n;

  vmg_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  vmg_reset_sync u_sample_reset_sync (
    .clk       (sample_clk),
    .rst_n_in  (fifo_reset_in_n),
    .scan_mode (scan_mode),
    .rst_n_out (fifo_write_rst_n)
  );

  vmg_reset_sync u_fifo_reset_sync (
    .clk       (clk),
    .rst_n_in  (fifo_reset_in_n),
    .scan_mode (scan_mode),
    .rst_n_out (fifo_read_rst_n)
  );

  // registers
  settings_t   settings;
  logic        settings_valid;
  logic [15:0] record_count;
  logic [7:0]  framing_errors;

  vmg_config u_config (
    .hclk                (bus_clk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hready              (hready),
    .hwdata              (hwdata),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .core_clk            (clk),
    .core_rst_n          (rst_n),
    .core_settings       (settings),
    .core_settings_valid (settings_valid),
    .core_record_count   (record_count),
    .core_framing_errors (framing_errors),
    .scan_en             (scan_en)
  );

  // sample FIFO
  logic        fifo_running;
  logic [1:0]  ring_occupied;
  logic        fifo_read;
  logic        fifo_read_half;
  logic [63:0] fifo_read_data;

  smp_fifo u_fifo (
    .write_clk     (sample_clk),
    .write_rst_n   (fifo_write_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_track     (smp_track),
    .smp_sof       (smp_sof),
    .smp_eof       (smp_eof),
    .clk           (clk),
    .rst_n         (fifo_read_rst_n),
    .running       (fifo_running),
    .ring_occupied (ring_occupied),
    .read          (fifo_read),
    .read_half     (fifo_read_half),
    .read_data     (fifo_read_data),
    .scan_en       (scan_en)
  );

  // framing and sample buffers
  logic             buffer_write;
  logic             buffer_write_half;
  logic             buffer_write_index;
  logic [7:0]       buffer_write_address;
  logic [47:0]      buffer_write_data;
  logic [1:0][1:0]  codeword_count;
  logic [1:0]       oldest_buffer;
  logic [1:0][4:0]  oldest_track;
  logic [1:0]       half_empty;
  logic [1:0]       release_buffer;
  logic [1:0]       buffer_read;
  logic [1:0]       buffer_read_index;
  logic [7:0]       buffer_read_address;
  logic [1:0][47:0] buffer_read_data;

  smp_ingest u_ingest (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .fifo_running         (fifo_running),
    .ring_occupied        (ring_occupied),
    .fifo_read            (fifo_read),
    .fifo_read_half       (fifo_read_half),
    .fifo_read_data       (fifo_read_data),
    .buffer_write         (buffer_write),
    .buffer_write_half    (buffer_write_half),
    .buffer_write_index   (buffer_write_index),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .codeword_count       (codeword_count),
    .oldest_buffer        (oldest_buffer),
    .oldest_track         (oldest_track),
    .half_empty           (half_empty),
    .release_buffer       (release_buffer),
    .framing_errors       (framing_errors)
  );

  smp_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (buffer_write),
    .write_half    (buffer_write_half),
    .write_index   (buffer_write_index),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read          (buffer_read),
    .read_index    (buffer_read_index),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data),
    .scan_en       (scan_en)
  );

  // slots
  logic               detector_enable;
  logic [23:0]        taps;
  logic [1:0]         sample_valid;
  logic [1:0]         sample_first;
  logic [1:0][5:0]    sample;
  logic [1:0]         word_valid;
  logic [1:0][5:0]    word_column;
  logic [1:0][255:0]  word_data;
  logic [1:0]         word_last;
  logic               fill_write;
  logic               fill_set;
  logic [6:0]         fill_address;
  logic [255:0]       fill_data;
  logic               decode_start;
  logic               decode_set;
  logic [1:0]         decode_active;
  logic [2:0]         decode_offset;
  logic               decode_busy;
  settings_t          grade_settings;
  logic [4:0]         grade_track0;
  logic [4:0]         grade_track1;
  logic               grade_idle;

  slot_control u_slot_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .settings            (settings),
    .settings_valid      (settings_valid),
    .codeword_count      (codeword_count),
    .oldest_buffer       (oldest_buffer),
    .oldest_track        (oldest_track),
    .half_empty          (half_empty),
    .release_buffer      (release_buffer),
    .buffer_read         (buffer_read),
    .buffer_read_index   (buffer_read_index),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .detector_enable     (detector_enable),
    .taps                (taps),
    .sample_valid        (sample_valid),
    .sample_first        (sample_first),
    .sample              (sample),
    .word_valid          (word_valid),
    .word_column         (word_column),
    .word_data           (word_data),
    .word_last           (word_last),
    .fill_write          (fill_write),
    .fill_set            (fill_set),
    .fill_address        (fill_address),
    .fill_data           (fill_data),
    .start               (decode_start),
    .start_set           (decode_set),
    .start_active        (decode_active),
    .offset              (decode_offset),
    .busy                (decode_busy),
    .grade_settings      (grade_settings),
    .grade_track0        (grade_track0),
    .grade_track1        (grade_track1),
    .grade_idle          (grade_idle),
    .record_count        (record_count)
  );

  // detectors on clocks that stop between bursts, and their packers, one per half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic             detector_clk;
    logic             llr_valid;
    logic             llr_first;
    logic signed [7:0] llr;

    vmg_clock_gate u_detector_gate (
      .clk         (clk),
      .enable      (detector_enable),
      .test_enable (scan_en),
      .gated_clk   (detector_clk)
    );

    sova_detector u_detector (
      .clk       (detector_clk),
      .rst_n     (rst_n),
      .taps      (taps),
      .in_valid  (sample_valid[h]),
      .in_first  (sample_first[h]),
      .in_sample (sample[h]),
      .out_valid (llr_valid),
      .out_first (llr_first),
      .out_llr   (llr)
    );

    llr_packer u_packer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .run         (detector_enable),
      .in_valid    (llr_valid),
      .in_first    (llr_first),
      .in_llr      (llr),
      .word_valid  (word_valid[h]),
      .word_column (word_column[h]),
      .word_data   (word_data[h]),
      .word_last   (word_last[h])
    );
  end

  // decoder
  logic         hist_valid;
  logic         hist_first;
  logic         hist_half;
  logic [223:0] hist_magnitude;
  logic         pass_done;
  logic         pass_half;
  logic         pass_second;
  logic         pass_last;
  logic [7:0]   pass_unsat;

  ldpc_decoder u_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fill_write     (fill_write),
    .fill_set       (fill_set),
    .fill_address   (fill_address),
    .fill_data      (fill_data),
    .start          (decode_start),
    .start_set      (decode_set),
    .start_active   (decode_active),
    .offset         (decode_offset),
    .busy           (decode_busy),
    .hist_valid     (hist_valid),
    .hist_first     (hist_first),
    .hist_half      (hist_half),
    .hist_magnitude (hist_magnitude),
    .pass_done      (pass_done),
    .pass_half      (pass_half),
    .pass_second    (pass_second),
    .pass_last      (pass_last),
    .pass_unsat     (pass_unsat)
  );

  // records
  grade_unit u_grade (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .settings       (grade_settings),
    .track0         (grade_track0),
    .track1         (grade_track1),
    .hist_valid     (hist_valid),
    .hist_first     (hist_first),
    .hist_half      (hist_half),
    .hist_magnitude (hist_magnitude),
    .pass_done      (pass_done),
    .pass_half      (pass_half),
    .pass_second    (pass_second),
    .pass_last      (pass_last),
    .pass_unsat     (pass_unsat),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .idle           (grade_idle),
    .record_count   (record_count)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
