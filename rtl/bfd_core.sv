// ============================================================================
// bfd_core.sv : detector core, all units and their connections
// ============================================================================

module bfd_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        det_clk,
  input  logic [11:0] det_pixel,
  input  logic        det_valid,
  input  logic        det_line_start,
  output logic        ovl_clk,
  output logic [7:0]  ovl_data,
  output logic        ovl_valid,
  output logic        ovl_line_start,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  import bfd_pkg::*;

  // Must equal FILTER_LATENCY of bfd_filter_bank. The line buffer holds
  // each pixel in the FIFO for the rest of 14 cycles, so that values reach
  // the overlay's rate buffer shortly before their release.
  localparam int FILTER_LATENCY = 7;
  localparam int HOLD_CYCLES    = 14 - FILTER_LATENCY;

  // The window holds back its steps while this many values are between its
  // output and their release, so the overlay's rate buffer never overflows
  localparam int RATE_DEPTH     = 16;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  // Clocks and resets
  logic         rst_n_core;
  logic         pipe_rst_n;
  logic         pipe_run;
  logic         det_clk_muxed;
  logic         det_rst_n;
  logic         spi_sclk_muxed;
  logic         ovl_div;
  logic [1:0]   ovl_phase;
  logic         ovl_rst_n;
  logic         bist_en_sync;
  logic [4:0]   cycle_count;

  // Configuration
  logic         cfg_run;
  logic [11:0]  cfg_line_length;
  logic [7:0]   cfg_threshold;
  logic [15:0]  cfg_contrast_floor;
  logic [15:0]  cfg_size_min;
  logic [15:0]  cfg_size_max;
  logic [7:0]   cfg_elong_min;

  // Detector FIFO
  logic         fifo_valid;
  logic [11:0]  fifo_pixel;
  logic         fifo_first;
  logic         fifo_last;
  logic [4:0]   fifo_age;
  logic         fifo_pop;
  logic         fifo_overflow;
  logic         line_error;

  // Window
  logic         win_valid;
  logic         win_first;
  logic         win_last;
  logic [10:0]  win_column;
  logic [299:0] win_pixels;
  logic [4:0]   win_stamp;
  logic         gap_cycle;
  logic         line_done;
  logic [11:0]  line_done_cycles;

  // Contrast and filter
  logic         ctr_valid;
  logic [14:0]  ctr_recip;
  logic         flt_valid;
  logic         flt_first;
  logic         flt_last;
  logic [7:0]   flt_strength;
  logic [3:0]   flt_orient;
  logic [4:0]   flt_stamp;
  logic         ovl_pop;

  // Labeler and scorer
  logic         closed_valid;
  logic [187:0] closed_record;
  logic [15:0]  closed_row;
  logic         label_miss;
  logic         pixel_drop;
  logic [5:0]   pixel_drop_count;
  logic         row_end_hold;
  logic [4:0]   queue_level;
  logic [63:0]  queue_head;
  logic         queue_pop;
  logic         queue_overflow;
  logic         close_drop;
  logic         closed;

  // Memory BIST, fail bits in the order lb0-3, cs0, cs1, ll, ut, rec0-5
  bist_bus_t    bist;
  logic [13:0]  bist_fail_bits;
  logic         bist_active;
  logic         bist_failed;
  logic [13:0]  bist_fail_map;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  bfd_clock_reset u_clock_reset (
    .clk            (clk),
    .det_clk        (det_clk),
    .spi_sclk       (spi_sclk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bist_en        (bist_en),
    .cfg_run        (cfg_run),
    .bist_active    (bist_active),
    .rst_n_core     (rst_n_core),
    .pipe_rst_n     (pipe_rst_n),
    .pipe_run       (pipe_run),
    .det_clk_muxed  (det_clk_muxed),
    .det_rst_n      (det_rst_n),
    .spi_sclk_muxed (spi_sclk_muxed),
    .ovl_div        (ovl_div),
    .ovl_phase      (ovl_phase),
    .ovl_rst_n      (ovl_rst_n),
    .ovl_fwd_clk    (ovl_clk),
    .bist_en_sync   (bist_en_sync),
    .cycle_count    (cycle_count)
  );

  // --------------------------------------------------------------------------
  // Pixel path
  // --------------------------------------------------------------------------

  bfd_det_if u_det_if (
    .clk             (clk),
    .rst_n_core      (rst_n_core),
    .pipe_rst_n      (pipe_rst_n),
    .pipe_run        (pipe_run),
    .scan_en         (scan_en),
    .det_clk         (det_clk_muxed),
    .det_rst_n       (det_rst_n),
    .det_pixel       (det_pixel),
    .det_valid       (det_valid),
    .det_line_start  (det_line_start),
    .cfg_line_length (cfg_line_length),
    .cycle_count     (cycle_count),
    .fifo_pop        (fifo_pop),
    .fifo_valid      (fifo_valid),
    .fifo_pixel      (fifo_pixel),
    .fifo_first      (fifo_first),
    .fifo_last       (fifo_last),
    .fifo_age        (fifo_age),
    .fifo_overflow   (fifo_overflow),
    .line_error      (line_error)
  );

  bfd_line_buffer #(
    .HOLD_CYCLES (HOLD_CYCLES),
    .RATE_DEPTH  (RATE_DEPTH)
  ) u_line_buffer (
    .clk              (clk),
    .rst_n_core       (rst_n_core),
    .pipe_rst_n       (pipe_rst_n),
    .pipe_run         (pipe_run),
    .scan_en          (scan_en),
    .cycle_count      (cycle_count),
    .fifo_valid       (fifo_valid),
    .fifo_pixel       (fifo_pixel),
    .fifo_first       (fifo_first),
    .fifo_last        (fifo_last),
    .fifo_age         (fifo_age),
    .ovl_pop          (ovl_pop),
    .row_end_hold     (row_end_hold),
    .fifo_pop         (fifo_pop),
    .win_valid        (win_valid),
    .win_first        (win_first),
    .win_last         (win_last),
    .win_column       (win_column),
    .win_pixels       (win_pixels),
    .win_stamp        (win_stamp),
    .gap_cycle        (gap_cycle),
    .line_done        (line_done),
    .line_done_cycles (line_done_cycles),
    .bist             (bist),
    .bist_fail        (bist_fail_bits[3:0])
  );

  bfd_contrast u_contrast (
    .clk                (clk),
    .rst_n_core         (rst_n_core),
    .pipe_rst_n         (pipe_rst_n),
    .scan_en            (scan_en),
    .win_valid          (win_valid),
    .win_first          (win_first),
    .win_last           (win_last),
    .win_column         (win_column),
    .win_centre         (win_pixels[155:144]),
    .cfg_contrast_floor (cfg_contrast_floor),
    .ctr_valid          (ctr_valid),
    .ctr_recip          (ctr_recip),
    .bist               (bist),
    .bist_fail          (bist_fail_bits[5:4])
  );

  bfd_filter_bank u_filter_bank (
    .clk          (clk),
    .rst_n_core   (rst_n_core),
    .pipe_rst_n   (pipe_rst_n),
    .scan_en      (scan_en),
    .win_valid    (win_valid),
    .win_first    (win_first),
    .win_last     (win_last),
    .win_pixels   (win_pixels),
    .win_stamp    (win_stamp),
    .ctr_valid    (ctr_valid),
    .ctr_recip    (ctr_recip),
    .flt_valid    (flt_valid),
    .flt_first    (flt_first),
    .flt_last     (flt_last),
    .flt_column   (),
    .flt_strength (flt_strength),
    .flt_orient   (flt_orient),
    .flt_stamp    (flt_stamp)
  );

  bfd_overlay #(
    .DEPTH (RATE_DEPTH)
  ) u_overlay (
    .clk            (clk),
    .rst_n_core     (rst_n_core),
    .pipe_rst_n     (pipe_rst_n),
    .scan_en        (scan_en),
    .cycle_count    (cycle_count),
    .ovl_phase      (ovl_phase),
    .ovl_div        (ovl_div),
    .ovl_rst_n      (ovl_rst_n),
    .flt_valid      (flt_valid),
    .flt_first      (flt_first),
    .flt_strength   (flt_strength),
    .flt_stamp      (flt_stamp),
    .ovl_pop        (ovl_pop),
    .ovl_data       (ovl_data),
    .ovl_valid      (ovl_valid),
    .ovl_line_start (ovl_line_start)
  );

  // --------------------------------------------------------------------------
  // Components and records
  // --------------------------------------------------------------------------

  bfd_labeler u_labeler (
    .clk           (clk),
    .rst_n_core    (rst_n_core),
    .pipe_rst_n    (pipe_rst_n),
    .scan_en       (scan_en),
    .flt_valid     (flt_valid),
    .flt_first     (flt_first),
    .flt_last      (flt_last),
    .flt_strength  (flt_strength),
    .flt_orient    (flt_orient),
    .cfg_threshold (cfg_threshold),
    .line_error    (line_error),
    .closed_valid  (closed_valid),
    .closed_record (closed_record),
    .closed_row    (closed_row),
    .label_miss    (label_miss),
    .pixel_drop    (pixel_drop),
    .pixel_drop_count (pixel_drop_count),
    .row_end_hold  (row_end_hold),
    .bist          (bist),
    .bist_fail     (bist_fail_bits[13:6])
  );

  bfd_scorer u_scorer (
    .clk            (clk),
    .rst_n_core     (rst_n_core),
    .pipe_rst_n     (pipe_rst_n),
    .scan_en        (scan_en),
    .closed_valid   (closed_valid),
    .closed_record  (closed_record),
    .closed_row     (closed_row),
    .cfg_size_min   (cfg_size_min),
    .cfg_size_max   (cfg_size_max),
    .cfg_elong_min  (cfg_elong_min),
    .queue_level    (queue_level),
    .queue_head     (queue_head),
    .queue_pop      (queue_pop),
    .queue_overflow (queue_overflow),
    .close_drop     (close_drop),
    .closed         (closed)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  bfd_spi_regs u_spi_regs (
    .spi_sclk           (spi_sclk_muxed),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .rst_n              (rst_n),
    .clk                (clk),
    .rst_n_core         (rst_n_core),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .cfg_run            (cfg_run),
    .cfg_line_length    (cfg_line_length),
    .cfg_threshold      (cfg_threshold),
    .cfg_contrast_floor (cfg_contrast_floor),
    .cfg_size_min       (cfg_size_min),
    .cfg_size_max       (cfg_size_max),
    .cfg_elong_min      (cfg_elong_min),
    .fifo_overflow      (fifo_overflow),
    .line_error         (line_error),
    .label_miss         (label_miss),
    .pixel_drop         (pixel_drop),
    .pixel_drop_count   (pixel_drop_count),
    .gap_cycle          (gap_cycle),
    .line_done          (line_done),
    .line_done_cycles   (line_done_cycles),
    .queue_overflow     (queue_overflow),
    .close_drop         (close_drop),
    .closed             (closed),
    .queue_level        (queue_level),
    .queue_head         (queue_head),
    .queue_pop          (queue_pop),
    .bist_active        (bist_active),
    .bist_done          (bist_done),
    .bist_failed        (bist_failed),
    .bist_fail_map      (bist_fail_map),
    .irq                (irq)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  bfd_mbist u_mbist (
    .clk           (clk),
    .rst_n_core    (rst_n_core),
    .scan_en       (scan_en),
    .bist_en_sync  (bist_en_sync),
    .bist_fail     (bist_fail_bits),
    .bist          (bist),
    .bist_active   (bist_active),
    .bist_done     (bist_done),
    .bist_failed   (bist_failed),
    .bist_fail_map (bist_fail_map)
  );

  assign bist_fail = bist_failed;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The flow stitches the chains between scan_in and scan_out
  assign scan_out = 5'd0;

endmodule
