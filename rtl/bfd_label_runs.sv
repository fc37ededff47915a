// ============================================================================
// bfd_label_runs.sv : threshold, pixel buffer and run builder
// ============================================================================

module bfd_label_runs (
  input  logic        clk,
  input  logic        rst_n_core,
  input  logic        pipe_rst_n,
  input  logic        scan_en,

  input  logic        flt_valid,
  input  logic        flt_first,
  input  logic        flt_last,
  input  logic [7:0]  flt_strength,
  input  logic [3:0]  flt_orient,
  input  logic [7:0]  cfg_threshold,
  input  logic        line_error,

  output logic        run_valid,
  input  logic        run_ready,
  output logic        run_present,
  output logic        run_row_end,
  output logic [10:0] run_start,
  output logic [10:0] run_end,
  output logic [11:0] run_end_next,
  output logic [11:0] run_count,
  output logic [21:0] run_sum_x,
  output logic [30:0] run_sum_xx,
  output logic [11:0] run_peak,

  output logic        open_valid,
  output logic [10:0] open_first,
  output logic [10:0] open_next,

  output logic        scan_valid,
  output logic [10:0] scan_column,

  output logic        pixel_drop,
  output logic [5:0]  pixel_drop_count,
  output logic        row_end_hold
);

  // --------------------------------------------------------------------------
  // Pipeline reset
  // --------------------------------------------------------------------------

  // The pipeline reset reaches every register here, so the module takes a
  // local copy a cycle late and keeps its buffer tree short. The units ahead
  // are already in reset in that cycle and send nothing.
  logic pipe_rst_n_local;

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      pipe_rst_n_local <= 1'b0;
    else
      pipe_rst_n_local <= pipe_rst_n;

  localparam int DEPTH = 32;

  // Parallel-prefix sum; the mapper keeps its depth where a plain adder
  // becomes a ripple chain
  function automatic logic [31:0] fast_sum(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] generate_next;
    logic [31:0] propagate_next;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      generate_next  = generate_bits;
      propagate_next = propagate_bits;
      for (int i = distance; i < 32; i++) begin
        generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ {generate_bits[30:0], 1'b0};
  endfunction

  // Three terms to two, bit by bit
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // --------------------------------------------------------------------------
  // Pixel buffer
  // --------------------------------------------------------------------------

  // Each entry holds up to 31 background pixels followed by one pixel of
  // any kind, so sparse rows take few entries. The buffer absorbs pixels
  // while the merge side turns a row round or works through dense merges.
  logic [19:0] buffer_entry [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  buffer_level;
  logic        buffer_pop;
  logic        pixel_pop;
  logic        foreground_in;
  logic [4:0]  span_count;
  logic        span_first;
  logic        absorb;
  logic        write_entry;
  logic        accept;
  logic [19:0] entry_in;
  logic [19:0] pixel_entry;
  logic        space;

  // Loss handling
  logic        cut;
  logic        cut_first;
  logic        discard;
  logic        drop_entry;
  logic        accept_pixel;
  logic        marker_write;
  logic        marker_first;
  logic [5:0]  marker_count;
  logic        marker_add;
  logic        marker_add_first;

  assign foreground_in = flt_strength >= cfg_threshold;
  assign discard       = flt_valid && cut && !flt_first;
  assign absorb        = flt_valid && !discard && !foreground_in && !flt_last && span_count != 5'd31;
  assign write_entry   = flt_valid && !discard && !absorb;
  assign pixel_entry   = {(span_count != 5'd0) ? span_first : flt_first, span_count, foreground_in,
                          flt_strength, flt_orient, flt_last};

  // An entry that finds the buffer full is lost together with the rest of
  // its row. The row end still goes in later as a marker, a background
  // pixel at the first lost column, so rows are never joined or skipped.
  // Markers go in ahead of any later entry.
  assign space        = buffer_level != DEPTH[5:0] || buffer_pop;
  assign marker_write = marker_count != 6'd0 && space;
  assign accept_pixel = write_entry && marker_count == 6'd0 && space;
  assign drop_entry   = write_entry && !accept_pixel;
  assign accept       = accept_pixel || marker_write;
  assign entry_in     = marker_write ? {marker_first, 5'd0, 1'b0, 8'd0, 4'd0, 1'b1} : pixel_entry;

  assign marker_add       = (drop_entry || discard) && flt_last;
  assign marker_add_first = drop_entry ? pixel_entry[19] : cut_first;

  // The window holds back its steps while 32 or more row ends are owed.
  // Rows already past the window add at most a few more, so the count
  // stays well below its limit of 63.
  assign row_end_hold = marker_count[5];

  genvar entry_index;
  generate
    for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin : g_entry
      logic        entry_clk;
      logic [19:0] entry_q;

      bfd_clock_gate u_gate (
        .clk         (clk),
        .enable      (accept && write_pointer == entry_index[4:0]),
        .scan_en     (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry_q <= entry_in;

      assign buffer_entry[entry_index] = entry_q;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_level  <= '0;
      span_count    <= '0;
      span_first    <= 1'b0;
    end else if (!pipe_rst_n_local) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_level  <= '0;
      span_count    <= '0;
      span_first    <= 1'b0;
    end else begin
      if (accept)
        write_pointer <= write_pointer + 5'd1;
      if (buffer_pop)
        read_pointer <= read_pointer + 5'd1;
      buffer_level <= buffer_level + {5'd0, accept} - {5'd0, buffer_pop};
      if (absorb) begin
        span_count <= span_count + 5'd1;
        if (span_count == 5'd0)
          span_first <= flt_first;
      end else if (write_entry)
        span_count <= '0;
    end
  end

  // Cut row and owed row ends
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      cut              <= 1'b0;
      cut_first        <= 1'b0;
      marker_count     <= '0;
      marker_first     <= 1'b0;
      pixel_drop       <= 1'b0;
      pixel_drop_count <= '0;
    end else if (!pipe_rst_n_local) begin
      cut              <= 1'b0;
      cut_first        <= 1'b0;
      marker_count     <= '0;
      marker_first     <= 1'b0;
      pixel_drop       <= 1'b0;
      pixel_drop_count <= '0;
    end else begin
      if (drop_entry) begin
        cut       <= !flt_last;
        cut_first <= pixel_entry[19];
      end else if (flt_valid && (flt_first || flt_last))
        cut <= 1'b0;

      marker_count <= marker_count + {5'd0, marker_add} - {5'd0, marker_write};

      // Every owed row after the oldest was lost from its first pixel
      if (marker_add && (marker_count == 6'd0 || (marker_count == 6'd1 && marker_write)))
        marker_first <= marker_add_first;
      else if (marker_write)
        marker_first <= 1'b1;

      pixel_drop       <= drop_entry || discard;
      pixel_drop_count <= drop_entry ? {1'b0, span_count} + 6'd1 : {5'd0, discard};
    end
  end

  // Occupancy bound of the specification, which assumes full lines; the
  // bound is not checked once STATUS.LINE_ERR reports a short line
  localparam int LEVEL_BOUND = 27;

  always_ff @(posedge clk)
    if (pipe_rst_n_local) begin
      assert (line_error || buffer_level <= 6'(LEVEL_BOUND))
        else $error("labeler pixel buffer at %0d entries, above the bound of %0d", buffer_level, LEVEL_BOUND);
      assert (!(marker_add && marker_count == 6'd63))
        else $error("labeler owes more than 63 row ends");
    end

  // --------------------------------------------------------------------------
  // Run builder
  // --------------------------------------------------------------------------

  logic        pixel_ready;
  logic        entry_first;
  logic [4:0]  entry_span;
  logic        pixel_foreground;
  logic [11:0] pixel_pair;
  logic        pixel_last;
  logic [19:0] head_entry;
  logic        head_clk;

  // The entry in use sits in a register after the buffer's read mux
  assign buffer_pop = buffer_level != 6'd0 && (!pixel_ready || pixel_pop);

  // The output selects reach about a hundred bits each, so their inputs
  // come from kept register copies of about eight loads; synthesis would
  // otherwise merge them and placement would build long buffer chains.
  localparam int SELECT_COPIES = 14;
  localparam int FIRST_COPIES  = 4;
  localparam int RUN_COPIES    = 11;

  bfd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (buffer_pop),
    .scan_en     (scan_en),
    .gated_clk   (head_clk)
  );

  logic [19:0]              next_entry;
  logic                     next_first;
  logic [4:0]               next_span;
  logic                     next_foreground;
  logic [SELECT_COPIES-1:0] head_foreground;
  logic [FIRST_COPIES-1:0]  head_pixel_first;
  logic [2:0]               head_first;

  assign next_entry                               = buffer_entry[read_pointer];
  assign {next_first, next_span, next_foreground} = next_entry[19:13];

  always_ff @(posedge head_clk)
    head_entry <= next_entry;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_head_foreground
    (* keep *) always_ff @(posedge head_clk) head_foreground[copy] <= next_foreground;
  end

  for (genvar copy = 0; copy < FIRST_COPIES; copy++) begin : g_head_pixel_first
    (* keep *) always_ff @(posedge head_clk) head_pixel_first[copy] <= next_first && next_span == 5'd0;
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_head_first
    (* keep *) always_ff @(posedge head_clk) head_first[copy] <= next_first;
  end

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core)
      pixel_ready <= 1'b0;
    else if (!pipe_rst_n_local)
      pixel_ready <= 1'b0;
    else if (buffer_pop)
      pixel_ready <= 1'b1;
    else if (pixel_pop)
      pixel_ready <= 1'b0;
  end

  assign {entry_first, entry_span, pixel_foreground, pixel_pair, pixel_last} = head_entry;

  logic [10:0] next_column;
  logic [21:0] next_square;
  logic        row_open;
  logic        span_done;
  logic        in_run;
  logic        in_run_next;
  logic [10:0] open_start;
  logic [11:0] open_count;
  logic [21:0] open_sum_x;
  logic [30:0] open_sum_xx;
  logic [11:0] open_peak;

  logic [RUN_COPIES-1:0] in_run_copy;
  logic [RUN_COPIES-1:0] continued;

  logic        span_step;
  logic        close_row;
  logic [10:0] span_column;
  logic [21:0] span_square;
  logic [10:0] column;
  logic [21:0] square;
  logic        continues;
  logic [10:0] grown_start;
  logic [11:0] grown_count;
  logic [21:0] grown_sum_x;
  logic [30:0] grown_sum_xx;
  logic [11:0] grown_peak;
  logic        emits;
  logic        output_free;
  logic [1:0]  output_level;
  logic        step;

  // Background span first, then the entry's own pixel
  assign span_step   = entry_span != 5'd0 && !span_done;
  assign close_row   = pixel_ready && entry_first && (span_step || entry_span == 5'd0) && row_open;

  assign span_column        = head_first[0] ? 11'd0 : next_column;
  assign span_square[10:0]  = head_first[1] ? 11'd0 : next_square[10:0];
  assign span_square[21:11] = head_first[2] ? 11'd0 : next_square[21:11];
  assign column             = head_pixel_first[0] ? 11'd0 : next_column;
  assign square[10:0]       = head_pixel_first[1] ? 11'd0 : next_square[10:0];
  assign square[21:11]      = head_pixel_first[2] ? 11'd0 : next_square[21:11];
  assign continues          = continued[RUN_COPIES-1];

  for (genvar copy = 0; copy < RUN_COPIES; copy++) begin : g_continued
    assign continued[copy] = in_run_copy[copy] && !head_pixel_first[3];
  end

  logic [31:0] continued_sum_x;
  logic [31:0] continued_sum_xx;
  logic [30:0] square_wide;

  assign square_wide = {9'd0, square};

  assign continued_sum_x  = fast_sum({10'd0, open_sum_x}, {21'd0, column});
  assign continued_sum_xx = fast_sum({1'b0, open_sum_xx}, {10'd0, square});

  // Each group of bits takes its own copy of the continue select
  localparam int GROWN_BITS = 76;

  logic [GROWN_BITS-1:0] grown_continued;
  logic [GROWN_BITS-1:0] grown_fresh;
  logic [GROWN_BITS-1:0] grown;

  assign grown_continued = {open_start, open_count + 12'd1, continued_sum_x[21:0], continued_sum_xx[30:0]};
  assign grown_fresh     = {column, 12'd1, {11'd0, column}, square_wide};

  always_comb
    for (int i = 0; i < GROWN_BITS; i++)
      grown[i] = continued[i * (RUN_COPIES - 2) / GROWN_BITS] ? grown_continued[i] : grown_fresh[i];

  assign {grown_start, grown_count, grown_sum_x, grown_sum_xx} = grown;
  assign grown_peak = (continued[RUN_COPIES-2] && open_peak >= pixel_pair) ? open_peak : pixel_pair;

  assign emits       = span_step ? (in_run && !entry_first) : ((in_run && !pixel_foreground) || pixel_last);
  assign output_free = output_level != 2'd2;
  assign step        = pixel_ready && !close_row && (output_free || !emits);
  assign pixel_pop   = step && !span_step;

  // The growing run lets merges start before its end is seen
  assign open_valid = in_run;
  assign open_first = open_start;
  assign open_next  = next_column;

  // A copy a cycle old is safe for the merge side because the column only
  // grows within a row; it is invalid between rows, so no old column is
  // compared with the next row's heads.
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      scan_valid  <= 1'b0;
      scan_column <= '0;
    end else if (!pipe_rst_n_local) begin
      scan_valid  <= 1'b0;
      scan_column <= '0;
    end else begin
      scan_valid  <= row_open;
      scan_column <= next_column;
    end
  end

  // (x + k)^2 = x^2 + 2kx + k^2 across a span of k, the product kx as five
  // shifted rows, all terms reduced in carry-save form before one sum
  logic [31:0] span_row [5];
  logic [31:0] span_square_sum;
  logic [31:0] pixel_square_sum;

  always_comb begin
    logic [63:0] level_a;
    logic [63:0] level_b;
    logic [63:0] level_c;
    logic [63:0] level_d;
    logic [63:0] level_e;
    for (int k = 0; k < 5; k++)
      span_row[k] = entry_span[k] ? {20'd0, span_column, 1'b0} << k : 32'd0;
    level_a = compress(span_row[0], span_row[1], span_row[2]);
    level_b = compress(span_row[3], span_row[4], {10'd0, span_square});
    level_c = compress(level_a[31:0], level_a[63:32], level_b[31:0]);
    level_d = compress(level_c[31:0], level_c[63:32], level_b[63:32]);
    level_e = compress(level_d[31:0], level_d[63:32], {27'd0, entry_span} * {27'd0, entry_span});
    span_square_sum = fast_sum(level_e[31:0], level_e[63:32]);
  end

  assign pixel_square_sum = fast_sum({10'd0, square}, {20'd0, column, 1'b1});

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      next_column <= '0;
      next_square <= '0;
      row_open    <= 1'b0;
      span_done   <= 1'b0;
    end else if (!pipe_rst_n_local) begin
      next_column <= '0;
      next_square <= '0;
      row_open    <= 1'b0;
      span_done   <= 1'b0;
    end else begin
      if (step && span_step) begin
        next_column <= span_column + {6'd0, entry_span};
        next_square <= span_square_sum[21:0];
        row_open    <= 1'b1;
        span_done   <= 1'b1;
      end else if (pixel_pop) begin
        next_column <= column + 11'd1;
        next_square <= pixel_square_sum[21:0];
        row_open    <= !pixel_last;
        span_done   <= 1'b0;
      end else if (close_row && output_free) begin
        row_open <= 1'b0;
      end
    end
  end

  // Open-run flag and its kept copies
  always_comb begin
    in_run_next = in_run;
    if (step && span_step)
      in_run_next = 1'b0;
    else if (pixel_pop)
      in_run_next = pixel_foreground && !pixel_last;
    else if (close_row && output_free)
      in_run_next = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      in_run <= 1'b0;
    else
      in_run <= pipe_rst_n_local && in_run_next;

  for (genvar copy = 0; copy < RUN_COPIES; copy++) begin : g_in_run
    (* keep *) always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core)
        in_run_copy[copy] <= 1'b0;
      else
        in_run_copy[copy] <= pipe_rst_n_local && in_run_next;
  end

  // --------------------------------------------------------------------------
  // Open run and emitted runs
  // --------------------------------------------------------------------------

  logic open_load;
  logic run_load;
  logic open_clk;

  assign open_load = pixel_pop && pixel_foreground;
  assign run_load  = (close_row && output_free) || (step && span_step && emits) || (pixel_pop && emits);

  bfd_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_load),
    .scan_en     (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_start  <= grown_start;
    open_count  <= grown_count;
    open_sum_x  <= grown_sum_x;
    open_sum_xx <= grown_sum_xx;
    open_peak   <= grown_peak;
  end

  typedef struct packed {
    logic        row_end;
    logic        present;
    logic [10:0] start;
    logic [10:0] last;
    logic [11:0] last_next;
    logic [11:0] count;
    logic [21:0] sum_x;
    logic [30:0] sum_xx;
    logic [11:0] peak;
  } run_t;

  localparam int RUN_BITS = $bits(run_t);

  run_t                     emitted;
  run_t                     emitted_grown;
  run_t                     emitted_open;
  logic                     pixel_taken;
  logic [SELECT_COPIES-1:0] take_grown;

  // The emitted run is only loaded on run_load, and then the pixel is
  // popped exactly when no row close or span is pending, so the selects
  // use that shorter condition.
  assign pixel_taken = !close_row && !span_step;

  assign emitted_grown = '{row_end: pixel_last, present: 1'b1, start: grown_start, last: column,
                           last_next: {1'b0, column} + 12'd1, count: grown_count, sum_x: grown_sum_x,
                           sum_xx: grown_sum_xx, peak: grown_peak};
  assign emitted_open  = '{row_end: close_row || (pixel_taken && pixel_last),
                           present: pixel_taken ? continues : in_run,
                           start: open_start, last: (pixel_taken ? column : next_column) - 11'd1,
                           last_next: {1'b0, pixel_taken ? column : next_column}, count: open_count,
                           sum_x: open_sum_x, sum_xx: open_sum_xx, peak: open_peak};

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_take_grown
    assign take_grown[copy] = pixel_taken && head_foreground[copy];
  end

  always_comb
    for (int i = 0; i < RUN_BITS; i++)
      emitted[i] = take_grown[i * SELECT_COPIES / RUN_BITS] ? emitted_grown[i] : emitted_open[i];

  // Two output places with a registered full flag keep the merge side's
  // run_ready out of the builder's step decision.
  logic run_pop;
  logic front_load;
  logic spare_load;
  logic front_clk;
  logic spare_clk;
  run_t front_run;
  run_t spare_run;

  logic [1:0]               output_level_next;
  logic [SELECT_COPIES-1:0] output_full;
  run_t                     front_next;

  assign run_valid         = output_level != 2'd0;
  assign run_pop           = run_valid && run_ready;
  assign front_load        = (run_load && (output_level == 2'd0 || run_pop)) || (run_pop && output_level == 2'd2);
  assign spare_load        = run_load && output_level == 2'd1 && !run_pop;
  assign output_level_next = pipe_rst_n_local ? output_level + {1'b0, run_load} - {1'b0, run_pop} : 2'd0;

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      output_level <= '0;
    else
      output_level <= output_level_next;

  // Kept copies of the full flag for the front place's select
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_output_full
    (* keep *) always_ff @(posedge clk or negedge rst_n_core)
      if (!rst_n_core)
        output_full[copy] <= 1'b0;
      else
        output_full[copy] <= output_level_next == 2'd2;
  end

  always_comb
    for (int i = 0; i < RUN_BITS; i++)
      front_next[i] = output_full[i * SELECT_COPIES / RUN_BITS] ? spare_run[i] : emitted[i];

  bfd_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (front_load),
    .scan_en     (scan_en),
    .gated_clk   (front_clk)
  );

  bfd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .scan_en     (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge front_clk)
    front_run <= front_next;

  always_ff @(posedge spare_clk)
    spare_run <= emitted;

  assign run_row_end = front_run.row_end;
  assign run_present = front_run.present;
  assign run_start   = front_run.start;
  assign run_end     = front_run.last;
  assign run_end_next = front_run.last_next;
  assign run_count   = front_run.count;
  assign run_sum_x   = front_run.sum_x;
  assign run_sum_xx  = front_run.sum_xx;
  assign run_peak    = front_run.peak;

endmodule
