// ============================================================================
// bfd_tb_env.sv : stimulus, reference model and checks of the testbench
// ============================================================================

`timescale 1ns/1ps

package bfd_tb_env_pkg;

import bfd_model_pkg::*;
import bfd_tb_images_pkg::*;

// ============================================================================
// Constants
// ============================================================================

localparam int  LAT_MIN          = 30;
localparam int  LAT_SPREAD       = 3;
localparam real DET_PERIOD       = 13.333;
localparam real DET_HIGH         = 5.0;
localparam int  FRAME_WAITING    = 0;
localparam int  FRAME_IN_LINE    = 1;
localparam int  FRAME_DONE       = 2;
localparam real SPI_HALF         = 25.0;
localparam real SPI_CS_HIGH      = 50.0;
localparam real RESET_LOW        = 100.0;
localparam real FIRST_FRAME      = 100.0;
localparam real OVL_SETUP_MIN    = 8.0;
localparam real OVL_HOLD_MIN     = 4.0;
localparam int  MAX_ERRORS       = 20;
localparam int  FIFO_DEPTH       = 32;
localparam int  RATE_BUFFER      = 16;
localparam int  ONE_PIXEL_CYCLES = 6;
localparam int  FAULTS_SHOWN     = 3;

// Bounds in clk cycles on the hand-overs between the pins and the core:
// the synchronizer stages, one cycle of sampling phase and one of margin.
// Outputs are not judged inside them.
localparam int  RUN_ASSERT_MAX   = 7;
localparam int  RUN_RELEASE_MAX  = 9;
localparam int  BIST_ASSERT_MAX  = 6;
localparam int  BIST_RELEASE_MAX = 12;
localparam int  BIST_MIN_CYCLES  = 10 * 512;
localparam int  BIST_MAX_CYCLES  = 40000;

// register map
localparam bit [6:0] REG_ID             = 7'h00;
localparam bit [6:0] REG_CTRL           = 7'h01;
localparam bit [6:0] REG_STATUS         = 7'h02;
localparam bit [6:0] REG_LINE_LENGTH    = 7'h03;
localparam bit [6:0] REG_THRESHOLD      = 7'h04;
localparam bit [6:0] REG_CONTRAST_FLOOR = 7'h05;
localparam bit [6:0] REG_SIZE_MIN       = 7'h06;
localparam bit [6:0] REG_SIZE_MAX       = 7'h07;
localparam bit [6:0] REG_ELONG_MIN      = 7'h08;
localparam bit [6:0] REG_LINE_CYCLES    = 7'h09;
localparam bit [6:0] REG_GAP_CYCLES     = 7'h0A;
localparam bit [6:0] REG_LABEL_MISS     = 7'h0B;
localparam bit [6:0] REG_QUEUE_DROP     = 7'h0C;
localparam bit [6:0] REG_CLOSE_DROP     = 7'h0D;
localparam bit [6:0] REG_CLOSED         = 7'h0E;
localparam bit [6:0] REG_QUEUE_LEVEL    = 7'h0F;
localparam bit [6:0] REG_REC_DATA0      = 7'h10;
localparam bit [6:0] REG_REC_DATA1      = 7'h11;
localparam bit [6:0] REG_REC_DATA2      = 7'h12;
localparam bit [6:0] REG_REC_DATA3      = 7'h13;
localparam bit [6:0] REG_BIST_STATUS    = 7'h14;
localparam bit [6:0] REG_BIST_FAIL_MAP  = 7'h15;
localparam bit [6:0] REG_PIXEL_DROP     = 7'h16;

// register fields
localparam bit [15:0] CTRL_RUN    = 16'h0001;
localparam bit [15:0] CTRL_IE_REC = 16'h0002;
localparam bit [15:0] CTRL_IE_ERR = 16'h0004;

localparam bit [15:0] STATUS_FIFO_OVF  = 16'h0001;
localparam bit [15:0] STATUS_LINE_ERR  = 16'h0002;
localparam bit [15:0] STATUS_LABEL_EXH = 16'h0004;
localparam bit [15:0] STATUS_QUEUE_OVF = 16'h0008;
localparam bit [15:0] STATUS_REC_AVAIL = 16'h0010;
localparam bit [15:0] STATUS_PIX_LOSS  = 16'h0020;

// ============================================================================
// Types
// ============================================================================

typedef struct packed {
  bit        valid;
  bit        line_start;
  bit [11:0] pixel;
} beat_t;

typedef struct {
  int  row;
  int  column;
  int  strength;
  bit  line_start;
  real reference_ns;
  real nominal_ns;
  real deadline_ns;
} overlay_expect_t;

typedef struct {
  logic [63:0]       record;
  int                closing_row;
  bit                optional;
  component_record_t sums;
} record_expect_t;

typedef struct {
  bit        write;
  bit [6:0]  address;
  bit [15:0] data;
  int        edges;
  real       cs_rise_ns;
  int        ticket;
} spi_request_t;

// ============================================================================
// Testbench
// ============================================================================

class bfd_tb_env;

  virtual bfd_tb_pins pins;

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name    = "";
  int          seed         = 1;
  real         clk_period   = 8.333;
  real         clk_high     = 4.166;
  real         clk_low      = 4.167;
  real         det_offset   = 2.917;
  real         watchdog_ns  = 2.0e6;
  bit          monitors_on  = 0;
  int          errors       = 0;
  int          part_errors  = 0;
  string       part_name    = "";
  bfd_model    model;
  bfd_image    image;
  bfd_random   random;

  // Filler and junk beats draw from a generator of their own, so that the
  // images and settings of a run follow from its seed alone and not from
  // how long the detector port happens to idle
  bfd_random   pin_random;

  // register shadows
  bit   [15:0] ctrl_shadow         = 0;
  int          cfg_line_length     = 2048;
  int          cfg_threshold       = 64;
  int          cfg_contrast_floor  = 64;
  int          cfg_size_min        = 8;
  int          cfg_size_max        = 4096;
  int          cfg_elong_min       = 192;

  // counters that survive a pipeline reset alone
  int          closed_base         = 0;
  int          miss_base           = 0;
  int          close_most_base     = 0;
  int          close_skips         = 0;
  int          line_cycles_base    = 0;
  int          miss_at_exh_clear   = 0;
  bit          bist_since_clear    = 0;

  // statistics
  int          overlay_checked     = 0;
  int          overlay_ignored     = 0;
  int          records_checked     = 0;
  int          records_read        = 0;
  real         latency_min         = 1.0e9;
  real         latency_max         = -1.0;

  // ==========================================================================
  // Messages
  // ==========================================================================

  function string now_us();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function void note(string message);
    $display("[%s] %s", now_us(), message);
  endfunction

  function void fail(string message);
    errors++;
    $display("[%s] ERROR %s", now_us(), message);
    if (errors - part_errors >= MAX_ERRORS)
      finish_run("too many errors");
  endfunction

  function void check_equal(string what, int actual, int expected);
    if (actual != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
  endfunction

  function void finish_run(string reason = "");
    if (reason != "")
      note(reason);
    $display("SUMMARY test=%s seed=%0d errors=%0d overlay=%0d ignored=%0d records=%0d latency=%0.2f..%0.2f cycles sim=%0.1f us",
             test_name, seed, errors, overlay_checked, overlay_ignored, records_checked,
             (latency_max < 0) ? 0.0 : latency_min, (latency_max < 0) ? 0.0 : latency_max,
             $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // Detector port
  // ==========================================================================

  beat_t       beats [$];
  bit          hold_line_start = 0;
  bit          filler_enable   = 0;
  bit          junk_when_idle  = 0;
  bit          idle_noise      = 0;
  bit          model_feed      = 0;
  longint      det_edges       = 0;

  // bench framing, for latency and the line counters
  int          frame_state      = FRAME_WAITING;
  int          frame_count      = 0;
  int          frame_row        = -1;
  real         pixel_time [8][MAX_COLUMNS];
  real         line_first_ns    = 0;
  real         line_last_ns     = 0;
  int          bench_line_cycles = 0;
  int          lines_accepted   = 0;
  real         gap_estimate     = 0;
  int          gap_lines        = 0;
  bit          gap_known        = 1;

  // The top module calls det_capture on each rising edge of det_clk and
  // det_launch on each falling edge, DET_HIGH after it
  function void det_launch();
    beat_t beat;
    beat = '0;
    if (beats.size() > 0 && !(beats[0].valid && beats[0].line_start && hold_line_start))
      beat = beats.pop_front();
    else if (hold_line_start && filler_enable) begin
      beat.valid = 1;
      beat.pixel = 12'(pin_random.range(0, 4095));
    end
    else if (junk_when_idle) begin
      beat.line_start = pin_random.chance(30);
      beat.pixel      = 12'(pin_random.range(0, 4095));
    end
    pins.det_valid      = beat.valid;
    pins.det_line_start = beat.line_start;
    pins.det_pixel      = beat.pixel;
  endfunction

  function void det_capture(bit valid, bit line_start, bit [11:0] pixel);
    real now;
    now = $realtime;
    det_edges++;
    if (!model_feed)
      return;
    if (valid)
      frame_pixel(line_start, now);
    model.det_edge(valid, line_start, pixel);
    collect_model_outputs(now);
  endfunction

  function void frame_reset();
    frame_state = FRAME_WAITING;
    frame_count = 0;
    frame_row   = -1;
  endfunction

  function void frame_line_end(bit full);
    int length;
    real span;
    length = frame_count;
    lines_accepted++;
    if (length + 2 > bench_line_cycles)
      bench_line_cycles = length + 2;
    if (!full)
      gap_known = 0;
    span = (line_last_ns - line_first_ns) / clk_period - (length - 1);
    if (span > 0)
      gap_estimate += span;
    gap_lines++;
  endfunction

  function void frame_pixel(bit line_start, real now);
    if (line_start) begin
      if (frame_state == FRAME_IN_LINE)
        frame_line_end(0);
      frame_row++;
      frame_state = FRAME_IN_LINE;
      frame_count = 1;
      line_first_ns = now;
      line_last_ns  = now;
      pixel_time[frame_row % 8][0] = now;
    end
    else if (frame_state == FRAME_IN_LINE) begin
      pixel_time[frame_row % 8][frame_count] = now;
      frame_count++;
      line_last_ns = now;
      if (frame_count == cfg_line_length) begin
        frame_line_end(1);
        frame_state = FRAME_DONE;
      end
    end
  endfunction

  // ==========================================================================
  // Expected outputs
  // ==========================================================================

  overlay_expect_t overlay_expected [$];
  record_expect_t  record_expected  [$];
  real             overlay_cut_ns   = 1.0e18;
  real             backlog_slack_ns = 0;
  int              last_centre_row  = -1;
  int              closed_row_start = 0;
  bit              overlay_compare  = 1;
  bit              records_compare  = 1;
  bit              records_collect  = 0;
  bit              pixel_loss_seen  = 0;
  int              pixel_drop_seen  = 0;
  component_record_t checked_sums;
  logic [63:0]     records_collected [$];

  function void collect_model_outputs(real now);
    while (model.overlay_count() > 0) begin
      overlay_expect_t expect_value;
      int  row;
      int  column;
      int  strength;
      bit  start;
      real extra;
      model.overlay_pop(row, column, strength, start);
      expect_value.row          = row;
      expect_value.column       = column;
      expect_value.strength     = strength;
      expect_value.line_start   = start;
      expect_value.reference_ns = pixel_time[(row + 2) % 8][column];

      // Waiting for the next two pixels longer than two det_clk periods
      // (a gap, or a line ended early) widens the upper bound by the wait.
      extra = now - expect_value.reference_ns - 2.0 * DET_PERIOD;
      if (extra < 0)
        extra = 0;
      expect_value.deadline_ns = expect_value.reference_ns + (LAT_MIN + LAT_SPREAD) * clk_period + extra + backlog_slack_ns;
      expect_value.nominal_ns  = expect_value.deadline_ns;
      if (row_mode && row + 2 < slack_line_limit)
        expect_value.deadline_ns += slack_line_ns;
      if (row_mode) begin
        if (!model_row_values.exists(row))
          model_row_values[row] = 0;
        model_row_values[row]++;
        if (column == 0)
          model_rows++;
      end
      overlay_expected.push_back(expect_value);
      last_centre_row = row;
      if (column == 0)
        closed_row_start = model.closed_count();
    end

    while (model.record_count() > 0) begin
      record_expect_t expect_record;
      model.record_pop(expect_record.record, expect_record.closing_row, expect_record.sums);
      expect_record.optional = 0;
      record_expected.push_back(expect_record);
    end
  endfunction

  // ==========================================================================
  // Overlay monitor
  // ==========================================================================

  real ovl_change_ns    = 0;
  real ovl_edge_ns      = -100.0;
  real ovl_rise_ns      = -1.0;
  bit  ovl_timing_check = 0;

  // A change of the overlay data pins, from the top module
  function void overlay_change();
    if (monitors_on && ovl_timing_check && $realtime - ovl_edge_ns < OVL_HOLD_MIN)
      fail($sformatf("overlay outputs changed %0.3f ns after an ovl_clk edge", $realtime - ovl_edge_ns));
    ovl_change_ns = $realtime;
  endfunction

  // An ovl_clk edge, from the top module
  function void overlay_clock(bit rising);
    if (monitors_on)
      overlay_edge(rising);
  endfunction

  function void overlay_edge(bit rising);
    real now;
    now = $realtime;
    if (ovl_timing_check) begin
      if (now - ovl_change_ns < OVL_SETUP_MIN)
        fail($sformatf("overlay outputs changed %0.3f ns before an ovl_clk edge", now - ovl_change_ns));
      if (rising && ovl_rise_ns >= 0 && (now - ovl_rise_ns > 3.0 * clk_period + 0.02 || now - ovl_rise_ns < 3.0 * clk_period - 0.02))
        fail($sformatf("ovl_clk period %0.3f ns", now - ovl_rise_ns));
      if (!rising && ovl_rise_ns >= 0 && (now - ovl_rise_ns > 1.5 * clk_period + 0.02 || now - ovl_rise_ns < 1.5 * clk_period - 0.02))
        fail($sformatf("ovl_clk high for %0.3f ns", now - ovl_rise_ns));

      // ovl_clk is ovl_div one clk period later, so it rises on a rising
      // edge of clk and falls on a falling one, and its rising edge samples
      // slot A
      if (rising && !pins.clk)
        fail("ovl_clk rose on a falling edge of clk");
      if (!rising && pins.clk)
        fail("ovl_clk fell on a rising edge of clk");
    end
    if (rising)
      ovl_rise_ns = now;
    ovl_edge_ns = now;

    // rst_n falling stops ovl_clk at once, which can make an edge, while
    // the slot registers clear a few gates later. An edge from the moment
    // the bench drives rst_n low is not a slot and is not judged.
    if (!pins.rst_n) begin
      if (pins.ovl_valid)
        overlay_ignored++;
      return;
    end

    if (row_mode && spare_rate_row >= 0)
      spare_rate_slot(pins.ovl_valid, now);
    if (!pins.ovl_valid) begin
      if (pins.ovl_line_start || pins.ovl_data != 0)
        fail($sformatf("empty overlay slot drives line_start %0b data %0d", pins.ovl_line_start, pins.ovl_data));
    end
    else
      overlay_value(pins.ovl_data, pins.ovl_line_start, now);
  endfunction

  function void overlay_value(int data, bit line_start, real now);
    overlay_expect_t expect_value;
    real latency;
    ovl_value_ns = now;
    if (!overlay_compare) begin
      overlay_ignored++;
      return;
    end
    if (row_mode) begin
      row_value(data, line_start, now);
      return;
    end
    if (overlay_expected.size() == 0) begin
      fail($sformatf("overlay value %0d (line_start %0b) with none expected", data, line_start));
      return;
    end
    expect_value = overlay_expected.pop_front();
    overlay_checked++;
    if (data != expect_value.strength || line_start != expect_value.line_start) begin
      fail($sformatf("overlay (%0d, %0d) is %0d line_start %0b, expected %0d line_start %0b",
                     expect_value.row, expect_value.column, data, line_start,
                     expect_value.strength, expect_value.line_start));
      return;
    end
    latency = (now - expect_value.reference_ns) / clk_period;
    if (latency < LAT_MIN - 0.001)
      fail($sformatf("overlay (%0d, %0d) latency %0.2f cycles, below %0d",
                     expect_value.row, expect_value.column, latency, LAT_MIN));
    if (now > expect_value.deadline_ns + 0.001)
      fail($sformatf("overlay (%0d, %0d) latency %0.2f cycles, %0.2f cycles late",
                     expect_value.row, expect_value.column, latency,
                     (now - expect_value.deadline_ns) / clk_period));
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
  endfunction

  // Missing overlay values, and pin rules outside transfers, on every rising
  // edge of clk from the top module
  bit  cs_was_high = 1;
  real cs_high_ns  = 0;
  real bist_low_ns = 0;

  function void core_monitor();
    if (pins.spi_cs_n && !cs_was_high)
      cs_high_ns = $realtime;
    cs_was_high = pins.spi_cs_n;
    if (pins.bist_en)
      bist_low_ns = $realtime;
    if (monitors_on) begin
      if (!row_mode && overlay_expected.size() > 0 &&
          overlay_expected[0].deadline_ns < overlay_cut_ns &&
          $realtime > overlay_expected[0].deadline_ns + 0.5 * clk_period) begin
        overlay_expect_t lost;
        lost = overlay_expected.pop_front();
        fail($sformatf("overlay (%0d, %0d) not sent by its deadline", lost.row, lost.column));
      end

      if (pins.spi_cs_n && $realtime - cs_high_ns > 1.5 * clk_period && pins.spi_miso)
        fail("spi_miso high while spi_cs_n is high");
      if (pipeline_held && pins.ovl_valid)
        fail("ovl_valid high while the pipeline is held in reset");
      if (!pins.bist_en && $realtime - bist_low_ns > 10 * clk_period && (pins.bist_done || pins.bist_fail))
        fail($sformatf("bist_done %0b bist_fail %0b with bist_en low", pins.bist_done, pins.bist_fail));
    end
  endfunction

  bit  pipeline_held   = 1;

  // ==========================================================================
  // Overlay rows
  // ==========================================================================

  // In row mode a row start at the pins realigns the comparison on the next
  // column 0 of the model, so that a row of the wrong length is reported
  // once, by its count. The faults of a row are held until its last value
  // is in, because a late value at the end of a row can free the row.
  bit    row_mode         = 0;
  int    pin_row          = -1;
  int    pin_row_values   = 0;
  int    model_row_values [int];
  int    model_rows       = 0;
  int    slack_line_limit = 0;
  real   slack_line_ns    = 0;
  real   ovl_value_ns     = -1.0;
  real   strict_min       = 1.0e9;
  real   strict_max       = -1.0;
  int    strict_count     = 0;
  int    fault_counts [string];

  // row judgement
  real   row_latency      [int];
  int    row_mismatches   [int];
  int    row_matches      [int];
  int    row_outside      [int];
  string row_outside_text [int];
  bit    row_late         [int];
  bit    row_lossy        [int];
  int    held_rows        [$];
  string held_kinds       [$];
  string held_messages    [$];
  int    judged_row       = -1;
  bit    lossy_enable     = 0;
  int    drain_row        = -1;
  int    recovered_row    = -1;
  int    lossy_mismatches = 0;
  string lossy_example    = "";
  int    spare_rate_row   = -1;
  int    spare_rate_slots = 0;

  function void rows_reset();
    pin_row          = -1;
    pin_row_values   = 0;
    model_rows       = 0;
    slack_line_limit = 0;
    slack_line_ns    = 0;
    strict_min       = 1.0e9;
    strict_max       = -1.0;
    strict_count     = 0;
    judged_row       = -1;
    lossy_enable     = 0;
    drain_row        = -1;
    recovered_row    = -1;
    lossy_mismatches = 0;
    lossy_example    = "";
    spare_rate_row   = -1;
    spare_rate_slots = 0;
    model_row_values.delete();
    row_latency.delete();
    row_mismatches.delete();
    row_matches.delete();
    row_outside.delete();
    row_outside_text.delete();
    row_late.delete();
    row_lossy.delete();
    held_rows.delete();
    held_kinds.delete();
    held_messages.delete();
  endfunction

  // A fault that repeats in every later value is printed a few times and
  // then only counted
  function void fault(string kind, string message);
    if (!fault_counts.exists(kind))
      fault_counts[kind] = 0;
    fault_counts[kind]++;
    if (fault_counts[kind] <= FAULTS_SHOWN)
      fail({part_name, ": ", message});
  endfunction

  function void report_faults(string where);
    foreach (fault_counts[kind])
      if (fault_counts[kind] > FAULTS_SHOWN)
        fail($sformatf("%s: %0d %s faults in all", where, fault_counts[kind], kind));
    fault_counts.delete();
  endfunction

  function void hold_fault(int row, string kind, string message);
    held_rows.push_back(row);
    held_kinds.push_back(kind);
    held_messages.push_back(message);
  endfunction

  function void close_row();
    int expected;
    if (pin_row < 0)
      return;
    expected = model_row_values.exists(pin_row) ? model_row_values[pin_row] : 0;
    if (pin_row_values != expected)
      fault("row", $sformatf("overlay row %0d carries %0d values, expected %0d", pin_row, pin_row_values, expected));
    pin_row_values = 0;
  endfunction

  function void row_value(int data, bit line_start, real now);
    overlay_expect_t expect_value;
    real latency;
    int  row;

    if (line_start) begin
      close_row();
      pin_row++;
      while (overlay_expected.size() > 0 && !overlay_expected[0].line_start)
        void'(overlay_expected.pop_front());
    end
    else if (pin_row < 0) begin
      fault("row", $sformatf("overlay value %0d before the first ovl_line_start", data));
      return;
    end
    pin_row_values++;
    if (overlay_expected.size() == 0) begin
      fault("extra", $sformatf("overlay value %0d in row %0d with none expected", data, pin_row));
      return;
    end

    // a row longer than the model's, reported when it closes
    if (!line_start && overlay_expected[0].line_start)
      return;

    expect_value = overlay_expected.pop_front();
    overlay_checked++;
    row = expect_value.row;
    if (row > judged_row + 1)
      judge_rows(row - 1);

    latency = (now - expect_value.reference_ns) / clk_period;
    if (!row_latency.exists(row) || latency > row_latency[row])
      row_latency[row] = latency;
    if (latency < LAT_MIN - 0.001 || now > expect_value.nominal_ns + 0.001) begin
      if (!row_outside.exists(row)) begin
        row_outside[row]      = 0;
        row_outside_text[row] = $sformatf("overlay (%0d, %0d) latency %0.2f cycles", row, expect_value.column, latency);
      end
      row_outside[row]++;
    end

    if (data != expect_value.strength) begin
      if (!row_mismatches.exists(row))
        row_mismatches[row] = 0;
      row_mismatches[row]++;
      hold_fault(row, "value", $sformatf("overlay (%0d, %0d) is %0d in row %0d, expected %0d", row,
                                         expect_value.column, data, pin_row, expect_value.strength));
      return;
    end
    if (!row_matches.exists(row))
      row_matches[row] = 0;
    row_matches[row]++;
    if (latency < LAT_MIN - 0.001)
      hold_fault(row, "latency", $sformatf("overlay (%0d, %0d) latency %0.2f cycles, below %0d",
                                           row, expect_value.column, latency, LAT_MIN));
    if (now > expect_value.deadline_ns + 0.001)
      hold_fault(row, "latency", $sformatf("overlay (%0d, %0d) latency %0.2f cycles, %0.2f cycles late",
                                           row, expect_value.column, latency,
                                           (now - expect_value.deadline_ns) / clk_period));
    if (row + 2 >= slack_line_limit) begin
      strict_count++;
      if (latency < strict_min)
        strict_min = latency;
      if (latency > strict_max)
        strict_max = latency;
    end
  endfunction

  // A pixel that finds the FIFO full waits behind 32 entries and 16 rate-buffer values of one 1.5-cycle slot or more,
  // so a line can lose pixels only if a value of its pixels leaves more than (32 + 16) x 1.5 = 72 cycles after them
  localparam real LOSS_LATENCY = (FIFO_DEPTH + RATE_BUFFER) * 1.5;

  function void judge_rows(int last);
    while (judged_row < last) begin
      judged_row++;
      judge_row(judged_row);
    end
  endfunction

  // From the second value of row spare_rate_row on, a backlog drains at
  // the overlay's own rate: while the next value is past its latency
  // bound, no slot may be empty. The first value of that row waits for the
  // window, which takes the line after a line ended early only once word 0
  // of the stored rows is read (5.2).
  function void spare_rate_slot(bit valid, real now);
    overlay_expect_t next_value;
    if (overlay_expected.size() == 0)
      return;
    next_value = overlay_expected[0];
    if (next_value.row < spare_rate_row || (next_value.row == spare_rate_row && next_value.column == 0))
      return;
    if (now <= next_value.nominal_ns + 0.001)
      return;
    spare_rate_slots++;
    if (!valid)
      fault("spare", $sformatf("empty overlay slot while (%0d, %0d) is %0.2f cycles past its bound",
                               next_value.row, next_value.column, (now - next_value.nominal_ns) / clk_period));
  endfunction

  // The values of row r are timed from pixels of line r + 2, which the
  // windows of rows r to r + 4 hold, so a row is lossy while the backlog of
  // a burst drains if it or one of the four rows before it has a value
  // later than LOSS_LATENCY. The faults of a lossy row are only counted.
  // Once a row after the burst has every value within 30 to 33 cycles, no
  // later row is lossy and every later value must stay within them.
  function void judge_row(int row);
    bit lossy;

    if (row_latency.exists(row) && row_latency[row] > LOSS_LATENCY)
      row_late[row] = 1;
    lossy = 0;
    if (lossy_enable && recovered_row < 0 && row + 2 < slack_line_limit)
      for (int back = 0; back < 5; back++)
        if (row_late.exists(row - back))
          lossy = 1;
    if (lossy) begin
      row_lossy[row] = 1;
      if (row_mismatches.exists(row))
        lossy_mismatches += row_mismatches[row];
    end
    else if (drain_row >= 0 && row >= drain_row && row_latency.exists(row)) begin
      if (recovered_row < 0 && !row_outside.exists(row))
        recovered_row = row;
      else if (recovered_row >= 0 && row_outside.exists(row))
        fault("latency", $sformatf("%s, outside %0d to %0d cycles after row %0d was back within them",
                                   row_outside_text[row], LAT_MIN, LAT_MIN + LAT_SPREAD, recovered_row));
    end

    while (held_rows.size() > 0 && held_rows[0] <= row) begin
      if (!lossy)
        fault(held_kinds[0], held_messages[0]);
      else if (lossy_example == "" && held_kinds[0] == "value")
        lossy_example = held_messages[0];
      void'(held_rows.pop_front());
      void'(held_kinds.pop_front());
      void'(held_messages.pop_front());
    end
  endfunction

  function int lossy_first();
    int row;
    void'(row_lossy.first(row));
    return row;
  endfunction

  function int lossy_last();
    int row;
    void'(row_lossy.last(row));
    return row;
  endfunction

  // End of a row-mode section. The last row closes once the model has no
  // value left to send or after a bounded wait, since lossy values may be
  // late by any amount.
  task settle_rows(string where, bit overflow_allowed);
    bit [15:0] status;
    real       limit;

    wait_stream_done();
    limit = $realtime + 4000.0;
    while (overlay_expected.size() > 0 && $realtime < limit)
      @(posedge pins.clk);
    #(200.0);
    close_row();
    judge_rows(model_rows - 1);
    if (overlay_expected.size() > 0)
      fail($sformatf("%s: %0d overlay values never sent, the first (%0d, %0d)", where,
                     overlay_expected.size(), overlay_expected[0].row, overlay_expected[0].column));
    if (pin_row + 1 != model_rows)
      fail($sformatf("%s: %0d overlay rows, expected %0d", where, pin_row + 1, model_rows));

    reg_read(REG_STATUS, status);
    if (status[0] && !overflow_allowed)
      fail($sformatf("%s: STATUS.FIFO_OVF set", where));
    if (lossy_mismatches > 0 && !status[0])
      fail($sformatf("%s: %0d values of lossy rows differ with STATUS.FIFO_OVF clear, the first: %s",
                     where, lossy_mismatches, lossy_example));
    else if (lossy_mismatches > 0)
      note($sformatf("%s: %0d values of %0d lossy rows (%0d to %0d) differ after the FIFO overflowed", where,
                     lossy_mismatches, row_lossy.num(), lossy_first(), lossy_last()));
    if (drain_row >= 0 && recovered_row < 0)
      fail($sformatf("%s: latency never back within %0d to %0d cycles from row %0d on", where,
                     LAT_MIN, LAT_MIN + LAT_SPREAD, drain_row));
    else if (drain_row >= 0)
      note($sformatf("%s: latency back within %0d to %0d cycles at row %0d", where,
                     LAT_MIN, LAT_MIN + LAT_SPREAD, recovered_row));
    report_faults(where);
    if (strict_count > 0)
      note($sformatf("%s: %0d rows, STATUS 0x%04h, latency %0.2f to %0.2f cycles over %0d values from line %0d on",
                     where, pin_row + 1, status, strict_min, strict_max, strict_count, slack_line_limit));
    else
      note($sformatf("%s: %0d rows, STATUS 0x%04h, no latency judged", where, pin_row + 1, status));
    pin_row = -1;
  endtask

  // ==========================================================================
  // SPI master
  // ==========================================================================

  real spi_edge32_ns  = 0;
  real spi_cs_gap_ns  = SPI_CS_HIGH;

  // One frame of `edges` rising edges. spi_miso is sampled at each rising
  // edge before the chip sees it, and again at the falling edge before it,
  // so that a value that moves on the falling edge is caught. Sampling on
  // the edges themselves adds no time steps to the simulation.
  task spi_frame(input bit write, input bit [6:0] address, input bit [15:0] data,
                           output bit [15:0] read_data,
                           input int edges = 32, input real cs_rise_ns = -1.0);
    bit [31:0] frame;
    bit [15:0] shifted;
    bit        early;
    frame   = {write, address, 8'h00, write ? data : 16'h0000};
    shifted = 0;
    early   = 0;

    pins.spi_mosi = frame[31];
    pins.spi_cs_n = 0;
    #(SPI_HALF);
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      if (edge_index >= 17) begin
        shifted = {shifted[14:0], pins.spi_miso};
        if (edge_index >= 17 && pins.spi_miso !== early)
          fail($sformatf("spi_miso moved between the falling edge and rising edge %0d", edge_index));
      end
      pins.spi_sclk = 1;
      if (edge_index == 32)
        spi_edge32_ns = $realtime;
      if (edge_index == edges && cs_rise_ns >= 0 && cs_rise_ns < 20.0) begin
        #(cs_rise_ns);
        pins.spi_cs_n = 1;
        #(SPI_HALF - cs_rise_ns);
      end
      else
        #(SPI_HALF);
      early = pins.spi_miso;
      pins.spi_sclk = 0;
      if (edge_index < 32)
        pins.spi_mosi = frame[31 - edge_index];
      #(SPI_HALF);
    end
    pins.spi_cs_n = 1;
    pins.spi_mosi = 0;
    read_data = shifted;
    #(spi_cs_gap_ns);
  endtask

  // Transfers are queued to one process that drives the pins, so that the
  // frame is built once and callers only wait for their turn.
  spi_request_t spi_requests [$];
  int           spi_tickets      = 0;
  int           spi_served       = 0;
  bit [15:0]    spi_result       = 0;
  real          spi_start_ns     = 0;
  event         spi_frame_done;
  event         spi_frame_start;
  event         spi_request_posted;

  task spi_master();
    spi_request_t request;
    bit [15:0]    read_data;
    forever begin
      while (spi_requests.size() == 0)
        @(spi_request_posted);
      request      = spi_requests.pop_front();
      spi_start_ns = $realtime;
      -> spi_frame_start;
      spi_frame(request.write, request.address, request.data, read_data, request.edges, request.cs_rise_ns);
      spi_result = read_data;
      spi_served = request.ticket;
      -> spi_frame_done;
    end
  endtask

  task spi_transfer(input bit write, input bit [6:0] address, input bit [15:0] data,
                              output bit [15:0] read_data,
                              input int edges = 32, input real cs_rise_ns = -1.0);
    spi_request_t request;
    request.write      = write;
    request.address    = address;
    request.data       = data;
    request.edges      = edges;
    request.cs_rise_ns = cs_rise_ns;
    request.ticket     = ++spi_tickets;
    spi_requests.push_back(request);
    -> spi_request_posted;
    while (spi_served != request.ticket)
      @(spi_frame_done);
    read_data = spi_result;
  endtask

  task reg_write(bit [6:0] address, bit [15:0] data, real cs_rise_ns = -1.0);
    bit [15:0] unused;
    spi_transfer(1, address, data, unused, 32, cs_rise_ns);
  endtask

  task reg_read(input bit [6:0] address, output bit [15:0] data);
    spi_transfer(0, address, 16'h0000, data);
  endtask

  task reg_expect(bit [6:0] address, bit [15:0] expected, string what);
    bit [15:0] data;
    reg_read(address, data);
    if (data != expected)
      fail($sformatf("%s (0x%02h) reads 0x%04h, expected 0x%04h", what, address, data, expected));
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================

  bit  poller_enable    = 0;
  int  queue_level_most = 0;
  bit  poller_busy     = 0;
  real poll_interval   = 2000.0;

  task read_record(output logic [63:0] record);
    bit [15:0] word [4];
    reg_read(REG_REC_DATA0, word[0]);
    reg_read(REG_REC_DATA1, word[1]);
    reg_read(REG_REC_DATA2, word[2]);
    reg_read(REG_REC_DATA3, word[3]);
    record = {word[3], word[2], word[1], word[0]};
    records_read++;
  endtask

  function string record_text(logic [63:0] record);
    return $sformatf("col %0d row %0d count %0d peak %0d orient %0d elong %0d",
                     record[10:0], record[26:11], record[42:27], record[50:43], record[54:51], record[62:55]);
  endfunction

  // A record of the model that the chip skips may have been dropped in
  // front of the test, which the model cannot time. Skips are counted and
  // held against CLOSE_DROP in check_counters; a record that matches none
  // of the model's is compared with the head.
  function void check_record(logic [63:0] record);
    record_expect_t expect_record;
    int match;
    if (!records_compare) begin
      if (records_collect)
        records_collected.push_back(record);
      return;
    end
    while (record_expected.size() > 0 && record_expected[0].optional && record_expected[0].record != record)
      void'(record_expected.pop_front());
    if (record_expected.size() == 0) begin
      fail($sformatf("record %0h (%s) with none expected", record, record_text(record)));
      return;
    end

    match = -1;
    foreach (record_expected[index])
      if (match < 0 && record_expected[index].record == record)
        match = index;
    for (int index = 0; index < match; index++) begin
      if (!record_expected[0].optional)
        close_skips++;
      void'(record_expected.pop_front());
    end
    expect_record = record_expected.pop_front();
    checked_sums  = expect_record.sums;
    records_checked++;
    if (record != expect_record.record)
      fail($sformatf("record %0h (%s), expected %0h (%s) closed in row %0d",
                     record, record_text(record), expect_record.record,
                     record_text(expect_record.record), expect_record.closing_row));
  endfunction

  task record_poller();
    forever begin
      bit [15:0] level;
      logic [63:0] record;
      while (!poller_enable)
        @(posedge pins.clk);
      poller_busy = 1;
      reg_read(REG_QUEUE_LEVEL, level);
      if (level > 16)
        fail($sformatf("QUEUE_LEVEL %0d", level));
      if (level > queue_level_most)
        queue_level_most = level;
      for (int index = 0; index < level && poller_enable; index++) begin
        read_record(record);
        check_record(record);
      end
      poller_busy = 0;
      if (level == 0)
        #(poll_interval);
    end
  endtask

  task poller_pause();
    poller_enable = 0;
    while (poller_busy)
      @(posedge pins.clk);
  endtask

  // Reads the queue until it is empty, then expects the model to have no
  // record left but those whose closing is found only in a row to come
  task drain_records(string where, bit continuing = 0);
    bit [15:0] level;
    logic [63:0] record;
    bit poller_was;
    poller_was = poller_enable;
    poller_pause();
    forever begin
      reg_read(REG_QUEUE_LEVEL, level);
      if (level == 0)
        break;
      repeat (level) begin
        read_record(record);
        check_record(record);
      end
    end
    if (records_compare) begin
      if (!continuing)
        while (record_expected.size() > 0 && record_expected[0].optional)
          void'(record_expected.pop_front());
      if (record_expected.size() > 0 && record_expected[0].closing_row < last_centre_row) begin
        note($sformatf("%s: %0d records of the model never read, first %s closed in row %0d", where,
                       record_expected.size(), record_text(record_expected[0].record),
                       record_expected[0].closing_row));
        while (record_expected.size() > 0 && record_expected[0].closing_row < last_centre_row) begin
          if (!record_expected[0].optional)
            close_skips++;
          void'(record_expected.pop_front());
        end
      end
      if (!continuing)
        record_expected.delete();
    end
    poller_enable = poller_was;
  endtask

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  // The pipeline is certainly in reset: nothing of the old image may come
  // out any more, and the model is not fed until the restart.
  function void enter_reset(bit counters_kept);
    model_feed       = 0;
    pipeline_held    = 1;
    ovl_timing_check = 0;
    overlay_expected.delete();
    record_expected.delete();
    overlay_cut_ns   = 1.0e18;
    last_centre_row  = -1;
    closed_row_start = 0;
    if (counters_kept) begin
      closed_base      += model.closed_count();
      miss_base        += model.label_miss_count();
      close_most_base  += model.close_drop_most();
      if (model.line_cycles() > line_cycles_base)
        line_cycles_base = model.line_cycles();
      if (bench_line_cycles > line_cycles_base)
        line_cycles_base = bench_line_cycles;
      bist_since_clear = 1;
    end
    model.reset();
    frame_reset();
    rows_reset();
  endfunction

  function void clear_counters();
    closed_base       = 0;
    miss_base         = 0;
    close_most_base   = 0;
    close_skips       = 0;
    line_cycles_base  = 0;
    miss_at_exh_clear = 0;
    bist_since_clear  = 0;
    bench_line_cycles = 0;
    gap_estimate      = 0;
    gap_lines         = 0;
    gap_known         = 1;
    lines_accepted    = 0;
    queue_level_most  = 0;
  endfunction

  // Opens the model on the first det_clk edge at which the detector side
  // has certainly left reset, and lets a held line start go on that edge.
  task open_after(real release_ns);
    while ($realtime < release_ns)
      @(posedge pins.clk);
    @(posedge pins.det_clk);
    @(posedge pins.det_clk);
    #(0.5);
    model.reset();
    frame_reset();
    rows_reset();
    model_feed      = 1;
    pipeline_held   = 0;
    hold_line_start = 0;
    #(200.0);
    ovl_rise_ns      = -1.0;
    ovl_timing_check = 1;
  endtask

  // Writes the idle registers that change, or all of them; RUN must be 0
  task write_config(int line_length, int threshold, int contrast_floor,
                    int size_min, int size_max, int elong_min, bit all = 0);
    if (all || line_length != cfg_line_length)
      reg_write(REG_LINE_LENGTH, 16'(line_length));
    if (all || threshold != cfg_threshold)
      reg_write(REG_THRESHOLD, 16'(threshold));
    if (all || contrast_floor != cfg_contrast_floor)
      reg_write(REG_CONTRAST_FLOOR, 16'(contrast_floor));
    if (all || size_min != cfg_size_min)
      reg_write(REG_SIZE_MIN, 16'(size_min));
    if (all || size_max != cfg_size_max)
      reg_write(REG_SIZE_MAX, 16'(size_max));
    if (all || elong_min != cfg_elong_min)
      reg_write(REG_ELONG_MIN, 16'(elong_min));
    set_config(line_length, threshold, contrast_floor, size_min, size_max, elong_min);
  endtask

  function void set_config(int line_length, int threshold, int contrast_floor,
                           int size_min, int size_max, int elong_min);
    cfg_line_length    = (line_length < 64) ? 64 : (line_length > 2048) ? 2048 : line_length;
    cfg_threshold      = threshold & 'hFF;
    cfg_contrast_floor = contrast_floor & 'hFFFF;
    cfg_size_min       = size_min & 'hFFFF;
    cfg_size_max       = size_max & 'hFFFF;
    cfg_elong_min      = elong_min & 'hFF;
    model.configure(cfg_line_length, cfg_threshold, cfg_contrast_floor,
                    cfg_size_min, cfg_size_max, cfg_elong_min);
  endfunction

  // CTRL.RUN from 0 to 1: counters clear, detector side released. With a
  // phase, edge 32 of the frame lands that long after a det_clk edge.
  task start_run(bit [15:0] enables = CTRL_IE_REC, real phase = -1.0);
    hold_line_start = 1;
    @(posedge pins.det_clk);
    @(posedge pins.det_clk);
    if (phase >= 0) begin
      real frame_ns;
      real delay;
      frame_ns = SPI_HALF + 31 * 2 * SPI_HALF;
      delay    = phase - (frame_ns - DET_PERIOD * $floor(frame_ns / DET_PERIOD));
      while (delay < 0)
        delay += DET_PERIOD;
      #(delay);
    end
    ctrl_shadow = enables | CTRL_RUN;
    reg_write(REG_CTRL, ctrl_shadow);
    clear_counters();
    open_after(spi_edge32_ns + RUN_RELEASE_MAX * clk_period);
  endtask

  // CTRL.RUN to 0 for one frame: the pipeline reset alone
  task stop_run();
    real start_ns;
    poller_pause();
    start_ns = $realtime;
    overlay_cut_ns   = start_ns + SPI_HALF + 31 * 2 * SPI_HALF;
    ovl_timing_check = 0;
    ctrl_shadow = ctrl_shadow & ~CTRL_RUN;
    reg_write(REG_CTRL, ctrl_shadow);
    while ($realtime < spi_edge32_ns + RUN_ASSERT_MAX * clk_period)
      @(posedge pins.clk);
    enter_reset(0);
  endtask

  // rst_n low for low_ns; the release lands release_phase_ns after a
  // det_clk rising edge when that is given
  task chip_reset(real low_ns = RESET_LOW, real release_phase_ns = -1.0);
    poller_pause();
    if (release_phase_ns >= 0) begin
      real wait_ns;
      @(posedge pins.det_clk);
      wait_ns = release_phase_ns - low_ns;
      while (wait_ns < 0)
        wait_ns += DET_PERIOD;
      #(wait_ns);
    end
    assert_chip_reset();
    #(low_ns - 0.5);
    pins.rst_n = 1;
  endtask

  // The first transfer after a chip reset: a write, then a read of it
  task first_access(bit [15:0] value = 16'h0004);
    #(FIRST_FRAME);
    reg_write(REG_CTRL, value);
    reg_expect(REG_CTRL, value, "CTRL after the first write after reset");
    ctrl_shadow = value;
  endtask

  // rst_n starts high for a few clk cycles so that every reset synchronizer
  // output rises before the reset; the simulator applies an asynchronous
  // reset only on an edge, and a synchronizer that starts low has none.
  // spi_cs_n starts low for the same reason, so that rst_n falling gives the
  // SPI frame logic an edge on its reset, and rises inside the reset.
  task power_on_reset();
    pins.rst_n    = 1;
    pins.spi_cs_n = 0;
    #(100.0);
    pins.rst_n = 0;
    #(40.0);
    pins.spi_cs_n = 1;
    monitors_on   = 1;
    #(200.0);
    pins.rst_n = 1;
    first_access();
    reg_expect(REG_ID, 16'hBFD1, "ID");
  endtask

  // ==========================================================================
  // Streaming
  // ==========================================================================

  int  pixel_rows [MAX_COLUMNS];

  task wait_queue_below(int beats_left);
    while (beats.size() > beats_left)
      @(posedge pins.det_clk);
  endtask

  task wait_stream_done();
    while (beats.size() > 0)
      @(posedge pins.det_clk);
    @(posedge pins.det_clk);
    @(posedge pins.det_clk);
  endtask

  // With idle_noise set, det_line_start and det_pixel take random values
  // while det_valid is low, which the chip must ignore
  task push_idle(int count);
    beat_t beat;
    beat = '0;
    repeat (count) begin
      if (idle_noise) begin
        beat.line_start = random.chance(30);
        beat.pixel      = 12'(random.range(0, 4095));
      end
      beats.push_back(beat);
    end
  endtask

  // One row of the image; gap_percent of the pixels after column 0 are
  // preceded by 1 to gap_max idle edges
  task send_row(int row, int length, bit start = 1, int gap_percent = 0, int gap_max = 0);
    beat_t beat;
    wait_queue_below(2100);
    image.render(row, length, pixel_rows);
    for (int x = 0; x < length; x++) begin
      if (x > 0 && gap_percent > 0 && random.chance(gap_percent))
        push_idle(random.range(1, gap_max));
      beat.valid      = 1;
      beat.line_start = start && (x == 0);
      beat.pixel      = 12'(pixel_rows[x]);
      beats.push_back(beat);
    end
  endtask

  task send_rows(int first, int count, int length);
    for (int row = first; row < first + count; row++)
      send_row(row, length);
  endtask

  // Background traffic: rows of the current image, one after another
  bit  traffic_enable   = 0;
  bit  traffic_running  = 0;
  int  traffic_row      = 0;
  int  traffic_height   = 64;
  int  traffic_length   = 128;
  int  traffic_gap_pct  = 0;
  int  traffic_gap_max  = 0;

  task traffic_loop();
    forever begin
      while (!traffic_enable)
        @(posedge pins.det_clk);
      traffic_running = 1;
      wait_queue_below(traffic_length / 2);
      if (traffic_enable)
        send_row(traffic_row % traffic_height, traffic_length, 1, traffic_gap_pct, traffic_gap_max);
      traffic_row++;
      traffic_running = 0;
    end
  endtask

  task traffic_stop();
    traffic_enable = 0;
    while (traffic_running)
      @(posedge pins.det_clk);
    wait_stream_done();
  endtask

  // ==========================================================================
  // Checks at the end of a section
  // ==========================================================================

  // Waits until the overlay has sent every expected value and the queue
  // holds every record, then reads the queue and the counters. A closing
  // at the end of the last centre row is found only while a further row is
  // processed, so those records and closings may still be missing; when
  // the image goes on they are kept for later.
  task settle(string where, bit continuing = 0, int extra_ns = 3000, int closed_slack = 0);
    wait_stream_done();
    #(extra_ns);
    while (overlay_expected.size() > 0 && overlay_expected[0].deadline_ns + 100.0 > $realtime)
      @(posedge pins.clk);
    if (overlay_expected.size() > 0)
      fail($sformatf("%s: %0d overlay values still expected", where, overlay_expected.size()));
    if (!continuing)
      foreach (record_expected[index])
        if (record_expected[index].closing_row >= last_centre_row)
          record_expected[index].optional = 1;
    drain_records(where, continuing);
    check_counters(where, model.closed_count() - closed_row_start + closed_slack);
  endtask

  bit  expect_fifo_ovf   = 0;
  bit  expect_queue_ovf  = 0;
  int  expect_queue_drop = 0;
  bit  expect_pix_loss   = 0;
  bit  queue_overflow_legal = 0;

  // Without labeler_exact (pixels lost with PIX_LOSS set) the counters
  // that depend on the labeler are left out
  task check_counters(string where, int closed_tolerance = 0, bit labeler_exact = 1);
    bit [15:0] status;
    bit [15:0] value;
    int expected_closed;
    int expected_miss;
    int expected_cycles;
    int queue_dropped;
    queue_dropped = 0;

    reg_read(REG_STATUS, status);
    if (status[1] != model.line_error())
      fail($sformatf("%s: STATUS.LINE_ERR %0b, model %0b", where, status[1], model.line_error()));
    if (status[0] != expect_fifo_ovf)
      fail($sformatf("%s: STATUS.FIFO_OVF %0b, expected %0b", where, status[0], expect_fifo_ovf));
    if (queue_overflow_legal) begin
      reg_read(REG_QUEUE_DROP, value);
      queue_dropped = value;
      if (status[3] != (queue_dropped != 0))
        fail($sformatf("%s: STATUS.QUEUE_OVF %0b with QUEUE_DROP %0d", where, status[3], queue_dropped));
      if (queue_dropped != 0)
        note($sformatf("%s: QUEUE_DROP %0d, QUEUE_LEVEL up to %0d", where, queue_dropped, queue_level_most));
    end
    else if (status[3] != expect_queue_ovf)
      fail($sformatf("%s: STATUS.QUEUE_OVF %0b, expected %0b", where, status[3], expect_queue_ovf));
    if (status[5] != expect_pix_loss)
      fail($sformatf("%s: STATUS.PIX_LOSS %0b, expected %0b", where, status[5], expect_pix_loss));
    if (!expect_pix_loss)
      reg_expect(REG_PIXEL_DROP, 16'h0000, {where, ": PIXEL_DROP"});

    if (labeler_exact) begin
      expected_miss = miss_base + model.label_miss_count();
      if (expected_miss > 65535)
        expected_miss = 65535;
      if (status[2] != (expected_miss > miss_at_exh_clear))
        fail($sformatf("%s: STATUS.LABEL_EXH %0b, %0d runs without a label", where, status[2],
                       expected_miss - miss_at_exh_clear));
      reg_expect(REG_LABEL_MISS, 16'(expected_miss), {where, ": LABEL_MISS"});

      expected_closed = closed_base + model.closed_count();
      reg_read(REG_CLOSED, value);
      if (((expected_closed - value) & 'hFFFF) > closed_tolerance)
        fail($sformatf("%s: CLOSED %0d, model %0d (up to %0d open at the end)", where, value,
                       expected_closed & 'hFFFF, closed_tolerance));
    end

    if (!queue_overflow_legal)
      reg_expect(REG_QUEUE_DROP, 16'(expect_queue_drop), {where, ": QUEUE_DROP"});
    if (labeler_exact)
      check_close_drop(where, queue_dropped);

    expected_cycles = model.line_cycles();
    if (expected_cycles != bench_line_cycles)
      fail($sformatf("%s: model line cycles %0d, bench count %0d", where, expected_cycles, bench_line_cycles));
    reg_read(REG_LINE_CYCLES, value);
    if (value != expected_cycles &&
        !(bist_since_clear && value == ((line_cycles_base > expected_cycles) ? line_cycles_base : expected_cycles)))
      fail($sformatf("%s: LINE_CYCLES %0d, expected %0d", where, value, expected_cycles));

    if (gap_known && !bist_since_clear && gap_lines > 0) begin
      int low;
      int high;
      low  = int'(gap_estimate) - 3 * gap_lines - 2;
      high = int'(gap_estimate) + 3 * gap_lines + 2;
      if (low > 65535)
        low = 65535;
      if (high > 65535)
        high = 65535;
      reg_read(REG_GAP_CYCLES, value);
      if (value < low || value > high)
        fail($sformatf("%s: GAP_CYCLES %0d, bench estimate %0d to %0d over %0d lines", where,
                       value, low, high, gap_lines));
    end

    check_irq(where);
  endtask

  // CLOSE_DROP depends on when closings reach the scorer, which the model
  // does not time. It must cover every record of the model that the chip
  // skipped, and stay within the model's bound for bursts of closings.
  // Where the queue may overflow, a skipped record may also have been
  // dropped at the full queue, and every record that QUEUE_DROP counts
  // must be one of the skipped ones.
  task check_close_drop(string where, int queue_dropped = 0);
    bit [15:0] value;
    int most;
    most = close_most_base + model.close_drop_most();
    if (most > 65535)
      most = 65535;
    reg_read(REG_CLOSE_DROP, value);
    if (value + queue_dropped < close_skips)
      fail($sformatf("%s: CLOSE_DROP %0d and QUEUE_DROP %0d, but %0d records of the model were never read",
                     where, value, queue_dropped, close_skips));
    if (queue_dropped > close_skips)
      fail($sformatf("%s: QUEUE_DROP %0d, but only %0d records of the model were never read", where,
                     queue_dropped, close_skips));
    if (value > most)
      fail($sformatf("%s: CLOSE_DROP %0d, above the %0d that bursts of %0d passed records allow", where, value,
                     most, model.passed_count()));
    if (value != 0)
      note($sformatf("%s: CLOSE_DROP %0d of at most %0d, %0d of the model's queued records lost", where,
                     value, most, close_skips));
  endtask

  // irq from STATUS and CTRL at a quiet moment
  task check_irq(string where);
    bit [15:0] status;
    bit expected;
    reg_read(REG_STATUS, status);
    expected = (ctrl_shadow[1] && status[4]) || (ctrl_shadow[2] && (status[3:0] != 0 || status[5]));
    repeat (4)
      @(posedge pins.clk);
    if (pins.irq != expected)
      fail($sformatf("%s: irq %0b with STATUS 0x%02h CTRL 0x%02h", where, pins.irq, status, ctrl_shadow));
  endtask

  function void report_latency(string where);
    if (latency_max >= 0)
      note($sformatf("%s: %0d overlay values, latency %0.2f to %0.2f cycles (bound %0d to %0d, widened by gaps)",
                     where, overlay_checked, latency_min, latency_max, LAT_MIN, LAT_MIN + LAT_SPREAD));
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task test_workload();
    int  rows;
    real start_ns;
    real end_ns;
    bit [15:0] value;
    rows = 32;
    write_config(2048, 30, 64, 8, 65535, 192);
    workload_image(image, rows);
    start_run(CTRL_IE_REC);
    poller_enable = 1;
    poll_interval = 4000.0;

    // Labelled row y is worked while image row y+2 streams. The window
    // opens as row 11 starts, with labelled row 9, well clear of row 2, in
    // which the first ridges of most gaps take their labels at once.
    for (int row = 0; row < rows; row++) begin
      send_row(row, 2048);
      if (row == 11) begin
        wait_queue_below(2048);
        start_ns = $realtime;
      end
    end
    wait_stream_done();
    end_ns = $realtime;
    settle("workload");
    if (model.label_miss_count() != 0)
      fail($sformatf("workload: %0d runs without a label", model.label_miss_count()));
    reg_read(REG_LINE_CYCLES, value);
    check_equal("LINE_CYCLES after the workload", value, bench_line_cycles);
    $display("FIGURE line_cycles %0d", value);
    $display("FIGURE virus_start_ns %0.0f", start_ns);
    $display("FIGURE virus_end_ns %0.0f", end_ns);
    report_latency("workload");
  endtask

  // ==========================================================================
  // Test: staircase
  // ==========================================================================

  task test_staircase();
    bit [15:0] status;
    int        checked_before;

    // 64 ridges, one new ridge a row
    write_config(264, 64, 64, 8, 65535, 192);
    staircase_image(image, 64, 1, 6, 68);
    start_run(CTRL_IE_REC);
    poller_enable = 1;
    send_rows(0, 76, 264);
    settle("64-merge staircase");
    reg_read(REG_STATUS, status);
    if (status[0])
      fail("FIFO overflow in the 64-merge staircase");
    report_latency("64-merge staircase");

    // 512 ridges across a full line, 128 new ridges a row
    stop_run();
    write_config(2048, 64, 64, 8, 65535, 192);
    staircase_image(image, 512, 128, 2, 8);
    start_run(CTRL_IE_REC);
    poller_enable = 1;
    send_rows(0, 15, 2048);
    settle("511-merge staircase");
    reg_read(REG_STATUS, status);
    if (status[0])
      fail("FIFO overflow in the 511-merge staircase");
    report_latency("511-merge staircase");

    // Eight nested arches joined by one bar, with 24 teeth inside. The bar
    // leaves alias chains seven links long, which the row after it must
    // resolve in at most three reads a label while its pixels stream in.
    // ELONG_MIN 0 queues every record, so a pixel that the labeler drops
    // shows in the one record expected. THRESHOLD 40 keeps the teeth joined
    // to the top they cross.
    stop_run();
    write_config(176, 40, 64, 8, 65535, 0);
    nested_image(image, 8, 24, 8, 4, 4);
    start_run(CTRL_IE_REC);
    poller_enable  = 1;
    checked_before = records_checked;
    send_rows(0, 50, 176);
    settle("nested arches");
    reg_read(REG_STATUS, status);
    if (status[0])
      fail("FIFO overflow in the nested arches");
    if (records_checked == checked_before)
      fail("no record compared after the nested arches");
    report_latency("nested arches");

    // Arches whose legs are several runs apart under one bar. Each alias
    // link is written while the label of the arch's right leg may be read
    // ahead, so that read must see the write in the same or the next cycle.
    stop_run();
    write_config(512, 64, 64, 8, 65535, 0);
    arch_row_image(image, 8, 6, 5, 28);
    start_run(CTRL_IE_REC);
    poller_enable  = 1;
    checked_before = records_checked;
    send_rows(0, 12, 512);
    settle("arches under one bar");
    if (records_checked == checked_before)
      fail("no record compared after the arches under one bar");
    report_latency("arches under one bar");
  endtask

  // ==========================================================================
  // Test: lines
  // ==========================================================================

  int burst_rows = 0;

  // A burst of one-pixel lines, idle edges until the FIFO is empty, then a
  // full line. The latency bound does not hold while the backlog lasts.
  task one_pixel_burst(int count);
    int drain;
    drain = int'(FIFO_DEPTH * ONE_PIXEL_CYCLES * clk_period / DET_PERIOD) + 16;
    wait_queue_below(0);
    backlog_slack_ns = (FIFO_DEPTH + 8) * ONE_PIXEL_CYCLES * clk_period;
    for (int row = 0; row < count; row++)
      send_row((burst_rows + row) % 64, 1);
    burst_rows += count;
    push_idle(drain);
    wait_queue_below(drain / 2);
    backlog_slack_ns = 0;
    send_row(burst_rows % 64, 64);
    burst_rows++;
  endtask

  task test_lines();
    bit [15:0] status;
    junk_when_idle = 1;
    poll_interval  = 3000.0;

    // full lines that leave words past column 1000 in every SRAM
    write_config(2048, 64, 64, 8, 4096, 192);
    random_image(image, random, 2048, 64, 80, 30);
    start_run(CTRL_IE_REC | CTRL_IE_ERR);
    poller_enable = 1;
    send_rows(0, 2, 2048);
    settle("full lines before the short one");

    // a 1,000-pixel line ended by the next line start, then full lines
    stop_run();
    start_run(CTRL_IE_REC | CTRL_IE_ERR);
    poller_enable = 1;
    random_image(image, random, 2048, 64, 90, 30);
    send_row(20, 1000);
    send_rows(21, 3, 2048);
    settle("1,000-pixel line then full lines");
    if (!model.line_error())
      fail("bench: the model did not flag the line ended early");

    // 1,000-pixel lines with 200 idle edges between them
    stop_run();
    write_config(1000, 64, 64, 8, 4096, 192);
    start_run(CTRL_IE_REC);
    poller_enable = 1;
    random_image(image, random, 1000, 64, 40, 30);
    for (int row = 0; row < 4; row++) begin
      send_row(row, 1000);
      push_idle(200);
    end
    settle("1,000-pixel lines with idle between");

    // shortest lines back to back
    stop_run();
    write_config(64, 64, 64, 8, 4096, 192);
    start_run(CTRL_IE_REC);
    poller_enable = 1;
    random_image(image, random, 64, 64, 12, 30);
    for (int row = 0; row < 40; row++)
      send_row(row, 64);
    settle("64-pixel lines back to back");
    reg_read(REG_STATUS, status);
    if (status[0])
      fail("FIFO overflow on 64-pixel lines back to back");
    report_latency("lines so far");

    // One-pixel lines ended early fill the FIFO, because each takes the
    // window longer than the 1.6 cycles between pixels. This window takes
    // about six cycles, as it waits for word 0 of the stored rows before it
    // starts a line, so a burst of 33 fills about 28 of the 32 entries, and
    // idle edges drain them. A burst and its full line move the pointers on
    // by 97 entries, so the sixteen bursts meet every value of the low four
    // pointer bits at the fullest point. Every pixel must pass the FIFO.
    // THRESHOLD 255 leaves these rows almost without runs. The labeler may
    // still drop pixels here, since lines ended early fall outside the
    // bound of its buffer, but only with STATUS.PIX_LOSS set.
    stop_run();
    write_config(64, 255, 64, 8, 4096, 192);
    start_run(CTRL_IE_REC);
    random_image(image, random, 64, 64, 12, 30);
    collect_records();
    send_rows(0, 3, 64);
    burst_rows = 3;
    repeat (16)
      one_pixel_burst(33);
    settle_allowing_loss("bursts of one-pixel lines");

    // Bursts of 35 at THRESHOLD 64, with a ridge on every third row, fill
    // the labeler's pixel buffer
    stop_run();
    pixel_loss_bursts();

    // gaps inside lines
    stop_run();
    write_config(200, 64, 64, 8, 4096, 192);
    start_run(CTRL_IE_REC);
    poller_enable = 1;
    random_image(image, random, 200, 64, 20, 30);
    for (int row = 0; row < 12; row++)
      send_row(row, 200, 1, 8, 12);
    settle("gaps inside lines", 1);

    // a line ended early, then pixels after the last pixel
    reg_read(REG_STATUS, status);
    if (status[1])
      fail("STATUS.LINE_ERR set before any framing error");
    send_row(12, 200);
    send_row(13, 120);
    send_row(14, 200);
    settle("a line ended early");
    reg_read(REG_STATUS, status);
    if (!status[1])
      fail("STATUS.LINE_ERR not set by a line ended early");
    stop_run();
    start_run(CTRL_IE_REC | CTRL_IE_ERR);
    poller_enable = 1;
    #(500.0);
    reg_read(REG_STATUS, status);
    if (status[1])
      fail("STATUS.LINE_ERR not cleared by the pipeline reset");
    send_rows(15, 3, 200);
    send_row(18, 7, 0);
    send_rows(19, 3, 200);
    settle("pixels after the last pixel");
    reg_read(REG_STATUS, status);
    if (!status[1])
      fail("STATUS.LINE_ERR not set by pixels after the last pixel");
    report_latency("lines");
  endtask

  // Records are collected rather than compared by the poller, because a
  // difference from the model is allowed once STATUS.PIX_LOSS reports a
  // loss
  task collect_records();
    records_compare = 0;
    records_collect = 1;
    records_collected.delete();
    poller_enable = 1;
  endtask

  // The end of a section in which the labeler may drop pixels. Overlay
  // values, FIFO_OVF and LINE_ERR are checked as in settle. Records,
  // CLOSED and LABEL_MISS may differ from the model only with PIX_LOSS
  // set, and PIX_LOSS goes with a non-zero PIXEL_DROP. The section must be
  // one in which the model allows no record lost in front of the test.
  task settle_allowing_loss(string where);
    bit [15:0]   status;
    bit [15:0]   value;
    bit [15:0]   dropped;
    int          differences;
    logic [63:0] record;

    wait_stream_done();
    #(3000.0);
    while (overlay_expected.size() > 0 && overlay_expected[0].deadline_ns + 100.0 > $realtime)
      @(posedge pins.clk);
    if (overlay_expected.size() > 0)
      fail($sformatf("%s: %0d overlay values still expected", where, overlay_expected.size()));
    poller_pause();
    forever begin
      reg_read(REG_QUEUE_LEVEL, value);
      if (value == 0)
        break;
      repeat (value) begin
        read_record(record);
        check_record(record);
      end
    end

    differences = 0;
    if (model.close_drop_most() != 0)
      fail($sformatf("bench: %s: the model allows %0d records lost in front of the test", where,
                     model.close_drop_most()));
    foreach (records_collected[index]) begin
      if (index >= record_expected.size()) begin
        note($sformatf("%s: record %0d (%s) with none expected", where, index, record_text(records_collected[index])));
        differences++;
      end
      else if (records_collected[index] != record_expected[index].record) begin
        note($sformatf("%s: record %0d is %s, expected %s", where, index,
                       record_text(records_collected[index]), record_text(record_expected[index].record)));
        differences++;
      end
    end
    foreach (record_expected[index])
      if (index >= records_collected.size() && record_expected[index].closing_row < last_centre_row) begin
        note($sformatf("%s: record %0d (%s) missing", where, index, record_text(record_expected[index].record)));
        differences++;
      end
    records_checked += records_collected.size();
    reg_read(REG_CLOSED, value);
    if (((model.closed_count() - value) & 'hFFFF) > model.closed_count() - closed_row_start) begin
      note($sformatf("%s: CLOSED %0d, model %0d", where, value, model.closed_count()));
      differences++;
    end
    reg_read(REG_LABEL_MISS, value);
    if (value != model.label_miss_count()) begin
      note($sformatf("%s: LABEL_MISS %0d, model %0d", where, value, model.label_miss_count()));
      differences++;
    end

    reg_read(REG_STATUS, status);
    reg_read(REG_PIXEL_DROP, dropped);
    note($sformatf("%s: %0d records, %0d differences from the model, STATUS 0x%04h, PIXEL_DROP %0d",
                   where, records_collected.size(), differences, status, dropped));
    if (differences != 0 && !status[5])
      fail($sformatf("%s: %0d differences from the model with STATUS.PIX_LOSS clear", where, differences));
    if (status[5] && dropped == 0)
      fail($sformatf("%s: STATUS.PIX_LOSS set with PIXEL_DROP 0", where));
    if (!status[5] && dropped != 0)
      fail($sformatf("%s: PIXEL_DROP %0d with STATUS.PIX_LOSS clear", where, dropped));
    pixel_loss_seen = status[5];
    pixel_drop_seen = dropped;
    expect_pix_loss = status[5];
    check_counters(where, model.closed_count() - closed_row_start, !status[5]);
    expect_pix_loss = 0;

    records_collect = 0;
    records_compare = 1;
    record_expected.delete();
  endtask

  // SIZE_MIN 2 and ELONG_MIN 0 queue every component of two pixels or more,
  // and closings six rows apart keep the scorer from dropping any of them.
  // A lost pixel therefore shows in the records or in CLOSED. The ridges
  // give the labeler a component to open or close on most one-pixel lines,
  // which on the frozen RTL takes longer than the window takes a line.
  task pixel_loss_bursts();
    bit [15:0] status;
    bit [15:0] value;

    write_config(64, 64, 64, 2, 4096, 0);
    row_ridges_image(image);
    start_run(CTRL_IE_REC | CTRL_IE_ERR);
    collect_records();
    send_rows(0, 3, 64);
    burst_rows = 3;
    repeat (6)
      one_pixel_burst(35);
    settle_allowing_loss("one-pixel bursts");
    if (records_collected.size() < 5)
      fail($sformatf("bench: only %0d records in the one-pixel bursts", records_collected.size()));
    if (!pixel_loss_seen)
      note("one-pixel bursts: no pixel lost, so the PIX_LOSS checks below did not run");

    // sticky, raises irq with IE_ERR, write 1 to clear
    if (pixel_loss_seen) begin
      repeat (4)
        @(posedge pins.clk);
      if (!pins.irq)
        fail("irq low with IE_ERR and PIX_LOSS");
      reg_read(REG_STATUS, value);
      if (!value[5])
        fail("STATUS.PIX_LOSS not sticky");
      reg_write(REG_STATUS, STATUS_PIX_LOSS);
      reg_read(REG_STATUS, value);
      if (value[5])
        fail("STATUS.PIX_LOSS not cleared by writing 1");
      reg_expect(REG_PIXEL_DROP, pixel_drop_seen, "PIXEL_DROP after PIX_LOSS was cleared");
    end

    stop_run();
    owed_row_ends();

    // RUN 0 then 1 clears both, and a normal image compares exactly again
    stop_run();
    write_config(64, 64, 64, 8, 4096, 192);
    random_image(image, random, 64, 64, 12, 30);
    start_run(CTRL_IE_REC | CTRL_IE_ERR);
    poller_enable = 1;
    #(500.0);
    reg_read(REG_STATUS, status);
    if (status[5])
      fail("STATUS.PIX_LOSS not cleared when RUN went from 0 to 1");
    reg_expect(REG_PIXEL_DROP, 16'h0000, "PIXEL_DROP after RUN went from 0 to 1");
    send_rows(0, 24, 64);
    settle("after the one-pixel bursts");
  endtask

  // Owed row ends. Paced one-pixel lines, first with ridges two rows high
  // and then of background, arrive faster than the labeler turns its rows
  // round. Once its buffer is full every further line is lost whole and
  // owes a row end, and more than eight row ends wait at once (17 at most
  // and 32 lines lost on the RTL of 44937aa, seen with a probe outside the
  // bench). The records after the burst carry the row index through it,
  // and every record must match the model, because the ridges of the
  // burst are too small to queue and a lost line reads as background.
  // CLOSED may fall short by one for each burst ridge that loses both its
  // lines (none did on 44937aa). The idle edges after the burst let the
  // labeler catch up, so only burst lines are lost and each counts once
  // in PIXEL_DROP.
  localparam int OWED_RIDGE_LINES = 60;
  localparam int OWED_CLEAR_LINES = 40;
  localparam int OWED_PITCH       = 4;
  localparam int OWED_CATCH_UP    = 600;

  task owed_row_ends();
    bit [15:0] dropped;
    int        lines;

    write_config(64, 64, 64, 3, 4096, 0);
    row_ridges_image(image);
    start_run(CTRL_IE_REC | CTRL_IE_ERR);
    poller_enable = 1;

    // ridges, then background ahead of the burst
    send_rows(2, 10, 64);
    repeat (3)
      send_row(0, 64);

    // burst at the window's pace, which the FIFO keeps up with
    wait_queue_below(0);
    backlog_slack_ns = (FIFO_DEPTH + 8) * ONE_PIXEL_CYCLES * clk_period;
    for (int line = 0; line < OWED_RIDGE_LINES; line++) begin
      send_row(2 + line % 3, 1);
      push_idle(OWED_PITCH - 1);
    end
    for (int line = 0; line < OWED_CLEAR_LINES; line++) begin
      send_row(0, 1);
      push_idle(OWED_PITCH - 1);
    end
    push_idle(OWED_CATCH_UP);
    wait_queue_below(OWED_CATCH_UP / 2);
    backlog_slack_ns = 0;

    // background, ridges and background after the burst
    repeat (2)
      send_row(0, 64);
    send_rows(2, 10, 64);
    repeat (3)
      send_row(0, 64);

    expect_pix_loss = 1;
    settle("owed row ends", 0, 3000, OWED_RIDGE_LINES / 3);
    expect_pix_loss = 0;

    lines = OWED_RIDGE_LINES + OWED_CLEAR_LINES;
    reg_read(REG_PIXEL_DROP, dropped);
    note($sformatf("owed row ends: PIXEL_DROP %0d of %0d one-pixel lines", dropped, lines));
    if (dropped > lines)
      fail($sformatf("owed row ends: PIXEL_DROP %0d, above the %0d one-pixel lines", dropped, lines));
    if (dropped < 8)
      fail($sformatf("bench: owed row ends: PIXEL_DROP %0d, too few lines lost to owe 8 row ends", dropped));
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  int reset_iteration = 0;

  task random_traffic_config();
    int length;
    length = random.range(64, 160);
    write_config(length, random.range(40, 90), random.range(16, 200), random.range(4, 12), 4096, random.range(128, 220));
    random_image(image, random, length, 48, length / 10, random.range(0, 60));
    traffic_length = length;
    traffic_height = 48;
  endtask

  task settle_traffic(string where);
    traffic_stop();
    settle(where);
  endtask

  task test_resets();
    int kinds [$];
    filler_enable = 1;
    fork
      traffic_loop();
    join_none

    random_traffic_config();
    start_run(CTRL_IE_REC);
    poller_enable  = 1;
    traffic_enable = 1;

    kinds = '{0, 1, 2, 3, 0, 1, 4, 0, 1, 2};
    for (int index = 0; index < kinds.size(); index++) begin
      int  kind;
      real phase;
      kind  = kinds[(index + seed) % kinds.size()];
      phase = index * 3.1 + seed * 1.7;
      while (phase >= DET_PERIOD)
        phase -= DET_PERIOD;
      reset_iteration = index;

      // random image state at a random time, after a few compared rows
      while (frame_row < random.range(3, 6))
        @(posedge pins.det_clk);
      #(random.range(0, 1500) * 1.0);
      case (kind)
        0: begin
          note($sformatf("chip reset, release %0.2f ns after det_clk", phase));
          chip_reset(RESET_LOW, phase);
          first_access();
          random_traffic_config();
          restart_with_phase(phase);
        end
        1: begin
          note($sformatf("CTRL.RUN low for one frame, release %0.2f ns after det_clk", phase));
          stop_run();
          restart_with_phase(phase);
        end
        2: spi_frame_reset_alone();
        3: begin
          note("chip reset in a frame, with spi_cs_n rising inside it");
          chip_reset_in_frame();
          first_access(16'h0006);
          random_traffic_config();
          restart_with_phase(phase);
        end
        default: begin
          bit [15:0] value;
          note("chip reset with a transfer while rst_n is low");
          assert_chip_reset();
          #(100.0);
          spi_transfer(1, REG_THRESHOLD, 16'h0021, value);
          spi_transfer(0, REG_ID, 16'h0000, value);
          if (value != 0)
            fail($sformatf("read 0x%04h from ID while rst_n is low", value));
          pins.rst_n = 1;
          first_access();
          reg_expect(REG_THRESHOLD, 16'd64, "THRESHOLD after a write during reset");
          random_traffic_config();
          restart_with_phase(phase);
        end
      endcase
    end

    while (frame_row < 5)
      @(posedge pins.det_clk);
    settle_traffic("resets");
    report_latency("resets");
  endtask

  // A write of CTRL without RUN, aborted, then cs_n high for exactly the
  // minimum and a write and read of CTRL as the first frame after it. The
  // pipeline keeps running and stays compared.
  task spi_frame_reset_alone();
    bit [15:0] value;
    int        stop_edge;
    stop_edge = random.range(9, 31);
    note($sformatf("SPI frame reset after edge %0d", stop_edge));
    poller_pause();
    spi_transfer(1, REG_CTRL, 16'h0000, value, stop_edge);
    spi_transfer(1, REG_CTRL, ctrl_shadow ^ CTRL_IE_ERR, value);
    spi_transfer(0, REG_CTRL, 16'h0000, value);
    if (value != (ctrl_shadow ^ CTRL_IE_ERR))
      fail($sformatf("CTRL 0x%04h after an aborted frame and a write of 0x%04h", value, ctrl_shadow ^ CTRL_IE_ERR));
    ctrl_shadow = ctrl_shadow ^ CTRL_IE_ERR;
    poller_enable = 1;
  endtask

  // rst_n falls 10 ns after a rising edge of spi_sclk, spi_cs_n rises
  // 40 ns later and rst_n rises after its minimum length
  task chip_reset_in_frame();
    bit [15:0] value;
    int        stop_edge;
    stop_edge = random.range(2, 31);
    poller_pause();
    fork
      spi_transfer(0, REG_QUEUE_LEVEL, 16'h0000, value, stop_edge);
      begin
        @(spi_frame_start);
        #(SPI_HALF + 2 * SPI_HALF * (stop_edge - 1) + 10.0);
        assert_chip_reset();
        #(RESET_LOW - 0.5);
        pins.rst_n = 1;
      end
    join
  endtask

  task assert_chip_reset();
    poller_pause();
    overlay_cut_ns   = $realtime;
    ovl_timing_check = 0;
    pins.rst_n = 0;
    #(0.5);
    enter_reset(0);
    clear_counters();
    ctrl_shadow = 0;
    set_config(2048, 64, 64, 8, 4096, 192);
  endtask

  task restart_with_phase(real phase);
    start_run((ctrl_shadow & ~CTRL_RUN) | CTRL_IE_REC, phase);
    poller_enable = 1;
  endtask

  // ==========================================================================
  // Test: exhaust
  // ==========================================================================

  task test_exhaust();
    bit [15:0] status;

    // 550 ridges three columns apart; one in 64 long enough to pass
    // the size filter
    write_config(1700, 64, 64, 11, 40, 160);
    exhaust_image(image);
    start_run(CTRL_IE_REC | CTRL_IE_ERR);
    poller_enable = 1;
    send_rows(0, 10, 1700);
    settle("550 ridges", 1);
    if (model.label_miss_count() == 0)
      fail("bench: the image exhausted no label in the model");
    note($sformatf("model: %0d runs without a label", model.label_miss_count()));
    reg_read(REG_STATUS, status);
    if (!status[2])
      fail("STATUS.LABEL_EXH not set");

    // clear LABEL_EXH and show that labels come back
    reg_write(REG_STATUS, STATUS_LABEL_EXH);
    miss_at_exh_clear = miss_base + model.label_miss_count();
    send_rows(10, 8, 1700);
    settle("after exhaustion");

    // A sparse row between dense rows leaves the merge side walking the
    // dense row's heads while the next dense row streams in at the full
    // detector rate. The image is legal, so no pixel may be lost.
    stop_run();
    write_config(1600, 64, 64, 11, 40, 160);
    sparse_rows_image(image);
    start_run(CTRL_IE_REC | CTRL_IE_ERR);
    poller_enable = 1;
    send_rows(0, 12, 1600);
    settle("dense and sparse rows");
    note($sformatf("model: %0d runs without a label in dense and sparse rows", model.label_miss_count()));
    reg_read(REG_STATUS, status);
    if (status[0])
      fail("FIFO overflow in dense and sparse rows");
  endtask

  // ==========================================================================
  // Test: overflow
  // ==========================================================================

  task test_overflow();
    bit [15:0] value;
    bit [15:0] close_dropped;
    bit [15:0] queue_dropped;
    int total;
    int lost;
    logic [63:0] record;

    // record queue: no pops while 30 elongated components close
    write_config(256, 64, 64, 8, 4096, 192);
    ridge_rows_image(image, 5, 10, 8, 24, 3, 2, 12, 5, 8);
    start_run(CTRL_IE_REC | CTRL_IE_ERR);
    send_rows(0, 30, 256);
    wait_stream_done();
    #(5000.0);
    total = record_expected.size();
    if (total <= 16)
      fail($sformatf("bench: only %0d records in the model", total));
    reg_expect(REG_QUEUE_LEVEL, 16'd16, "QUEUE_LEVEL with the queue full");
    expect_queue_ovf  = 1;
    reg_read(REG_STATUS, value);
    if (value[4:3] != 2'b11)
      fail($sformatf("STATUS 0x%04h with the queue overflowed", value));

    // Every record of the model is queued, dropped at the full queue, or
    // lost in front of the test and counted in CLOSE_DROP
    reg_read(REG_CLOSE_DROP, close_dropped);
    reg_read(REG_QUEUE_DROP, queue_dropped);
    lost = total - 16 - queue_dropped;
    if (lost < 0 || lost > close_dropped)
      fail($sformatf("QUEUE_DROP %0d and CLOSE_DROP %0d leave %0d of the model's %0d records unaccounted for",
                     queue_dropped, close_dropped, lost, total));
    if (queue_dropped == 0)
      fail("bench: no record dropped at the full queue");
    expect_queue_drop = queue_dropped;
    check_irq("queue full");
    for (int index = 0; index < 16; index++) begin
      read_record(record);
      check_record(record);
    end
    if (close_skips > lost)
      fail($sformatf("%0d records of the model skipped in the full queue, %0d lost in front of the test",
                     close_skips, lost));
    close_skips = lost;
    record_expected.delete();
    reg_expect(REG_QUEUE_LEVEL, 16'd0, "QUEUE_LEVEL after 16 pops");
    reg_expect(REG_REC_DATA0, 16'd0, "REC_DATA0 of an empty queue");
    reg_expect(REG_REC_DATA3, 16'd0, "REC_DATA3 of an empty queue");
    reg_expect(REG_QUEUE_LEVEL, 16'd0, "QUEUE_LEVEL after REC_DATA3 of an empty queue");
    check_counters("queue overflow");

    // write 1 to clear, with spi_cs_n rising 3 ns after edge 32
    reg_write(REG_STATUS, STATUS_QUEUE_OVF, 3.0);
    expect_queue_ovf = 0;
    reg_read(REG_STATUS, value);
    if (value[3])
      fail("STATUS.QUEUE_OVF not cleared by writing 1");

    // pops swept across a stream of pushes
    pop_sweep_sequence(0);
    pop_sweep_sequence(1);

    // FIFO overflow from a run of one-pixel lines: each costs the window
    // three cycles against 1.6 cycles between pixels
    fifo_overflow_sequence();
  endtask

  // Pops of REC_DATA3 swept across a stream of pushes. The first push is
  // timed by irq rising from an empty queue, and each later pop is aimed
  // at a predicted push, moved by -1, 0 or +1 cycle from one pop to the
  // next, so that some pop meets a push in its cycle with the queue partly
  // filled and with it full. The outcome of that cycle cannot be told
  // apart at the pins, so the check is the balance: every record of the
  // model is popped, dropped at the queue, lost in front of the test and
  // counted in CLOSE_DROP, or still queued, and the queued ones keep the
  // model's order.
  //
  // Burst: 40 closings in one row reach the scorer faster than it tests
  // them, and pushes follow one test apart (32 cycles) while it has
  // records waiting. Paced: a short horizontal ridge every five rows of
  // 64 pixels, all at the same columns, so that each closing is found at
  // the same point of its row and pushes follow five lines apart.
  task pop_sweep_sequence(bit paced);
    string name;
    real   edge8_ns;
    real   push_ns;
    int    rows;
    int    length;
    int    first_target;
    int    target_step;
    int    total;
    int    pops;
    int    waited;
    int    lost;
    real   first_push_ns;
    bit [15:0] value;
    bit [15:0] dropped;
    bit [15:0] close_dropped;
    logic [63:0] record;
    logic [63:0] queued [$];

    edge8_ns = SPI_HALF + 7 * 2 * SPI_HALF;
    stop_run();
    if (paced) begin
      name         = "paced pop sweep";
      length       = 64;
      rows         = 210;
      push_ns      = 5 * length * DET_PERIOD;
      first_target = 6;
      target_step  = 5;
      write_config(length, 64, 64, 4, 4096, 128);
      image.clear();
      image.background = 600;
      image.noise      = 0;
      image.noise_seed = 11;
      for (int ridge = 0; ridge < 40; ridge++)
        image.horizontal(4 + 5 * ridge, 20, 40, RIDGE);
    end
    else begin
      name         = "burst pop sweep";
      length       = 1024;
      rows         = 18;
      push_ns      = 32 * clk_period;
      first_target = 2;
      target_step  = 7;
      write_config(length, 64, 64, 4, 4096, 128);
      ridge_rows_image(image, 9, 40, 12, 25, 1, 6, 7, 0, 0);
    end
    start_run(CTRL_IE_REC);
    expect_queue_drop = 0;
    expect_queue_ovf  = 0;
    fork
      send_rows(0, rows, length);
    join_none

    waited = 0;
    while (!pins.irq && waited < 200000) begin
      @(posedge pins.clk);
      waited++;
    end
    if (!pins.irq) begin
      fail($sformatf("%s: no record reached the queue", name));
      return;
    end
    // push, queue level, irq, and the bench's sample: three cycles
    first_push_ns = $realtime - 3.0 * clk_period;

    pops = 0;
    for (int index = 0; index < 7; index++) begin
      real target_ns;
      target_ns = first_push_ns + (first_target + target_step * index) * push_ns + (index % 3 - 1) * clk_period;
      if (target_ns - edge8_ns - 3.0 * clk_period > $realtime)
        #(target_ns - edge8_ns - 3.0 * clk_period - $realtime);
      reg_read(REG_REC_DATA3, value);
      if (value != 0)
        pops++;
    end

    wait_stream_done();
    #(5000.0);
    forever begin
      reg_read(REG_QUEUE_LEVEL, value);
      if (value == 0)
        break;
      repeat (value) begin
        read_record(record);
        queued.push_back(record);
      end
    end
    reg_read(REG_QUEUE_DROP, dropped);
    reg_read(REG_CLOSE_DROP, close_dropped);
    total = record_expected.size();
    lost  = total - pops - dropped - queued.size();
    note($sformatf("%s: %0d records in the model, %0d popped under pushes, %0d dropped, %0d left, CLOSE_DROP %0d",
                   name, total, pops, dropped, queued.size(), close_dropped));
    if (total < 30)
      fail($sformatf("bench: only %0d records in the %s", total, name));
    if (lost < 0 || lost > close_dropped)
      fail($sformatf("%s: %0d popped, %0d dropped and %0d left, CLOSE_DROP %0d, model closed %0d",
                     name, pops, dropped, queued.size(), close_dropped, total));
    if (paced && dropped == 0)
      fail($sformatf("bench: the queue never overflowed in the %s", name));

    // Closings five rows apart are found at least four window lines apart,
    // far more than one test, so none may be lost in front of the test
    if (paced && close_dropped != 0)
      fail($sformatf("%s: CLOSE_DROP %0d with closings five rows apart", name, close_dropped));
    begin
      int model_index;
      model_index = 0;
      foreach (queued[index]) begin
        while (model_index < total && record_expected[model_index].record != queued[index])
          model_index++;
        if (model_index == total) begin
          fail($sformatf("%s: record %0d left (%s) out of order or unknown", name, index, record_text(queued[index])));
          break;
        end
        model_index++;
      end
    end
    records_checked += queued.size();
    record_expected.delete();
    close_skips       = (lost > 0) ? lost : 0;
    expect_queue_drop = dropped;
    expect_queue_ovf  = (dropped != 0);
    check_counters(name);
    reg_write(REG_STATUS, STATUS_QUEUE_OVF, 12.0);
    expect_queue_ovf = 0;
    reg_read(REG_STATUS, value);
    if (value[3])
      fail($sformatf("%s: STATUS.QUEUE_OVF not cleared by writing 1 with spi_cs_n rising 12 ns after edge 32", name));
  endtask

  task fifo_overflow_sequence();
    bit [15:0] status;
    beat_t beat;
    stop_run();
    write_config(128, 64, 64, 8, 4096, 192);
    random_image(image, random, 128, 32, 10, 30);
    start_run(CTRL_IE_REC);
    poller_enable = 1;
    expect_queue_drop = 0;
    send_rows(0, 6, 128);
    settle("before the FIFO overflow");
    reg_read(REG_STATUS, status);
    if (status[0])
      fail("STATUS.FIFO_OVF set before the overflow");

    // outputs are not compared from here to the next pipeline reset
    wait_stream_done();
    poller_pause();
    model_feed      = 0;
    overlay_compare = 0;
    records_compare = 0;
    overlay_expected.delete();
    record_expected.delete();
    for (int index = 0; index < 200; index++) begin
      beat.valid      = 1;
      beat.line_start = 1;
      beat.pixel      = 12'(random.range(0, 4095));
      beats.push_back(beat);
    end
    wait_stream_done();
    #(3000.0);
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail("STATUS.FIFO_OVF not set by a run of one-pixel lines");
    if (!status[1])
      fail("STATUS.LINE_ERR not set by a run of one-pixel lines");

    // the pipeline reset clears both and the pipeline works again
    stop_run();
    overlay_compare = 1;
    records_compare = 1;
    start_run(CTRL_IE_REC);
    poller_enable = 1;
    #(500.0);
    reg_read(REG_STATUS, status);
    if (status[1:0] != 0)
      fail($sformatf("STATUS 0x%04h after the pipeline reset", status));
    send_rows(6, 8, 128);
    settle("after the FIFO overflow");
    report_latency("overflow");
  endtask

  // ==========================================================================
  // Test: mbist
  // ==========================================================================

  task test_mbist();
    bit [15:0] value;
    real start_ns;
    int  cycles;
    filler_enable = 1;

    write_config(256, 64, 64, 8, 4096, 192);
    image.clear();
    image.background = 600;
    image.noise      = 0;
    image.noise_seed = 13;
    for (int ridge = 0; ridge < 8; ridge++) begin
      image.vertical(20 + 30 * ridge, 2, 12, RIDGE);
      image.segment(30, 10 + 30 * ridge, 40, 20 + 30 * ridge, RIDGE);
    end
    start_run(CTRL_IE_REC | CTRL_IE_ERR);
    poller_enable = 1;
    send_rows(0, 22, 256);
    wait_queue_below(100);

    // raised mid-line, with nothing about to close
    poller_pause();
    overlay_cut_ns   = $realtime;
    ovl_timing_check = 0;
    start_ns = $realtime;
    pins.bist_en = 1;
    repeat (BIST_ASSERT_MAX)
      @(posedge pins.clk);
    enter_reset(1);
    send_rows(22, 4, 256);
    cycles = 0;
    while (!pins.bist_done && cycles < BIST_MAX_CYCLES) begin
      @(posedge pins.clk);
      cycles++;
    end
    if (!pins.bist_done)
      fail("bist_done did not rise");
    cycles = int'(($realtime - start_ns) / clk_period);
    note($sformatf("memory BIST done after %0d cycles, bist_fail %0b", cycles, pins.bist_fail));
    if (cycles < BIST_MIN_CYCLES)
      fail($sformatf("memory BIST done after %0d cycles, March C- needs %0d", cycles, BIST_MIN_CYCLES));
    if (pins.bist_fail)
      fail("bist_fail high");
    reg_read(REG_BIST_STATUS, value);
    check_equal("BIST_STATUS", value, 1);
    reg_read(REG_BIST_FAIL_MAP, value);
    check_equal("BIST_FAIL_MAP", value, 0);
    repeat (20)
      @(posedge pins.clk);
    if (!pins.bist_done)
      fail("bist_done fell while bist_en is high");

    // lowered: the pipeline restarts and the detector waits for a line start
    hold_line_start = 1;
    @(posedge pins.det_clk);
    @(posedge pins.det_clk);
    pins.bist_en = 0;
    fork
      open_after($realtime + BIST_RELEASE_MAX * clk_period);
    join_none
    repeat (10)
      @(posedge pins.clk);
    if (pins.bist_done || pins.bist_fail)
      fail("bist_done or bist_fail still high after bist_en fell");
    reg_read(REG_BIST_STATUS, value);
    check_equal("BIST_STATUS after bist_en fell", value, 1);
    while (!model_feed)
      @(posedge pins.clk);
    poller_enable = 1;
    send_rows(26, 20, 256);
    settle("after memory BIST");

    // BIST result cleared by the chip reset only
    reg_read(REG_BIST_FAIL_MAP, value);
    check_equal("BIST_FAIL_MAP after traffic", value, 0);
    stop_run();
    reg_expect(REG_BIST_STATUS, 16'h0001, "BIST_STATUS after a pipeline reset");
    chip_reset();
    first_access();
    reg_expect(REG_BIST_STATUS, 16'h0000, "BIST_STATUS after a chip reset");
    report_latency("mbist");
  endtask

  // ==========================================================================
  // Test: spi
  // ==========================================================================

  task test_spi();
    bit [15:0] value;
    bit [15:0] unused;
    int lengths [8];
    int clamped [8];
    bit [6:0] unused_addresses [6];
    spi_cs_gap_ns = SPI_CS_HIGH;

    // reset values
    reg_expect(REG_STATUS, 16'h0000, "STATUS after reset");
    reg_expect(REG_LINE_LENGTH, 16'd2048, "LINE_LENGTH after reset");
    reg_expect(REG_THRESHOLD, 16'd64, "THRESHOLD after reset");
    reg_expect(REG_CONTRAST_FLOOR, 16'd64, "CONTRAST_FLOOR after reset");
    reg_expect(REG_SIZE_MIN, 16'd8, "SIZE_MIN after reset");
    reg_expect(REG_SIZE_MAX, 16'd4096, "SIZE_MAX after reset");
    reg_expect(REG_ELONG_MIN, 16'd192, "ELONG_MIN after reset");
    for (bit [6:0] address = REG_LINE_CYCLES; address <= REG_PIXEL_DROP; address++)
      reg_expect(address, 16'h0000, $sformatf("register 0x%02h after reset", address));

    // read-only registers ignore writes
    reg_write(REG_ID, 16'h1234);
    reg_expect(REG_ID, 16'hBFD1, "ID after a write");
    for (bit [6:0] address = REG_LINE_CYCLES; address <= REG_PIXEL_DROP; address++) begin
      if (address == REG_REC_DATA3)
        continue;
      reg_write(address, 16'hFFFF);
      reg_expect(address, 16'h0000, $sformatf("read-only register 0x%02h after a write", address));
    end

    // unused addresses
    unused_addresses = '{7'h17, 7'h18, 7'h1F, 7'h20, 7'h55, 7'h7F};
    foreach (unused_addresses[index]) begin
      reg_write(unused_addresses[index], 16'hA5A5);
      reg_expect(unused_addresses[index], 16'h0000, $sformatf("unused address 0x%02h", unused_addresses[index]));
    end
    reg_expect(REG_CTRL, ctrl_shadow, "CTRL after writes to unused addresses");
    reg_expect(REG_LINE_LENGTH, 16'd2048, "LINE_LENGTH after writes to unused addresses");

    // clamping and field widths
    lengths = '{0, 63, 64, 65, 1000, 2048, 2049, 65535};
    clamped = '{64, 64, 64, 65, 1000, 2048, 2048, 2048};
    foreach (lengths[index]) begin
      reg_write(REG_LINE_LENGTH, 16'(lengths[index]));
      reg_expect(REG_LINE_LENGTH, 16'(clamped[index]), $sformatf("LINE_LENGTH after writing %0d", lengths[index]));
    end
    reg_write(REG_THRESHOLD, 16'h01A7);
    reg_expect(REG_THRESHOLD, 16'h00A7, "THRESHOLD after writing 0x1A7");
    reg_write(REG_ELONG_MIN, 16'hFFC3);
    reg_expect(REG_ELONG_MIN, 16'h00C3, "ELONG_MIN after writing 0xFFC3");
    reg_write(REG_CONTRAST_FLOOR, 16'hFEDC);
    reg_expect(REG_CONTRAST_FLOOR, 16'hFEDC, "CONTRAST_FLOOR");
    reg_write(REG_SIZE_MIN, 16'h8001);
    reg_expect(REG_SIZE_MIN, 16'h8001, "SIZE_MIN");
    reg_write(REG_SIZE_MAX, 16'h7FFE);
    reg_expect(REG_SIZE_MAX, 16'h7FFE, "SIZE_MAX");
    reg_write(REG_CTRL, 16'hFFF6);
    reg_expect(REG_CTRL, 16'h0006, "CTRL after writing 0xFFF6");
    ctrl_shadow = 16'h0006;

    // aborted frames write nothing
    reg_write(REG_THRESHOLD, 16'h0033);
    foreach (clamped[index]) begin
      int edges;
      edges = (index == 0) ? 1 : (index == 1) ? 8 : (index == 2) ? 16 : (index == 3) ? 17 : (index == 4) ? 24 : 31;
      spi_transfer(1, REG_THRESHOLD, 16'h00EE, unused, edges);
      reg_expect(REG_THRESHOLD, 16'h0033, $sformatf("THRESHOLD after a write aborted after edge %0d", edges));
    end
    spi_transfer(0, REG_ID, 16'h0000, unused, 24);
    reg_expect(REG_ID, 16'hBFD1, "ID after an aborted read");

    // spi_cs_n rising soon after edge 32: the write lands exactly once
    foreach (clamped[index]) begin
      real rise;
      bit [15:0] first_value;
      rise = (index % 2 == 0) ? 3.0 : 12.0;
      first_value = 16'(index * 16 + 5);
      reg_write(REG_THRESHOLD, first_value, rise);
      reg_expect(REG_THRESHOLD, first_value, $sformatf("THRESHOLD after spi_cs_n rose %0.0f ns after edge 32", rise));
      reg_write(REG_SIZE_MIN, 16'(index + 100), rise);
      reg_write(REG_THRESHOLD, 16'h0040);
      reg_expect(REG_THRESHOLD, 16'h0040, "THRESHOLD after the write that followed");
      reg_expect(REG_SIZE_MIN, 16'(index + 100), $sformatf("SIZE_MIN after spi_cs_n rose %0.0f ns after edge 32", rise));
    end

    // idle registers ignore writes while RUN is 1
    write_config(100, 64, 64, 8, 4096, 192, 1);
    start_run(CTRL_IE_ERR);
    reg_write(REG_LINE_LENGTH, 16'd300);
    reg_write(REG_THRESHOLD, 16'd10);
    reg_write(REG_CONTRAST_FLOOR, 16'd999);
    reg_write(REG_SIZE_MIN, 16'd1);
    reg_write(REG_SIZE_MAX, 16'd2);
    reg_write(REG_ELONG_MIN, 16'd3);
    reg_expect(REG_LINE_LENGTH, 16'd100, "LINE_LENGTH written while RUN is 1");
    reg_expect(REG_THRESHOLD, 16'd64, "THRESHOLD written while RUN is 1");
    reg_expect(REG_CONTRAST_FLOOR, 16'd64, "CONTRAST_FLOOR written while RUN is 1");
    reg_expect(REG_SIZE_MIN, 16'd8, "SIZE_MIN written while RUN is 1");
    reg_expect(REG_SIZE_MAX, 16'd4096, "SIZE_MAX written while RUN is 1");
    reg_expect(REG_ELONG_MIN, 16'd192, "ELONG_MIN written while RUN is 1");

    // LINE_ERR: set by framing, not cleared by writes, raises irq
    random_image(image, random, 100, 32, 6, 20);
    send_rows(0, 4, 100);
    send_row(4, 50);
    send_rows(5, 4, 100);
    settle("framing error");
    reg_read(REG_STATUS, value);
    if (!value[1])
      fail("STATUS.LINE_ERR not set");
    reg_write(REG_STATUS, 16'h003F);
    reg_read(REG_STATUS, value);
    if (!value[1])
      fail("STATUS.LINE_ERR cleared by a write");
    if (value[3:2] != 0 || value[5])
      fail($sformatf("STATUS 0x%04h after writing ones", value));
    repeat (4)
      @(posedge pins.clk);
    if (!pins.irq)
      fail("irq low with IE_ERR and LINE_ERR");
    ctrl_shadow = CTRL_RUN;
    reg_write(REG_CTRL, ctrl_shadow);
    check_irq("IE_ERR cleared");
    ctrl_shadow = CTRL_RUN | CTRL_IE_ERR;
    reg_write(REG_CTRL, ctrl_shadow, 12.0);
    check_irq("IE_ERR set again");

    // a pipeline reset keeps the register file
    stop_run();
    reg_expect(REG_LINE_LENGTH, 16'd100, "LINE_LENGTH after a pipeline reset");
    reg_expect(REG_CTRL, ctrl_shadow, "CTRL after a pipeline reset");
    reg_read(REG_STATUS, value);
    if (value[1])
      fail("STATUS.LINE_ERR not cleared by the pipeline reset");
    reg_write(REG_THRESHOLD, 16'd70);
    reg_expect(REG_THRESHOLD, 16'd70, "THRESHOLD written while RUN is 0");

    // the first transfer after a chip reset is a read of a changed register
    poller_pause();
    chip_reset();
    #(FIRST_FRAME);
    reg_expect(REG_CTRL, 16'h0000, "CTRL read first after a chip reset");
    reg_write(REG_LINE_LENGTH, 16'd64);
    reg_expect(REG_LINE_LENGTH, 16'd64, "LINE_LENGTH after a chip reset");
    reg_expect(REG_THRESHOLD, 16'd64, "THRESHOLD after a chip reset");

    // rst_n falls 5 ns after edge 32 of a write, before clk has taken it.
    // The first frame after the reset must read the reset value.
    fork
      reg_write(REG_SIZE_MAX, 16'd1234);
      begin
        @(spi_frame_start);
        #(SPI_HALF + 2 * SPI_HALF * 31 + 5.0);
        assert_chip_reset();
        #(RESET_LOW - 0.5);
        pins.rst_n = 1;
      end
    join
    #(FIRST_FRAME);
    reg_expect(REG_SIZE_MAX, 16'd4096, "SIZE_MAX read first after a reset 5 ns after its write");
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  // The poller reads a record in four frames, about 6.7 us, so an image
  // that closes many components in a few rows can overflow the queue,
  // which is legal and is checked against QUEUE_DROP and QUEUE_OVF.
  task test_random();
    int length;
    int rows;
    junk_when_idle       = 1;
    queue_overflow_legal = 1;
    for (int part = 0; part < 2; part++) begin
      if (part > 0)
        stop_run();
      length = random.range(64, 300);
      rows   = random.range(20, 30);
      write_config(length, random.range(30, 120), random.range(16, 400),
                   random.range(2, 20), random.range(20, 4000), random.range(64, 250));
      random_image(image, random, length, rows + 2, random.range(4, length / 8), random.range(0, 150));
      note($sformatf("part %0d: %0d rows of %0d pixels, THRESHOLD %0d CONTRAST_FLOOR %0d SIZE %0d..%0d ELONG_MIN %0d",
                     part, rows, length, cfg_threshold, cfg_contrast_floor, cfg_size_min, cfg_size_max, cfg_elong_min));
      start_run(CTRL_IE_REC);
      poller_enable = 1;
      for (int row = 0; row < rows; row++) begin
        send_row(row, length, 1, random.range(0, 3), random.range(1, 30));
        if (random.chance(20))
          push_idle(random.range(1, 100));
      end
      settle($sformatf("random part %0d", part));
    end
    report_latency("random");
  endtask

  // ==========================================================================
  // Test: wrap
  // ==========================================================================

  // One component of exactly 65,536 pixels: the band's 33 rows, four of them
  // cut short by the next line start, and the ridge above and below them,
  // whose 223 pixels lie in columns 0 to 2 from row 2 to row 258. The count
  // wraps to zero in the last row, 256 rows below the anchor, SX wraps to
  // -2^20 and SY to 0, so a = -2^40 and b = c = 0. The scorer must then take
  // its shift from a alone, and Q is 255.
  task test_wrap();
    int          lengths [$];
    longint      pixels;
    longint      sum_x;
    longint      sum_y;
    int          checked_before;
    logic [63:0] record;
    bit [15:0]   status;

    repeat (33)
      lengths.push_back(2048);
    lengths[14] = 360;
    lengths[20] = 1580;
    lengths[27] = 2011;
    lengths[28] = 1970;

    // Band rows lie 112 to 144 rows below the anchor. The ridge adds 26 to
    // SX and 28,383 to SY.
    pixels = 223;
    sum_x  = 26;
    sum_y  = 28383;
    foreach (lengths[row]) begin
      pixels += lengths[row];
      sum_x  += longint'(lengths[row]) * (lengths[row] - 1) / 2;
      sum_y  += longint'(lengths[row]) * (112 + row);
    end
    if (pixels != 65536 || (sum_x & 'hFFFFFF) != 'hF00000 || (sum_y & 'h7FFFFF) != 0)
      fail($sformatf("bench: band and ridge give %0d pixels, SX 0x%0h, SY 0x%0h", pixels,
                     sum_x & 'hFFFFFF, sum_y & 'h7FFFFF));

    // Centre row y comes with line y + 2, so the band of centre rows 114 to
    // 146 takes its lengths from lines 116 to 148. The other lines end
    // early after 32 pixels, which holds the ridge and leaves the labeler
    // about twice its row turnaround for each of them.
    write_config(2048, 1, 0, 0, 65535, 0);
    band_image(image, 112, 4, 256);
    start_run(CTRL_IE_REC);
    checked_before = records_checked;
    for (int line = 0; line < 275; line++)
      send_row(line, (line >= 116 && line <= 148) ? lengths[line - 116] : 32);
    wait_stream_done();
    #(5000.0);
    reg_expect(REG_QUEUE_LEVEL, 16'd1, "QUEUE_LEVEL after the band");
    read_record(record);
    if (record[42:27] != 0)
      fail($sformatf("band record counts %0d pixels, expected 65,536 wrapped to 0", record[42:27]));
    check_record(record);
    if (records_checked != checked_before + 1)
      fail("band record not compared");
    settle("wrapped record");
    reg_read(REG_STATUS, status);
    if (status[0])
      fail("FIFO overflow in the band");

    short_wrap_band();
    tilted_band();
    report_latency("wrap");
  endtask

  // Q must move when any one of the five sums moves by a sixteenth, so that
  // the queued record shows a fault in each of them
  function void check_sums_matter(string what, component_record_t sums);
    string names [5];
    int    quality;
    names   = '{"SX", "SY", "SXX", "SYY", "SXY"};
    quality = model.elongation(sums);
    if (quality == 0 || quality == 255)
      fail($sformatf("bench: %s has Q %0d, which hides its sums", what, quality));
    for (int field = 0; field < 5; field++) begin
      component_record_t moved;
      longint value;
      moved = sums;
      case (field)
        0: value = longint'(signed'(sums.sx));
        1: value = longint'(sums.sy);
        2: value = longint'(sums.sxx);
        3: value = longint'(sums.syy);
        default: value = longint'(signed'(sums.sxy));
      endcase
      value += ((value < 0) ? -value : value) / 16 + 1;
      case (field)
        0: moved.sx  = 24'(value);
        1: moved.sy  = 23'(value);
        2: moved.sxx = 31'(value);
        3: moved.syy = 31'(value);
        default: moved.sxy = 32'(value);
      endcase
      if (model.elongation(moved) == quality)
        fail($sformatf("bench: Q of %s does not depend on %s", what, names[field]));
    end
  endfunction

  // 33 band rows from column 0, anchored at the first. The count passes
  // 65,535 in the last row, 32 rows below the anchor, and ends at 1,984.
  // Q then depends on the wrapped y sums, which a translation of the y
  // sums by the wrapped count would get wrong.
  task short_wrap_band();
    int          lengths [$];
    longint      expected [6];
    logic [63:0] record;
    int          checked_before;

    repeat (33)
      lengths.push_back(2048);
    lengths[5] = 1984;
    expected = '{default: 0};
    foreach (lengths[dy]) begin
      longint length;
      length = lengths[dy];
      expected[0] += length;
      expected[1] += length * (length - 1) / 2;
      expected[2] += length * dy;
      expected[3] += (length - 1) * length * (2 * length - 1) / 6;
      expected[4] += length * dy * dy;
      expected[5] += dy * length * (length - 1) / 2;
    end

    stop_run();
    write_config(2048, 1, 0, 0, 65535, 0);
    band_image(image, 4, 100, 0);
    start_run(CTRL_IE_REC);
    checked_before = records_checked;
    for (int line = 0; line < 46; line++)
      send_row(line, (line >= 8 && line <= 40) ? lengths[line - 8] : 32);
    wait_stream_done();
    #(5000.0);
    reg_expect(REG_QUEUE_LEVEL, 16'd1, "QUEUE_LEVEL after the short wrapped band");
    read_record(record);
    check_record(record);
    if (records_checked != checked_before + 1)
      fail("short wrapped band: record not compared");
    else begin
      if (checked_sums.n != 16'(expected[0]) || checked_sums.sx != 24'(expected[1]) ||
          checked_sums.sy != 23'(expected[2]) || checked_sums.sxx != 31'(expected[3]) ||
          checked_sums.syy != 31'(expected[4]) || checked_sums.sxy != 32'(expected[5]))
        fail($sformatf("bench: model sums N %0d SX %0d SY %0d SXX %0d SYY %0d SXY %0d differ from the band's",
                       checked_sums.n, checked_sums.sx, checked_sums.sy, checked_sums.sxx,
                       checked_sums.syy, checked_sums.sxy));
      note($sformatf("short wrapped band: N %0d SX %0d SY %0d SXX %0d SYY %0d SXY %0d, Q %0d",
                     checked_sums.n, signed'(checked_sums.sx), checked_sums.sy, checked_sums.sxx,
                     checked_sums.syy, signed'(checked_sums.sxy), model.elongation(checked_sums)));
      check_sums_matter("the short wrapped band", checked_sums);
    end
    settle("short wrapped band");
  endtask

  // A band eight pixels thick that falls one column a row, so that its
  // record has every sum non-zero and Q well inside 1 to 254
  task tilted_band();
    int checked_before;
    stop_run();
    write_config(96, 64, 64, 8, 4096, 0);
    image.clear();
    image.background = 600;
    image.noise      = 0;
    image.noise_seed = 29;
    for (int offset = 0; offset < 8; offset++)
      image.segment(6, 40 + offset, 22, 56 + offset, RIDGE);
    start_run(CTRL_IE_REC);
    poller_enable  = 1;
    checked_before = records_checked;
    send_rows(0, 28, 96);
    settle("tilted band");
    if (records_checked != checked_before + 1)
      fail($sformatf("tilted band: %0d records compared, expected 1", records_checked - checked_before));
    else begin
      note($sformatf("tilted band: N %0d SX %0d SY %0d SXX %0d SYY %0d SXY %0d, Q %0d",
                     checked_sums.n, signed'(checked_sums.sx), checked_sums.sy, checked_sums.sxx,
                     checked_sums.syy, signed'(checked_sums.sxy), model.elongation(checked_sums)));
      check_sums_matter("the tilted band", checked_sums);
    end
  endtask

  // ==========================================================================
  // Bursts of one-pixel lines
  // ==========================================================================

  // (32 FIFO entries + 16 rate-buffer values) / (64 x (80/75 - 1) = 4.3 values a line) = 11.2 lines, after up to 1.9 lines for the one-pixel lines
  localparam int DRAIN_LINES     = 14;
  localparam int BURST_LENGTH    = 64;
  localparam int FRAMING_IDLE    = 40;
  localparam int FRAMING_LINES   = 12;
  localparam int FRAMING_GAP_PCT = 10;
  localparam int FRAMING_GAP_MAX = 3;

  // CONTRAST_FLOOR at the top of its range fixes RECIP, so a pixel lost at
  // a full FIFO changes the five rows whose window holds it and no later
  // row through the column state. The noise gives neighbouring columns
  // different strengths of 0 to about 8.
  task burst_config(int threshold, int size_min);
    // line starts and pixels on idle edges
    junk_when_idle = 1;
    idle_noise     = 1;
    write_config(BURST_LENGTH, threshold, 16'hFFF0, size_min, 4096, 0);
    image.clear();
    image.background = 1500;
    image.noise      = 700;
    image.noise_seed = 37;
  endtask

  task burst_start();
    start_run(CTRL_IE_REC);
    row_mode = 1;
  endtask

  task send_burst(int first_line, int count);
    for (int line = first_line; line < first_line + count; line++)
      send_row(line, 1);
  endtask

  // one-pixel lines of any value
  task send_random_burst(int count);
    beat_t beat;
    beat.valid      = 1;
    beat.line_start = 1;
    repeat (count) begin
      beat.pixel = 12'(random.range(0, 4095));
      beats.push_back(beat);
    end
  endtask

  // The FIFO may overflow, and the backlog drains from first_row on
  function void lossy_after(int first_row);
    lossy_enable = 1;
    drain_row    = first_row;
  endfunction

  // values of lines before strict_line wait behind the backlog
  function void backlog_until(int strict_line);
    slack_line_limit = strict_line;
    slack_line_ns    = (FIFO_DEPTH + RATE_BUFFER) * ONE_PIXEL_CYCLES * clk_period;
  endfunction

  // ==========================================================================
  // Test: backlog
  // ==========================================================================

  // Full lines after a few one-pixel lines, and after a burst that leaves
  // the FIFO full: every row carries its 64 values in column order.
  task test_backlog();
    burst_config(255, 8);
    burst_start();
    send_rows(0, 6, BURST_LENGTH);
    send_burst(6, 3);
    backlog_until(23);
    send_rows(9, 14, BURST_LENGTH);
    settle_rows("three one-pixel lines", 0);

    // Eleven one-pixel lines at six cycles each leave about eight of them
    // in the FIFO, and the pixels that arrive behind them every 1.6 cycles
    // fill it. It may overflow, which frees the values of lossy rows.
    stop_run();
    burst_start();
    send_rows(0, 6, BURST_LENGTH);
    send_burst(6, 11);
    lossy_after(17);
    backlog_until(33);
    send_rows(17, 16, BURST_LENGTH);
    settle_rows("eleven one-pixel lines", 1);
  endtask

  // ==========================================================================
  // Test: overlay_reset
  // ==========================================================================

  // The pipeline reset, from CTRL.RUN and from bist_en, lands at each of
  // the three rising clk edges of the ovl_clk period while 64-pixel lines
  // stream. The overlay monitor stays on throughout: the pins may change
  // only 8.333 ns before an ovl_clk edge, and ovl_valid must be low once
  // the reset holds.
  task test_overlay_reset();
    burst_config(255, 8);
    for (int phase = 0; phase < 3; phase++) begin
      burst_start();
      reset_in_stream(0, phase * clk_period);
    end
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 0)
        burst_start();
      reset_in_stream(1, phase * clk_period);
    end
    send_rows(0, 8, BURST_LENGTH);
    settle_rows("after the resets", 0);
  endtask

  task reset_in_stream(bit bist, real offset);
    int cycles;
    send_rows(0, 12, BURST_LENGTH);
    while (frame_row < 5)
      @(posedge pins.det_clk);

    @(posedge pins.ovl_clk);
    #(offset + 0.5);
    poller_pause();
    overlay_cut_ns = $realtime;
    // the hand-over bound, and two cycles for the slot in flight
    if (bist) begin
      pins.bist_en = 1;
      repeat (BIST_ASSERT_MAX + 2)
        @(posedge pins.clk);
    end
    else begin
      ctrl_shadow = ctrl_shadow & ~CTRL_RUN;
      reg_write(REG_CTRL, ctrl_shadow);
      while ($realtime < spi_edge32_ns + (RUN_ASSERT_MAX + 2) * clk_period)
        @(posedge pins.clk);
    end
    if ($realtime - ovl_value_ns > 16 * clk_period)
      fail($sformatf("bench: %s: the overlay was idle when the reset came", part_name));
    enter_reset(bist);
    ovl_timing_check = 1;
    beats.delete();
    note($sformatf("%s reset %0.3f ns after ovl_clk rose, last value at %0.3f us",
                   bist ? "bist_en" : "CTRL.RUN", offset + 0.5, ovl_value_ns / 1000.0));
    if (!bist) begin
      repeat (20)
        @(posedge pins.clk);
      return;
    end

    cycles = 0;
    while (!pins.bist_done && cycles < BIST_MAX_CYCLES) begin
      @(posedge pins.clk);
      cycles++;
    end
    if (!pins.bist_done)
      fail("bist_done did not rise");
    hold_line_start = 1;
    @(posedge pins.det_clk);
    @(posedge pins.det_clk);
    pins.bist_en = 0;
    open_after($realtime + BIST_RELEASE_MAX * clk_period);
  endtask

  // ==========================================================================
  // Test: burst_latency
  // ==========================================================================

  // 64-pixel lines back to back after six one-pixel lines, which do not
  // overflow the FIFO. From DRAIN_LINES lines after the burst on, every
  // value must leave within the latency of 11.2 and every row must carry
  // the model's values.
  task test_burst_latency();
    burst_config(255, 8);
    burst_start();
    send_rows(0, 6, BURST_LENGTH);
    send_burst(6, 6);
    backlog_until(12 + DRAIN_LINES);
    send_rows(12, DRAIN_LINES + 8, BURST_LENGTH);
    settle_rows("six one-pixel lines", 0);
  endtask

  // ==========================================================================
  // Test: burst_recovery
  // ==========================================================================

  // 107 one-pixel lines overflow the FIFO, and full lines follow back to
  // back. Every line that lost pixels keeps its values and window steps,
  // so the backlog drains only at the overlay's spare rate (11.2): from
  // the second value of the first full row on, no slot may be empty while
  // a value is past its bound. Every line keeps its row, and once the
  // backlog is gone every value is exact and within 30 to 33 cycles.
  localparam int RECOVERY_BURST  = 107;
  localparam int RECOVERY_STRICT = 12;

  task test_burst_recovery();
    int first_full;
    int drain;

    first_full = 6 + RECOVERY_BURST;
    drain      = burst_drain_lines(RECOVERY_BURST);
    burst_config(255, 8);
    burst_start();
    send_rows(0, 6, BURST_LENGTH);
    spare_rate_row = first_full - 2;
    lossy_after(first_full);
    backlog_until(first_full + drain);
    send_burst(6, RECOVERY_BURST);
    send_rows(first_full, drain + RECOVERY_STRICT, BURST_LENGTH);
    settle_rows("107 one-pixel lines", 1);

    if (spare_rate_slots == 0)
      fail("bench: 107 one-pixel lines: no value past its bound after the burst");
    if (recovered_row >= 0)
      note($sformatf("RECOVERY backlog gone at row %0d, %0d lines after the burst, %0d allowed, %0d slots past the bound",
                     recovered_row, recovered_row + 2 - first_full, drain, spare_rate_slots));
    else
      note($sformatf("RECOVERY backlog not gone %0d lines after the burst", drain + RECOVERY_STRICT));
  endtask

  // ==========================================================================
  // Test: burst_row_ends
  // ==========================================================================

  // One-pixel lines on consecutive edges reach the labeler faster than it
  // turns its rows round, so once its buffer is full it loses rows whole
  // and owes their ends (8.4). Pixels of any value give it runs, closings
  // and new labels to work through, and a burst of ROW_ENDS_BURST lines
  // would leave more than 63 row ends owed at once if the window were not
  // held back. The lines after the idle edges lose nothing, and the record
  // of a vertical ridge among them must be the model's, ROW included.
  localparam int ROW_ENDS_BURST = 700;
  localparam int ROW_ENDS_LINES = 18;

  task test_burst_row_ends();
    int        first_full;
    bit [15:0] status;
    bit [15:0] dropped;

    first_full = 6 + ROW_ENDS_BURST;
    burst_config(12, 1);
    image.vertical(24, first_full + 6, first_full + 11, RIDGE);
    burst_start();
    collect_records();
    send_rows(0, 6, BURST_LENGTH);
    lossy_after(first_full);
    backlog_until(first_full + 4);
    send_random_burst(ROW_ENDS_BURST);
    push_idle(burst_drain_edges(ROW_ENDS_BURST));
    send_rows(first_full, ROW_ENDS_LINES, BURST_LENGTH);
    settle_rows("one-pixel lines owing row ends", 1);
    records_from_row("one-pixel lines owing row ends", first_full + 2, 1);

    reg_read(REG_STATUS, status);
    reg_read(REG_PIXEL_DROP, dropped);
    note($sformatf("one-pixel lines owing row ends: PIXEL_DROP %0d", dropped));
    if (!status[5])
      fail("bench: one-pixel lines owing row ends: STATUS.PIX_LOSS clear, no row end was owed");
  endtask

  // ==========================================================================
  // Test: burst_lost_lines
  // ==========================================================================

  // 12,000 one-pixel lines on consecutive edges. The window falls behind
  // by thousands of lines, which wait in the FIFO entries and in the four
  // runs ahead of them as lines lost whole (4.2). Each entry carries the
  // lines lost while the window worked through an earlier one, so the runs
  // grow through the burst, and near its end several hundred lines are
  // lost while the window works through one entry. Every line must still
  // give its own row, and the full
  // lines after the idle edges must give exact rows and the ridge's
  // record with its own ROW.
  localparam int LOST_LINES_BURST = 12000;
  localparam int LOST_LINES_AFTER = 20;

  task test_burst_lost_lines();
    int first_full;

    first_full = 6 + LOST_LINES_BURST;
    burst_config(12, 8);
    image.horizontal(first_full + 6, 6, 22, RIDGE);
    burst_start();
    collect_records();
    send_rows(0, 6, BURST_LENGTH);
    lossy_after(first_full);
    backlog_until(first_full + 4);
    send_burst(6, LOST_LINES_BURST);
    push_idle(burst_drain_edges(LOST_LINES_BURST));
    send_rows(first_full, LOST_LINES_AFTER, BURST_LENGTH);
    settle_rows("12,000 one-pixel lines", 1);
    records_from_row("12,000 one-pixel lines", first_full + 2, 1);
  endtask

  // ==========================================================================
  // Test: burst_lost_lengths
  // ==========================================================================

  // 10,000 one-pixel lines, then full lines each followed by idle edges.
  // The full lines arrive while the FIFO still holds the backlog of the
  // burst, so they are lost whole. Lines of only two lengths are lost, so
  // each full line must keep its row and its 64 values (4.2). Full lines
  // after the backlog has drained must give exact rows and the ridge's
  // record with its own ROW.
  localparam int LOST_LENGTHS_BURST = 10000;
  localparam int LOST_LENGTHS_FULL  = 40;
  localparam int LOST_LENGTHS_IDLE  = 300;
  localparam int LOST_LENGTHS_AFTER = 20;

  task test_burst_lost_lengths();
    int first_full;
    int last_first;
    int drain;

    first_full = 6 + LOST_LENGTHS_BURST;
    last_first = first_full + LOST_LENGTHS_FULL;
    burst_config(12, 8);
    image.horizontal(last_first + 6, 6, 22, RIDGE);
    burst_start();
    collect_records();
    send_rows(0, 6, BURST_LENGTH);
    lossy_after(first_full);
    backlog_until(last_first + 4);
    send_burst(6, LOST_LENGTHS_BURST);
    for (int line = first_full; line < last_first; line++) begin
      send_row(line, BURST_LENGTH);
      push_idle(LOST_LENGTHS_IDLE);
    end

    // The full lines leave the backlog at the overlay's rate, 1.5 cycles a
    // value, and bring edges of their own towards its drain
    drain = burst_drain_edges(LOST_LENGTHS_BURST) - LOST_LENGTHS_FULL * (BURST_LENGTH + LOST_LENGTHS_IDLE) +
            int'($ceil(LOST_LENGTHS_FULL * BURST_LENGTH * 1.5 * clk_period / DET_PERIOD));
    push_idle(drain);
    send_rows(last_first, LOST_LENGTHS_AFTER, BURST_LENGTH);
    settle_rows("10,000 one-pixel lines, then full lines lost whole", 1);
    records_from_row("10,000 one-pixel lines, then full lines lost whole", last_first + 2, 1);

    // the values of the last full line lost whole wait behind the backlog
    if (!row_late.exists(last_first - 3))
      fail("bench: 10,000 one-pixel lines, then full lines lost whole: the last full line came after the backlog");
  endtask

  // ==========================================================================
  // Backlog of a burst
  // ==========================================================================

  // A one-pixel line takes the window about six cycles (5.2).
  // BURST_LINE_CYCLES allows eight, for a window that the labeler holds
  // back while it owes row ends and for margin. A burst of n lines on
  // consecutive edges, which arrive 1.6 cycles apart, therefore leaves at
  // most n x (8 - 1.6) cycles of work behind it.
  localparam int BURST_LINE_CYCLES = 8;

  function real burst_backlog_cycles(int lines);
    return lines * (BURST_LINE_CYCLES - DET_PERIOD / clk_period);
  endfunction

  // Idle edges in which the window works that backlog off, with 64 more
  // for the synchronizers and the last rows of the pipeline
  function int burst_drain_edges(int lines);
    return int'($ceil(burst_backlog_cycles(lines) * clk_period / DET_PERIOD)) + 64;
  endfunction

  // Full lines sent back to back instead, after which the overlay has sent
  // the backlog at its spare rate of 64 x 1.5 x (80/75 - 1) = 6.4 cycles a
  // line (11.2)
  function int burst_drain_lines(int lines);
    return int'($ceil(burst_backlog_cycles(lines) / (BURST_LENGTH * (DET_PERIOD / clk_period - 1.5)))) + 1;
  endfunction

  // Reads the queue out and holds the records anchored from first_row on
  // to the model's, one for one. Those of earlier rows may differ, since
  // the FIFO and the labeler lost pixels of the burst.
  task records_from_row(string where, int first_row, int least);
    logic [63:0] record;
    logic [63:0] expected [$];
    logic [63:0] read [$];
    bit   [15:0] value;
    int          match;

    poller_pause();
    forever begin
      reg_read(REG_QUEUE_LEVEL, value);
      if (value == 0)
        break;
      repeat (value) begin
        read_record(record);
        records_collected.push_back(record);
      end
    end
    foreach (record_expected[index])
      if (record_expected[index].record[26:11] >= first_row)
        expected.push_back(record_expected[index].record);
    foreach (records_collected[index])
      if (records_collected[index][26:11] >= first_row)
        read.push_back(records_collected[index]);
    if (expected.size() < least)
      fail($sformatf("bench: %s: %0d records of the model from row %0d on, expected %0d or more", where,
                     expected.size(), first_row, least));

    foreach (expected[index]) begin
      match = -1;
      foreach (read[position])
        if (match < 0 && read[position] == expected[index])
          match = position;
      if (match >= 0) begin
        note($sformatf("%s: record %s", where, record_text(expected[index])));
        read.delete(match);
        continue;
      end

      // the same record in another row
      foreach (records_collected[position])
        if (match < 0 && {records_collected[position][63:27], records_collected[position][10:0]} ==
                         {expected[index][63:27], expected[index][10:0]})
          match = position;
      if (match >= 0)
        fail($sformatf("%s: record %s read with ROW %0d", where, record_text(expected[index]),
                       records_collected[match][26:11]));
      else
        fail($sformatf("%s: record %s never read", where, record_text(expected[index])));
    end
    foreach (read[index])
      fail($sformatf("%s: record %s read, none expected from row %0d on", where, record_text(read[index]),
                     first_row));

    reg_read(REG_QUEUE_DROP, value);
    note($sformatf("%s: %0d records read, %0d of them from row %0d on, QUEUE_DROP %0d", where,
                   records_collected.size(), expected.size(), first_row, value));
    records_collect = 0;
    records_compare = 1;
    record_expected.delete();
  endtask

  // ==========================================================================
  // Test: burst_framing
  // ==========================================================================

  // Six full lines, a burst of one-pixel lines that overflows the FIFO,
  // then twelve full lines each followed by 40 idle edges. One pixel in ten
  // of these lines follows 1 to 3 idle edges as well, so a line start with
  // det_valid low falls inside lines that lose pixels at the full FIFO.
  // Every line sent must give its own row, and the two ridges after the
  // burst must give records with their own ROW.
  task test_burst_framing();
    framing_part(60);
    stop_run();
    framing_part(107);
  endtask

  task framing_part(int count);
    string       where;
    int          first_full;
    int          later;
    bit          loose;
    bit [15:0]   status;
    bit [15:0]   value;
    int          dropped;
    logic [63:0] record;
    logic [63:0] expected [$];
    logic [63:0] read [$];

    where      = $sformatf("%0d one-pixel lines", count);
    first_full = 6 + count;
    burst_config(12, 8);
    image.horizontal(first_full + 6, 6, 22, RIDGE);
    image.horizontal(first_full + 7, 36, 54, RIDGE);
    burst_start();
    collect_records();
    send_rows(0, 6, BURST_LENGTH);
    send_burst(6, count);
    lossy_after(first_full);
    backlog_until(first_full + FRAMING_LINES);
    for (int line = first_full; line < first_full + FRAMING_LINES; line++) begin
      send_row(line, BURST_LENGTH, 1, FRAMING_GAP_PCT, FRAMING_GAP_MAX);
      push_idle(FRAMING_IDLE);
    end
    settle_rows(where, 1);

    // records of the full lines
    poller_pause();
    forever begin
      reg_read(REG_QUEUE_LEVEL, value);
      if (value == 0)
        break;
      repeat (value) begin
        read_record(record);
        records_collected.push_back(record);
      end
    end
    foreach (record_expected[index])
      if (record_expected[index].record[26:11] >= first_full)
        expected.push_back(record_expected[index].record);
    foreach (records_collected[index])
      if (records_collected[index][26:11] >= first_full)
        read.push_back(records_collected[index]);
    if (expected.size() != 2)
      fail($sformatf("bench: %s: %0d records after the burst in the model, expected 2", where, expected.size()));
    reg_read(REG_CLOSE_DROP, value);
    dropped = value;
    reg_read(REG_QUEUE_DROP, value);
    dropped += value;
    reg_read(REG_STATUS, status);

    // Once the labeler has lost pixels of the burst (STATUS.PIX_LOSS), a
    // ridge after it may lose pixels as well, and so may a ridge in a lossy
    // row at the FIFO, so only its ROW is held
    foreach (expected[index]) begin
      loose = status[5] || row_lossy.exists(int'(expected[index][26:11]));
      later = -1;
      foreach (read[position])
        if (later < 0 && (read[position] == expected[index] ||
                          (loose && read[position][26:11] == expected[index][26:11])))
          later = position;
      if (later >= 0)
        read.delete(later);
      else if (dropped > 0)
        dropped--;
      else if (status[5])
        note($sformatf("%s: record %s not read, with STATUS.PIX_LOSS set", where, record_text(expected[index])));
      else
        fail($sformatf("%s: record %s never read", where, record_text(expected[index])));
    end
    // A lossy row may give records of its own, but never in place of one
    // the model expects
    foreach (read[index])
      if (row_lossy.exists(int'(read[index][26:11])))
        note($sformatf("%s: record %s read in a lossy row", where, record_text(read[index])));
      else
        fail($sformatf("%s: record %s read, none expected in row %0d", where, record_text(read[index]),
                       read[index][26:11]));
    foreach (records_collected[index])
      note($sformatf("%s: record %s", where, record_text(records_collected[index])));

    if (status[1] != 1)
      fail($sformatf("%s: STATUS.LINE_ERR clear after lines ended early", where));
    if (!status[0])
      note($sformatf("%s: STATUS.FIFO_OVF clear, the burst did not overflow the FIFO", where));
    records_collect = 0;
    records_compare = 1;
    record_expected.delete();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function new(virtual bfd_tb_pins pins);
    real half;
    this.pins = pins;
    image  = new();
    random = new(1);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;
    half     = $floor(clk_period * 500.0) / 1000.0;
    clk_high = half;
    clk_low  = clk_period - half;
    random.set_seed(seed * 7919 + test_name.len() * 131 + test_name.getc(0));
    pin_random = new(seed * 7919 + test_name.len() * 131 + test_name.getc(0) + 1);
    det_offset = 0.42 + 0.833 * random.range(0, 9);
    model = new(bfd_pkg::ORIENTATIONS);
  endfunction

  function real watchdog_for(string name);
    case (name)
      "workload": return 1000000.0;
      "spi":      return 600000.0;
      "resets":   return 600000.0;
      "random":   return 600000.0;
      "wrap":     return 3000000.0;
      default:    return 1500000.0;
    endcase
  endfunction

  task watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
    finish_run();
  endtask

  // +test may name several tests joined by '+', which run one after another
  function void split_tests(output string parts [$]);
    int first;
    first = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name.getc(index) == "+") begin
        parts.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  // A later test of a list starts from a chip reset, with its generators
  // seeded as in a run of its own. Only the det_clk phase stays that of
  // the first test.
  task next_part(string name);
    note($sformatf("%s done with %0d faults", part_name, errors - part_errors));
    part_errors = errors;
    random.set_seed(seed * 7919 + name.len() * 131 + name.getc(0));
    pin_random.set_seed(seed * 7919 + name.len() * 131 + name.getc(0) + 1);
    void'(random.range(0, 9));
    traffic_enable       = 0;
    filler_enable        = 0;
    junk_when_idle       = 0;
    idle_noise           = 0;
    row_mode             = 0;
    poller_enable        = 0;
    poll_interval        = 2000.0;
    spi_cs_gap_ns        = SPI_CS_HIGH;
    queue_overflow_legal = 0;
    expect_fifo_ovf      = 0;
    expect_queue_ovf     = 0;
    expect_queue_drop    = 0;
    expect_pix_loss      = 0;
    wait_stream_done();
    chip_reset();
    first_access();
    reg_expect(REG_ID, 16'hBFD1, "ID");
    note($sformatf("test %s", name));
  endtask

  task run();
    string parts [$];
    note($sformatf("test %s seed %0d clk %0.3f ns det_clk %0.3f ns from %0.3f ns, %0d orientations",
                   test_name, seed, clk_period, DET_PERIOD, det_offset, bfd_pkg::ORIENTATIONS));
    split_tests(parts);
    watchdog_ns = 0;
    foreach (parts[index])
      watchdog_ns += watchdog_for(parts[index]);
    fork
      watchdog();
      spi_master();
      record_poller();
    join_none
    power_on_reset();

    foreach (parts[index]) begin
      if (index > 0)
        next_part(parts[index]);
      part_name = parts[index];
      case (parts[index])
        "workload":           test_workload();
        "staircase":          test_staircase();
        "lines":              test_lines();
        "resets":             test_resets();
        "exhaust":            test_exhaust();
        "overflow":           test_overflow();
        "mbist":              test_mbist();
        "spi":                test_spi();
        "random":             test_random();
        "wrap":               test_wrap();
        "backlog":            test_backlog();
        "overlay_reset":      test_overlay_reset();
        "burst_latency":      test_burst_latency();
        "burst_framing":      test_burst_framing();
        "burst_recovery":     test_burst_recovery();
        "burst_row_ends":     test_burst_row_ends();
        "burst_lost_lines":   test_burst_lost_lines();
        "burst_lost_lengths": test_burst_lost_lengths();
        default:              fail($sformatf("unknown test %s", parts[index]));
      endcase
    end
    finish_run();
  endtask

endclass

endpackage
