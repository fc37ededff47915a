// ============================================================================
// bfd_tb.sv : chip-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module bfd_tb;

  import bfd_tb_env_pkg::*;

  bfd_tb_pins pins ();
  bfd_tb_env  env;
  bit         clocks_ready = 0;

  // Chip inputs. The testbench class writes the interface, and these
  // copies feed the pads, whose pins are inout. The clocks are made here.
  logic        det_clk = 0;
  logic [11:0] det_pixel;
  logic        det_valid;
  logic        det_line_start;
  logic        clk = 0;
  logic        rst_n;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        test_mode;
  logic        scan_en;
  logic        bist_en;
  logic [4:0]  scan_in;

  always_comb det_pixel       = pins.det_pixel;
  always_comb det_valid       = pins.det_valid;
  always_comb det_line_start  = pins.det_line_start;
  // The simulator (Verilator 5.046) can miss the trigger of a pin written through the
  // virtual interface, so reset and SPI pins are also refreshed on both clk
  // edges. A change reaches the chip at most half a clk period late.
  always @(posedge clk or negedge clk or pins.rst_n) rst_n = pins.rst_n;
  always @(posedge clk or negedge clk or pins.spi_sclk) spi_sclk = pins.spi_sclk;
  always @(posedge clk or negedge clk or pins.spi_cs_n) spi_cs_n = pins.spi_cs_n;
  always @(posedge clk or negedge clk or pins.spi_mosi) spi_mosi = pins.spi_mosi;
  always_comb test_mode       = pins.test_mode;
  always_comb scan_en         = pins.scan_en;
  always_comb bist_en         = pins.bist_en;
  always_comb scan_in         = pins.scan_in;

  assign pins.clk     = clk;
  assign pins.det_clk = det_clk;

  // chip outputs
  wire        ovl_clk;
  wire  [7:0] ovl_data;
  wire        ovl_valid;
  wire        ovl_line_start;
  wire        spi_miso;
  wire        irq;
  wire        bist_done;
  wire        bist_fail;
  wire  [4:0] scan_out;

  assign pins.ovl_clk        = ovl_clk;
  assign pins.ovl_data       = ovl_data;
  assign pins.ovl_valid      = ovl_valid;
  assign pins.ovl_line_start = ovl_line_start;
  assign pins.spi_miso       = spi_miso;
  assign pins.irq            = irq;
  assign pins.bist_done      = bist_done;
  assign pins.bist_fail      = bist_fail;
  assign pins.scan_out       = scan_out;

  bfd_chip dut (
    .det_clk        (det_clk),
    .det_pixel      (det_pixel),
    .det_valid      (det_valid),
    .det_line_start (det_line_start),
    .ovl_clk        (ovl_clk),
    .ovl_data       (ovl_data),
    .ovl_valid      (ovl_valid),
    .ovl_line_start (ovl_line_start),
    .clk            (clk),
    .rst_n          (rst_n),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pmon_en        (),
    .pmon_sel       (),
    .pmon_out       ()
  );

  // clk from the +period_ns plusarg
  initial begin : core_clock
    wait (clocks_ready);
    forever begin
      #(env.clk_low);
      clk = 1;
      #(env.clk_high);
      clk = 0;
    end
  end

  // det_clk at 13.333 ns from a phase that the seed chooses. It falls
  // DET_HIGH after it rises, where the testbench launches the next beat, so
  // that the pins change within the board's 1 to 6 ns without a time step of
  // their own.
  initial begin : detector_clock
    wait (clocks_ready);
    #(env.det_offset);
    forever begin
      det_clk = 1;
      #(DET_HIGH);
      det_clk = 0;
      #(DET_PERIOD - DET_HIGH);
    end
  end

  // pin events into the testbench
  always @(posedge det_clk)
    env.det_capture(pins.det_valid, pins.det_line_start, pins.det_pixel);

  always @(negedge det_clk)
    env.det_launch();

  always @(posedge clk)
    env.core_monitor();

  always @(ovl_clk)
    if (clocks_ready)
      env.overlay_clock(ovl_clk);

  always @(ovl_data or ovl_valid or ovl_line_start)
    if (clocks_ready)
      env.overlay_change();

  initial begin : main
    env = new(pins);
    clocks_ready = 1;
    env.run();
  end

endmodule
