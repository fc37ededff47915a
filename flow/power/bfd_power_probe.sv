// ============================================================================
// bfd_power_probe.sv : activity window and merge count around the testbench
// ============================================================================

`timescale 1ns/1ps

module bfd_power_probe;

  bfd_tb tb ();

  real   from_ns;
  real   to_ns;
  string saif_file;

  // ==========================================================================
  // Activity window
  // ==========================================================================

  // The testbench ends the run with $finish, which also ends the window. A
  // window that closes before to_ns is reported, and the caller rejects it.
  // The simulator's SAIF counts time from zero, so the caller takes from_ns
  // off its duration.
  bit window_open   = 0;
  bit window_closed = 0;

  initial begin : window
    if (!$value$plusargs("from_ns=%f", from_ns))
      from_ns = 0.0;
    if (!$value$plusargs("to_ns=%f", to_ns))
      $fatal(1, "PROBE no +to_ns");
    if (!$value$plusargs("saif=%s", saif_file))
      saif_file = "activity.saif";

    #(from_ns);
    if (saif_file != "none") begin
      $dumpfile(saif_file);
      $dumpvars(0, tb.dut);
    end
    window_open = 1;
    $display("PROBE window open %0.0f ns", $realtime);

    #(to_ns - from_ns);
    window_closed = 1;
    report_pins();
    report_merges();
    $display("PROBE window closed %0.0f ns", $realtime);
    $finish;
  end

  final
    if (!window_closed)
      $display("PROBE window cut short at %0.0f ns", $realtime);

  // ==========================================================================
  // Pins written through the testbench interface
  // ==========================================================================

  // The simulator (Verilator 5.046) leaves a signal that a class writes
  // through a virtual interface, and the logic right behind it, unchanged
  // in its SAIF, although the design sees every change. These pins are
  // therefore counted here, and the caller writes the counts into the SAIF.
  localparam int PINS = 22;

  logic [PINS - 1:0] pins;
  logic [PINS - 1:0] pins_before;
  int unsigned       pin_toggles [PINS];
  real               pin_high_ns [PINS];
  real               pins_changed_ns;

  // A continuous assignment of these pins is not evaluated again either, so
  // they are read in the procedure that their own change starts.
  function automatic logic [PINS - 1:0] sample_pins();
    return {tb.det_pixel, tb.det_valid, tb.det_line_start, tb.test_mode, tb.scan_en, tb.bist_en, tb.scan_in};
  endfunction

  function automatic string pin_name(int index);
    if (index >= 10)
      return $sformatf("det_pixel[%0d]", index - 10);
    case (index)
      9:       return "det_valid";
      8:       return "det_line_start";
      7:       return "test_mode";
      6:       return "scan_en";
      5:       return "bist_en";
      default: return $sformatf("scan_in[%0d]", index);
    endcase
  endfunction

  always @(tb.det_pixel or tb.det_valid or tb.det_line_start or tb.test_mode or tb.scan_en or tb.bist_en or tb.scan_in)
    if (window_open && !window_closed) begin
      pins = sample_pins();
      for (int index = 0; index < PINS; index++) begin
        if (pins_before[index])
          pin_high_ns[index] += $realtime - pins_changed_ns;
        if (pins[index] !== pins_before[index])
          pin_toggles[index]++;
      end
      pins_before     = pins;
      pins_changed_ns = $realtime;
    end

  initial begin
    wait (window_open);
    pins_before     = sample_pins();
    pins_changed_ns = $realtime;
  end

  function automatic void report_pins();
    for (int index = 0; index < PINS; index++) begin
      if (pins_before[index])
        pin_high_ns[index] += $realtime - pins_changed_ns;
      $display("PROBE pin %s toggles %0d high_ns %0.0f", pin_name(index), pin_toggles[index], pin_high_ns[index]);
    end
  endfunction

  // ==========================================================================
  // Merges per labelled row
  // ==========================================================================

  // Only the RTL has the labeler's own signals. Each cycle with alias_valid
  // high makes one alias link (specification 8.3), counted against the
  // labeller row in which it is made. Every row that the merge rule works
  // on inside the window is listed, with or without runs, so the first and
  // the last row may be partial.
`ifdef PROBE_MERGES
  localparam int ROWS = 65536;

  int unsigned merges [ROWS];
  int unsigned runs   [ROWS];
  bit          seen   [ROWS];
  int          first_row = -1;
  int          last_row  = -1;

  always @(posedge tb.dut.u_core.u_labeler.clk)
    if (window_open && !window_closed) begin
      seen[tb.dut.u_core.u_labeler.u_merge.row] = 1;
      if (first_row < 0)
        first_row = tb.dut.u_core.u_labeler.u_merge.row;
      last_row = tb.dut.u_core.u_labeler.u_merge.row;
      if (tb.dut.u_core.u_labeler.alias_valid)
        merges[tb.dut.u_core.u_labeler.u_merge.row]++;
      if (tb.dut.u_core.u_labeler.run_valid && tb.dut.u_core.u_labeler.run_ready
          && tb.dut.u_core.u_labeler.run_present)
        runs[tb.dut.u_core.u_labeler.u_merge.row]++;
    end

  function automatic void report_merges();
    int unsigned most;
    int          rows_seen;
    most      = 0;
    rows_seen = 0;
    for (int row = 0; row < ROWS; row++)
      if (seen[row]) begin
        rows_seen++;
        $display("PROBE row %0d runs %0d merges %0d", row, runs[row], merges[row]);
        if (merges[row] > most)
          most = merges[row];
      end
    $display("PROBE merges_max %0d over %0d rows", most, rows_seen);
    $display("PROBE rows first %0d last %0d", first_row, last_row);
  endfunction
`else
  function automatic void report_merges();
  endfunction
`endif

endmodule
