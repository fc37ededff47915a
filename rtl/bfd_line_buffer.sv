// ============================================================================
// bfd_line_buffer.sv : four line SRAMs, 5x5 window and border replication
// ============================================================================

module bfd_line_buffer #(
  parameter int HOLD_CYCLES = 5,
  parameter int RATE_DEPTH  = 16
) (
  input  logic               clk,
  input  logic               rst_n_core,
  input  logic               pipe_rst_n,
  input  logic               pipe_run,
  input  logic               scan_en,
  input  logic [4:0]         cycle_count,
  input  logic               fifo_valid,
  input  logic [11:0]        fifo_pixel,
  input  logic               fifo_first,
  input  logic               fifo_last,
  input  logic [4:0]         fifo_age,
  input  logic               ovl_pop,
  input  logic               row_end_hold,
  output logic               fifo_pop,
  output logic               win_valid,
  output logic               win_first,
  output logic               win_last,
  output logic [10:0]        win_column,
  output logic [299:0]       win_pixels,
  output logic [4:0]         win_stamp,
  output logic               gap_cycle,
  output logic               line_done,
  output logic [11:0]        line_done_cycles,
  input  bfd_pkg::bist_bus_t bist,
  output logic [3:0]         bist_fail
);

  // A pixel leaves the FIFO only once it is HOLD_CYCLES old, which moves
  // the wait for its overlay slot out of the rate buffer and into the FIFO.
  // Ages saturate at AGE_LIMIT; a larger age can only come from a gap in
  // the line, and the saturated value keeps the overlay from reading a
  // wrapped stamp.
  localparam logic [4:0] HOLD      = 5'(HOLD_CYCLES);
  localparam logic [4:0] AGE_LIMIT = 5'(HOLD_CYCLES + 10);

  // ==========================================================================
  // Local pipeline reset
  // ==========================================================================

  // A replica of the pipeline reset register, loaded from the same input,
  // clears this unit's registers; the common one reaches them too late
  // through its chip-wide tree.
  logic local_rst_n;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      local_rst_n <= 1'b0;
    end else begin
      local_rst_n <= pipe_run;
    end
  end

  // Checks start at the first core reset. Until then every register holds
  // its start value (all ones or random in a gate simulation), so the
  // checks are held off by a flag that only simulation sets.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      checks_armed <= 1'b1;
    end else begin
      checks_armed <= checks_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (local_rst_n == pipe_rst_n);
    end
  end

  // ==========================================================================
  // Step control
  // ==========================================================================

  logic        in_line;
  logic [1:0]  reps_left;
  logic [11:0] column;
  logic [2:0]  row_count;
  logic [11:0] previous_length;
  logic [11:0] busy_count;
  logic        word0_requested;
  logic        word0_pending;
  logic        word0_ready;

  logic        start_step;
  logic        pixel_step;
  logic        rep_step;
  logic        final_step;
  logic        step;
  logic        word0_ok;
  logic        head_ready;
  logic        issue;
  logic        release_pop;
  logic [4:0]  outstanding;
  logic        room;

  assign head_ready = fifo_valid & (fifo_age >= HOLD);

  // Steps wait while RATE_DEPTH values are issued and not yet released by
  // the overlay, and while the labeler owes 32 row ends (row_end_hold,
  // taken a cycle late across the floorplan). Only a burst of lines ended
  // early leaves a backlog that brings either about.
  logic labeler_hold;

  assign issue = step & (column >= 12'd2) & (row_count >= 3'd2);
  assign room  = (outstanding != 5'(RATE_DEPTH)) & ~labeler_hold;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      release_pop  <= 1'b0;
      outstanding  <= 5'd0;
      labeler_hold <= 1'b0;
    end else if (!local_rst_n) begin
      release_pop  <= 1'b0;
      outstanding  <= 5'd0;
      labeler_hold <= 1'b0;
    end else begin
      release_pop  <= ovl_pop;
      outstanding  <= outstanding + 5'(issue) - 5'(release_pop);
      labeler_hold <= row_end_hold;
    end
  end

  // A new line needs word 0 of the stored rows in the read register first
  assign word0_ok = (previous_length == 12'd0) | word0_ready;

  // A first pixel inside a line ends it early: its two replicated columns
  // go in before the pixel is taken
  always_comb begin
    start_step = 1'b0;
    pixel_step = 1'b0;
    rep_step   = 1'b0;
    if (room && in_line) begin
      if (reps_left != 2'd0) begin
        rep_step = 1'b1;
      end else if (head_ready) begin
        if (fifo_first) begin
          rep_step = 1'b1;
        end else begin
          pixel_step = 1'b1;
        end
      end
    end else if (room && head_ready && word0_ok) begin
      start_step = 1'b1;
    end
  end

  assign final_step = rep_step & (reps_left == 2'd1);
  assign step       = start_step | pixel_step | rep_step;
  assign fifo_pop   = start_step | pixel_step;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      in_line   <= 1'b0;
      reps_left <= 2'd0;
      column    <= 12'd0;
    end else if (!local_rst_n) begin
      in_line   <= 1'b0;
      reps_left <= 2'd0;
      column    <= 12'd0;
    end else begin
      if (start_step) begin
        in_line <= 1'b1;
      end else if (final_step) begin
        in_line <= 1'b0;
      end

      if ((start_step || pixel_step) && fifo_last) begin
        reps_left <= 2'd2;
      end else if (rep_step) begin
        reps_left <= (reps_left == 2'd0) ? 2'd1 : reps_left - 2'd1;
      end

      // Column is 0 between lines, so a start step takes column 0
      if (final_step) begin
        column <= 12'd0;
      end else if (step) begin
        column <= column + 12'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row count and previous line length
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      row_count       <= 3'd0;
      previous_length <= 12'd0;
    end else if (!local_rst_n) begin
      row_count       <= 3'd0;
      previous_length <= 12'd0;
    end else if (final_step) begin
      row_count       <= (row_count == 3'd4) ? 3'd4 : row_count + 3'd1;
      previous_length <= column - 12'd1;
    end
  end

  // Column below S, kept as a flag so that the stored-row selects come from
  // flops. A new line starts at column 0, which every previous line covers.
  logic within_previous;
  logic within_after_step;

  assign within_after_step = (column + 12'd1) < previous_length;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      within_previous <= 1'b0;
    end else if (!local_rst_n) begin
      within_previous <= 1'b0;
    end else if (final_step) begin
      within_previous <= 1'b1;
    end else if (step) begin
      within_previous <= within_after_step;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && pipe_rst_n) begin
      assert (within_previous == (column < previous_length));
    end
  end

  // --------------------------------------------------------------------------
  // Line counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      busy_count       <= 12'd0;
      gap_cycle        <= 1'b0;
      line_done        <= 1'b0;
      line_done_cycles <= 12'd0;
    end else if (!local_rst_n) begin
      busy_count       <= 12'd0;
      gap_cycle        <= 1'b0;
      line_done        <= 1'b0;
      line_done_cycles <= 12'd0;
    end else begin
      // A cycle held back by the rate buffer counts as busy, not as a gap
      if (start_step) begin
        busy_count <= 12'd1;
      end else if (step || (in_line && !room)) begin
        busy_count <= busy_count + 12'd1;
      end
      gap_cycle <= in_line & ~step & room;
      line_done <= final_step;
      if (final_step) begin
        line_done_cycles <= busy_count + 12'd1;
      end
    end
  end

  // ==========================================================================
  // Line SRAMs
  // ==========================================================================

  // Each SRAM takes one read (after a step at column 4k) and one write
  // (after a step at column 4k+3) every four columns, so the two never meet.
  // The read of word 0 for the next line is made once the current line
  // needs no more reads, or at its end when the line stopped early.

  logic        write_request;
  logic        read_request;
  logic        word0_request;
  logic [8:0]  step_word;

  assign step_word     = column[10:2];
  assign write_request = step & ((column[1:0] == 2'd3) | (final_step & (column[1:0] == 2'd2)));
  assign read_request  = (start_step | pixel_step) & (column[1:0] == 2'd0) & ((column + 12'd4) < previous_length);
  assign word0_request = pixel_step & (column[1:0] == 2'd0) & (column >= 12'd4) & ((column + 12'd4) >= previous_length) & ~word0_requested;

  logic       sram_enable;
  logic       sram_write;
  logic [8:0] sram_addr;
  logic       write_from_newest;
  logic       read_in_flight;
  logic       read_in_flight_word0;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      sram_enable          <= 1'b0;
      sram_write           <= 1'b0;
      sram_addr            <= 9'd0;
      write_from_newest    <= 1'b0;
      read_in_flight       <= 1'b0;
      read_in_flight_word0 <= 1'b0;
      word0_requested      <= 1'b0;
      word0_pending        <= 1'b0;
      word0_ready          <= 1'b0;
    end else if (!local_rst_n) begin
      sram_enable          <= 1'b0;
      sram_write           <= 1'b0;
      sram_addr            <= 9'd0;
      write_from_newest    <= 1'b0;
      read_in_flight       <= 1'b0;
      read_in_flight_word0 <= 1'b0;
      word0_requested      <= 1'b0;
      word0_pending        <= 1'b0;
      word0_ready          <= 1'b0;
    end else begin
      // Command for the next cycle
      sram_enable       <= write_request | read_request | word0_request | word0_pending;
      sram_write        <= write_request;
      write_from_newest <= ~column[0];
      if (write_request) begin
        sram_addr <= step_word;
      end else if (read_request) begin
        sram_addr <= step_word + 9'd1;
      end else begin
        sram_addr <= 9'd0;
      end

      // Read data arrives one cycle after the access
      read_in_flight       <= sram_enable & ~sram_write;
      read_in_flight_word0 <= sram_enable & ~sram_write & (sram_addr == 9'd0) & word0_requested;

      // Word 0 of the next line
      if (start_step) begin
        word0_requested <= 1'b0;
      end else if (word0_request || (final_step && !word0_requested)) begin
        word0_requested <= 1'b1;
      end

      if (final_step && !word0_requested) begin
        word0_pending <= 1'b1;
      end else if (!write_request) begin
        word0_pending <= 1'b0;
      end

      if (start_step) begin
        word0_ready <= 1'b0;
      end else if (read_in_flight_word0) begin
        word0_ready <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macros and read registers
  // --------------------------------------------------------------------------

  logic [11:0] window [5][5];
  logic [11:0] newest [5];
  logic [47:0] read_word [4];
  logic [47:0] current_word [4];
  logic [63:0] sram_wdata [4];
  logic [63:0] sram_rdata [4];
  logic        read_clk;
  logic        current_clk;
  logic        load_current;

  bfd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_in_flight),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  assign load_current = (start_step | pixel_step) & (column[1:0] == 2'd0) & within_previous;

  bfd_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (load_current),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  // Stored row m takes the window row of r-m, so each row moves one SRAM
  // down per line. A write goes out before the window has shifted in the
  // newest column, so the word is window columns 2 to 4 and the newest. The
  // final word of a line with L-1 = 4k is written after the step at column
  // 4k+2, when column 4k is the newest.
  genvar row;
  generate
    for (row = 0; row < 4; row = row + 1) begin : g_row
      assign sram_wdata[row] = {16'd0,
                                newest[4-row],
                                window[4][4-row],
                                window[3][4-row],
                                write_from_newest ? newest[4-row] : window[2][4-row]};

      always_ff @(posedge read_clk) begin
        read_word[row] <= sram_rdata[row][47:0];
      end

      always_ff @(posedge current_clk) begin
        current_word[row] <= read_word[row];
      end
    end
  endgenerate

  bfd_sram_1p512x64 u_lb0 (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .addr      (sram_addr),
    .wdata     (sram_wdata[0]),
    .rdata     (sram_rdata[0]),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  bfd_sram_1p512x64 u_lb1 (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .addr      (sram_addr),
    .wdata     (sram_wdata[1]),
    .rdata     (sram_rdata[1]),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  bfd_sram_1p512x64 u_lb2 (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .addr      (sram_addr),
    .wdata     (sram_wdata[2]),
    .rdata     (sram_rdata[2]),
    .bist      (bist),
    .bist_fail (bist_fail[2])
  );

  bfd_sram_1p512x64 u_lb3 (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .addr      (sram_addr),
    .wdata     (sram_wdata[3]),
    .rdata     (sram_rdata[3]),
    .bist      (bist),
    .bist_fail (bist_fail[3])
  );

  // ==========================================================================
  // Window
  // ==========================================================================

  // --------------------------------------------------------------------------
  // New column
  // --------------------------------------------------------------------------

  // Stored rows read column min(x, S-1); column 4k comes straight from the
  // read register, the rest of the word from the current word. The one-hot
  // select {read register, word pixel 3 to 0} is registered for the column
  // that the next step takes, so that its wide fan-out starts at flops.
  logic [1:0]  last_stored_offset;
  logic [4:0]  stored_select;
  logic [11:0] stored_pixel [4];
  logic [11:0] new_column [5];

  function automatic logic [4:0] select_for(input logic covered, input logic [1:0] offset, input logic [1:0] last_offset);
    if (covered && (offset == 2'd0)) begin
      return 5'b10000;
    end else begin
      return {1'b0, 4'b0001 << (covered ? offset : last_offset)};
    end
  endfunction

  assign last_stored_offset = previous_length[1:0] - 2'd1;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      stored_select <= select_for(1'b0, 2'd0, 2'd3);
    end else if (!local_rst_n) begin
      stored_select <= select_for(1'b0, 2'd0, 2'd3);
    end else if (final_step) begin
      stored_select <= select_for(1'b1, 2'd0, 2'd0);
    end else if (step) begin
      stored_select <= select_for(within_after_step, column[1:0] + 2'd1, last_stored_offset);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && pipe_rst_n) begin
      assert (stored_select == select_for(within_previous, column[1:0], last_stored_offset));
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      stored_pixel[m] = (read_word[m][11:0]     & {12{stored_select[4]}})
                      | (current_word[m][47:36] & {12{stored_select[3]}})
                      | (current_word[m][35:24] & {12{stored_select[2]}})
                      | (current_word[m][23:12] & {12{stored_select[1]}})
                      | (current_word[m][11:0]  & {12{stored_select[0]}});
    end
  end

  // Row r-k reads row r-min(k, V)
  logic [2:0] source_row [5];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      source_row[i] = (3'(4 - i) < row_count) ? 3'(4 - i) : row_count;
      if (source_row[i] == 3'd0) begin
        new_column[i] = fifo_pixel;
      end else begin
        new_column[i] = stored_pixel[2'(source_row[i] - 3'd1)];
      end
    end
  end

  // A replicated column repeats the newest, so only a pop loads it
  logic newest_clk;

  bfd_clock_gate u_newest_gate (
    .clk       (clk),
    .enable    (fifo_pop),
    .scan_en   (scan_en),
    .gated_clk (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    for (int i = 0; i < 5; i++) begin
      newest[i] <= new_column[i];
    end
  end

  // --------------------------------------------------------------------------
  // Window shift
  // --------------------------------------------------------------------------

  // The window shifts one cycle after its step, from registered controls,
  // so that the step decision drives none of its 300 bits
  logic shift_window;
  logic fill_window;
  logic window_clk;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      shift_window <= 1'b0;
      fill_window  <= 1'b0;
    end else if (!local_rst_n) begin
      shift_window <= 1'b0;
      fill_window  <= 1'b0;
    end else begin
      shift_window <= step;
      fill_window  <= start_step;
    end
  end

  bfd_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift_window),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // Column 0 fills every position, which gives the left border
  always_ff @(posedge window_clk) begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 4; j++) begin
        window[j][i] <= fill_window ? newest[i] : window[j+1][i];
      end
      window[4][i] <= newest[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        win_pixels[12*(5*i+j) +: 12] = window[j][i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pixel ages of the columns that become the centre
  // --------------------------------------------------------------------------

  logic [4:0] age [2:4];
  logic [4:0] age_next [2:4];

  function automatic logic [4:0] older(input logic [4:0] value);
    return (value >= AGE_LIMIT) ? AGE_LIMIT : value + 5'd1;
  endfunction

  always_comb begin
    if (start_step) begin
      age_next[2] = older(fifo_age);
      age_next[3] = older(fifo_age);
      age_next[4] = older(fifo_age);
    end else if (pixel_step) begin
      age_next[2] = older(age[3]);
      age_next[3] = older(age[4]);
      age_next[4] = older(fifo_age);
    end else if (rep_step) begin
      age_next[2] = older(age[3]);
      age_next[3] = older(age[4]);
      age_next[4] = older(age[4]);
    end else begin
      age_next[2] = older(age[2]);
      age_next[3] = older(age[3]);
      age_next[4] = older(age[4]);
    end
  end

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      age[2] <= 5'd0;
      age[3] <= 5'd0;
      age[4] <= 5'd0;
    end else begin
      age[2] <= age_next[2];
      age[3] <= age_next[3];
      age[4] <= age_next[4];
    end
  end

  // --------------------------------------------------------------------------
  // Window outputs
  // --------------------------------------------------------------------------

  // Framing is staged one cycle to meet the shifted window. The stamp is
  // formed in the second cycle from the registered age, which holds the
  // same value as the age_next of the step.
  logic        output_valid;
  logic        output_first;
  logic        output_last;
  logic [10:0] output_column;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      output_valid <= 1'b0;
      win_valid    <= 1'b0;
    end else if (!local_rst_n) begin
      output_valid <= 1'b0;
      win_valid    <= 1'b0;
    end else begin
      output_valid <= issue;
      win_valid    <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    output_first  <= (column == 12'd2);
    output_last   <= final_step;
    output_column <= 11'(column - 12'd2);
    win_first     <= output_first;
    win_last      <= output_last;
    win_column    <= output_column;
    win_stamp     <= cycle_count - age[2];
  end

endmodule
