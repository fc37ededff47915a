// ============================================================================
// bfd_det_if_tb.sv : FIFO framing through overflow, against specification 4.2
// ============================================================================

`timescale 1ns/1ps

module bfd_det_if_tb;

  localparam int LINE_LENGTH = 64;
  localparam int HOLD        = 7;

  logic        clk            = 1'b0;
  logic        det_clk        = 1'b0;
  logic        rst_n_core     = 1'b0;
  logic        pipe_run       = 1'b0;
  logic        pipe_rst_n     = 1'b0;
  logic        det_rst_n      = 1'b0;
  logic [11:0] det_pixel      = 12'd0;
  logic        det_valid      = 1'b0;
  logic        det_line_start = 1'b0;
  logic [4:0]  cycle_count    = 5'd0;
  logic        fifo_pop;
  logic        fifo_valid;
  logic [11:0] fifo_pixel;
  logic        fifo_first;
  logic        fifo_last;
  logic [4:0]  fifo_age;
  logic        fifo_overflow;
  logic        line_error;

  always #4.1665 clk = ~clk;
  always #6.6665 det_clk = ~det_clk;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 5'd1;
    pipe_rst_n  <= pipe_run;
  end

  bfd_det_if dut (
    .clk             (clk),
    .rst_n_core      (rst_n_core),
    .pipe_rst_n      (pipe_rst_n),
    .pipe_run        (pipe_run),
    .scan_en         (1'b0),
    .det_clk         (det_clk),
    .det_rst_n       (det_rst_n),
    .det_pixel       (det_pixel),
    .det_valid       (det_valid),
    .det_line_start  (det_line_start),
    .cfg_line_length (12'(LINE_LENGTH)),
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

  // ==========================================================================
  // Window stand-in
  // ==========================================================================

  // Takes the head once it is HOLD cycles old, every cycle or, in slow
  // phases, about one cycle in seven, so that the FIFO fills. With a pace,
  // each first pixel costs that many cycles more, as a line ended early
  // costs the window (specification 5.2).
  int   seed;
  bit   uniform;
  int   pace = 0;
  int   pause = 0;
  logic slow = 1'b0;
  logic take = 1'b1;

  assign fifo_pop = fifo_valid & (fifo_age >= 5'(HOLD)) & take;

  always @(posedge clk) begin
    if (fifo_pop && fifo_first) begin
      pause = pace;
    end else if (pause > 0) begin
      pause--;
    end
    take <= (pause == 0) && (slow ? ($urandom % 7 == 0) : 1'b1);
  end

  // ==========================================================================
  // Lines sent and lines framed
  // ==========================================================================

  int sent_length [$];
  int sent_pixels [$];
  int framed_length [$];
  int framed_pixels [$];
  int framed_count = 0;
  bit framed_open  = 1'b0;

  always @(posedge clk) begin
    if (fifo_pop) begin
      if (fifo_first) begin
        if (framed_open) begin
          framed_length.push_back(framed_count);
        end
        framed_count = 1;
        framed_open  = 1'b1;
      end else begin
        framed_count++;
      end
      if (fifo_pixel != 12'd0) begin
        framed_pixels.push_back(int'(fifo_pixel));
      end
      if (fifo_last) begin
        framed_length.push_back(framed_count);
        framed_open  = 1'b0;
        framed_count = 0;
      end
    end
  end

  // Pixel values are never zero, so a placeholder pixel is told apart
  task automatic send_line(input int length);
    for (int index = 0; index < length; index++) begin
      @(negedge det_clk);
      det_valid      = 1'b1;
      det_line_start = (index == 0);
      det_pixel      = 12'(1 + $urandom % 4095);
      sent_pixels.push_back(int'(det_pixel));
    end
    sent_length.push_back(length);
  endtask

  task automatic idle(input int edges);
    repeat (edges) begin
      @(negedge det_clk);
      det_valid      = 1'b0;
      det_line_start = 1'b0;
    end
  endtask

  // ==========================================================================
  // Stimulus and result
  // ==========================================================================

  initial begin
    int mismatches;
    int length_misses;
    int next_pixel;
    int burst;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    uniform = $test$plusargs("uniform");
    if (!$value$plusargs("burst=%d", burst)) begin
      burst = 0;
    end
    if (!$value$plusargs("pace=%d", pace)) begin
      pace = 0;
    end
    void'($urandom(seed));

    #50 rst_n_core = 1'b1;
    #20 pipe_run   = 1'b1;
    #40 det_rst_n  = 1'b1;
    repeat (3) @(posedge det_clk);

    // One burst of one-pixel lines between full lines, or random blocks.
    // With +uniform, the lines ended early in a block share one length.
    if (burst > 0) begin
      uniform = 1'b1;
      repeat (6) send_line(LINE_LENGTH);
      repeat (burst) send_line(1);
      repeat (10) send_line(LINE_LENGTH);
    end
    for (int block = 0; block < (burst > 0 ? 0 : 40); block++) begin
      int short_length;
      int early_length;

      slow         = ($urandom % 3 == 0);
      short_length = 1 + $urandom % 5;
      early_length = 1 + $urandom % LINE_LENGTH;
      case ($urandom % 6)
        0: repeat (1 + $urandom % 120) send_line(1);
        1: repeat (1 + $urandom % 20) send_line(uniform ? short_length : 1 + $urandom % 5);
        2: repeat (1 + $urandom % 5) send_line(LINE_LENGTH);
        3: repeat (1 + $urandom % 5) send_line(uniform ? early_length : 1 + $urandom % LINE_LENGTH);
        4: begin
          repeat (1 + $urandom % 30) send_line(1);
          repeat (2) send_line(LINE_LENGTH);
        end
        default: begin
          send_line(LINE_LENGTH);
          idle($urandom % 50);
        end
      endcase
    end

    // A last first pixel ends the final line
    slow = 1'b0;
    @(negedge det_clk);
    det_valid      = 1'b1;
    det_line_start = 1'b1;
    sent_pixels.push_back(int'(det_pixel));
    idle(4000);
    while (fifo_valid) begin
      idle(1000);
    end

    // Every line in its place, and with its length unless lines of mixed
    // lengths were lost (specification 4.2)
    mismatches = 0;
    if (framed_length.size() != sent_length.size()) begin
      $display("lines: %0d sent, %0d framed", sent_length.size(), framed_length.size());
      mismatches++;
    end
    length_misses = 0;
    foreach (sent_length[line]) begin
      if (line < framed_length.size() && framed_length[line] != sent_length[line]) begin
        if (length_misses < 5) begin
          $display("line %0d: %0d pixels framed, %0d sent", line, framed_length[line], sent_length[line]);
        end
        length_misses++;
      end
    end
    if (uniform) begin
      mismatches += length_misses;
    end

    // Written pixels leave in order
    next_pixel = 0;
    foreach (framed_pixels[index]) begin
      while (next_pixel < sent_pixels.size() && sent_pixels[next_pixel] != framed_pixels[index]) begin
        next_pixel++;
      end
      if (next_pixel == sent_pixels.size()) begin
        $display("pixel %0d out of order", index);
        mismatches++;
        break;
      end
      next_pixel++;
    end

    if (mismatches != 0 || !fifo_overflow) begin
      $fatal(1, "UNIT FAIL bfd_det_if: %0d mismatches, overflow %0b (seed %0d)", mismatches, fifo_overflow, seed);
    end
    $display("UNIT PASS bfd_det_if: %0d lines in place, %0d with another length, %0d of %0d pixels written (seed %0d, %s)",
             sent_length.size(), length_misses, framed_pixels.size(), sent_pixels.size(), seed,
             burst > 0 ? $sformatf("burst of %0d, pace %0d", burst, pace) : uniform ? "uniform" : "mixed");
    $finish;
  end

endmodule
