// ============================================================================
// bfd_clock_reset.sv : overlay divider, test clock muxes, reset synchronizers
// ============================================================================

module bfd_clock_reset (
  input  logic       clk,
  input  logic       det_clk,
  input  logic       spi_sclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       bist_en,
  input  logic       cfg_run,
  input  logic       bist_active,
  output logic       rst_n_core,
  output logic       pipe_rst_n,
  output logic       pipe_run,
  output logic       det_clk_muxed,
  output logic       det_rst_n,
  output logic       spi_sclk_muxed,
  output logic       ovl_div,
  output logic [1:0] ovl_phase,
  output logic       ovl_rst_n,
  output logic       ovl_fwd_clk,
  output logic       bist_en_sync,
  output logic [4:0] cycle_count
);

  // --------------------------------------------------------------------------
  // Core reset and pipeline reset
  // --------------------------------------------------------------------------

  bfd_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_sync (rst_n_core)
  );

  // pipe_run is also given out, for units that keep a local replica
  assign pipe_run = cfg_run & ~bist_active;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      pipe_rst_n <= 1'b0;
    end else begin
      pipe_rst_n <= pipe_run;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle counter for overlay timestamps
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      cycle_count <= 5'd0;
    end else begin
      cycle_count <= cycle_count + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Divide by three with 50% duty
  // --------------------------------------------------------------------------

  // ovl_div rises at the start of phase 0 and falls in the middle of
  // phase 1; the forwarded clock repeats it one clk period later
  logic divider_rise;
  logic divider_fall;
  logic forward_rise;
  logic forward_fall;
  logic divided_clk;
  logic fall_rst_n;

  // The falling-edge registers take their clear from a local synchronizer,
  // since the core reset tree is too slow for the half-period recovery
  // check. It releases them before divider_rise first goes high.
  bfd_reset_sync u_fall_reset (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_sync (fall_rst_n)
  );

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      ovl_phase    <= 2'd0;
      divider_rise <= 1'b0;
      forward_rise <= 1'b0;
    end else begin
      ovl_phase    <= (ovl_phase == 2'd2) ? 2'd0 : ovl_phase + 2'd1;
      divider_rise <= (ovl_phase == 2'd2);
      forward_rise <= divider_rise;
    end
  end

  always_ff @(negedge clk or negedge fall_rst_n) begin
    if (!fall_rst_n) begin
      divider_fall <= 1'b0;
      forward_fall <= 1'b0;
    end else begin
      divider_fall <= divider_rise;
      forward_fall <= forward_rise;
    end
  end

  // The falling-edge register overlaps the rising-edge one by half a
  // period, so the OR has no glitch
  assign divided_clk = divider_rise | divider_fall;
  assign ovl_fwd_clk = forward_rise | forward_fall;

  // --------------------------------------------------------------------------
  // Test clock muxes
  // --------------------------------------------------------------------------

  bfd_clock_mux u_det_clk_mux (
    .in0    (det_clk),
    .in1    (clk),
    .select (test_mode),
    .muxed  (det_clk_muxed)
  );

  bfd_clock_mux u_spi_sclk_mux (
    .in0    (spi_sclk),
    .in1    (clk),
    .select (test_mode),
    .muxed  (spi_sclk_muxed)
  );

  bfd_clock_mux u_ovl_div_mux (
    .in0    (divided_clk),
    .in1    (clk),
    .select (test_mode),
    .muxed  (ovl_div)
  );

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------

  bfd_reset_sync u_det_reset (
    .clk        (det_clk_muxed),
    .rst_n      (pipe_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_sync (det_rst_n)
  );

  // The overlay's output registers take the chip reset only. The pipeline
  // reset empties the rate buffer instead, so the pins finish the slot in
  // flight and go idle at a slot boundary.
  bfd_reset_sync u_ovl_reset (
    .clk        (ovl_div),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_sync (ovl_rst_n)
  );

  // --------------------------------------------------------------------------
  // Memory BIST request
  // --------------------------------------------------------------------------

  bfd_sync u_bist_en_sync (
    .clk   (clk),
    .rst_n (rst_n_core),
    .d     (bist_en),
    .q     (bist_en_sync)
  );

endmodule
