// ============================================================================
// bfd_det_if.sv : detector capture, line framing and 32-entry FIFO
// ============================================================================

module bfd_det_if (
  input  logic        clk,
  input  logic        rst_n_core,
  input  logic        pipe_rst_n,
  input  logic        pipe_run,
  input  logic        scan_en,
  input  logic        det_clk,
  input  logic        det_rst_n,
  input  logic [11:0] det_pixel,
  input  logic        det_valid,
  input  logic        det_line_start,
  input  logic [11:0] cfg_line_length,
  input  logic [4:0]  cycle_count,
  input  logic        fifo_pop,
  output logic        fifo_valid,
  output logic [11:0] fifo_pixel,
  output logic        fifo_first,
  output logic        fifo_last,
  output logic [4:0]  fifo_age,
  output logic        fifo_overflow,
  output logic        line_error
);

  localparam int DEPTH = 32;

  typedef enum logic [1:0] {
    WAITING   = 2'd0,
    IN_LINE   = 2'd1,
    LINE_DONE = 2'd2
  } frame_state_t;

  // ==========================================================================
  // det_clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Pad capture
  // --------------------------------------------------------------------------

  logic [11:0] capture_pixel;
  logic        capture_valid;
  logic        capture_start;

  always_ff @(posedge det_clk) begin
    capture_pixel <= det_pixel;
  end

  always_ff @(posedge det_clk or negedge det_rst_n) begin
    if (!det_rst_n) begin
      capture_valid <= 1'b0;
      capture_start <= 1'b0;
    end else begin
      capture_valid <= det_valid;
      capture_start <= det_line_start;
    end
  end

  // --------------------------------------------------------------------------
  // Line framing
  // --------------------------------------------------------------------------

  frame_state_t frame_state;
  logic [10:0]  column;
  logic [10:0]  last_column;
  logic         accept;
  logic         at_last;
  logic         framing_error;

  // LINE_LENGTH changes only while the pipeline is in reset, so it is
  // static whenever this domain runs
  assign last_column = 11'(cfg_line_length - 12'd1);

  assign accept        = capture_valid & (capture_start | (frame_state == IN_LINE));
  assign at_last       = ~capture_start & (column == last_column);
  assign framing_error = capture_valid & (capture_start ? (frame_state == IN_LINE) : (frame_state == LINE_DONE));

  always_ff @(posedge det_clk or negedge det_rst_n) begin
    if (!det_rst_n) begin
      frame_state <= WAITING;
      column      <= 11'd0;
    end else if (accept) begin
      column <= capture_start ? 11'd1 : column + 11'd1;
      if (at_last) begin
        frame_state <= LINE_DONE;
      end else begin
        frame_state <= IN_LINE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lost-pixel runs
  // --------------------------------------------------------------------------

  // A pixel that finds the FIFO full is dropped, but its framing is kept as
  // a run of placeholder pixels: segments of equal length, each a line when
  // the run starts with a first pixel. RUNS closed runs and the open segment
  // wait here, and each free slot carries the oldest of them ahead of the
  // next pixel, so every line keeps its place and its length. A segment that
  // finds every run taken and unlike it is counted into the newest one.
  typedef struct packed {
    logic        first;
    logic        ends;
    logic [10:0] length;
    logic [15:0] count;
  } run_t;

  localparam int ENTRY_BITS = 45;
  localparam int RUNS       = 4;

  run_t        queue [RUNS];
  logic [2:0]  queued;
  logic        open_valid;
  logic        open_first;
  logic [10:0] open_length;

  run_t        queue_next [RUNS];
  logic [2:0]  queued_next;
  logic        open_valid_next;
  logic        open_first_next;
  logic [10:0] open_length_next;

  logic [2:0]  pending;
  logic        full;
  logic        attach;
  logic        push;
  run_t        head_run;
  run_t        closed_run;
  run_t        tail_run;
  logic        closed_valid;
  logic        overflow;
  logic        line_error_det;
  logic [ENTRY_BITS-1:0] entry_in;

  function automatic logic joins(input run_t tail, input run_t segment);
    return tail.first & segment.first & (tail.ends == segment.ends) &
           (tail.length == segment.length) & (tail.count != 16'hffff);
  endfunction

  assign pending = queued + 3'(open_valid);

  // The pixel goes in only behind at most one waiting run
  assign attach = accept & ~full & (pending <= 3'd1);
  assign push   = ~full & (accept | (pending != 3'd0));

  always_comb begin
    if (queued != 3'd0) begin
      head_run = queue[0];
    end else begin
      head_run = '{first: open_first, ends: 1'b0, length: open_length, count: 16'd0};
    end
  end

  assign entry_in = {(pending != 3'd0), head_run, attach, capture_pixel, capture_start, at_last};

  always_comb begin
    queue_next       = queue;
    queued_next      = queued;
    open_valid_next  = open_valid;
    open_first_next  = open_first;
    open_length_next = open_length;
    closed_valid     = 1'b0;
    closed_run       = '0;
    tail_run         = '0;

    // Written run leaves the queue
    if (push && (pending != 3'd0)) begin
      if (queued != 3'd0) begin
        for (int index = 0; index < RUNS - 1; index++) begin
          queue_next[index] = queue[index + 1];
        end
        queued_next = queued - 3'd1;
      end else begin
        open_valid_next = 1'b0;
      end
    end

    // Dropped pixel
    if (accept && !attach) begin
      if (open_valid_next && capture_start) begin
        closed_valid     = 1'b1;
        closed_run       = '{first: open_first_next, ends: 1'b0, length: open_length_next, count: 16'd0};
        open_first_next  = 1'b1;
        open_length_next = 11'd0;
      end else if (open_valid_next) begin
        open_length_next = open_length_next + 11'd1;
        if (at_last) begin
          closed_valid    = 1'b1;
          closed_run      = '{first: open_first_next, ends: 1'b1, length: open_length_next, count: 16'd0};
          open_valid_next = 1'b0;
        end
      end else if (at_last) begin
        closed_valid = 1'b1;
        closed_run   = '{first: 1'b0, ends: 1'b1, length: 11'd0, count: 16'd0};
      end else begin
        open_valid_next  = 1'b1;
        open_first_next  = capture_start;
        open_length_next = 11'd0;
      end
    end

    // Closed segment joins the newest run or queues behind it
    if (closed_valid) begin
      if (queued_next != 3'd0) begin
        tail_run = queue_next[queued_next - 3'd1];
      end
      if ((queued_next != 3'd0) && (joins(tail_run, closed_run) || (queued_next == 3'(RUNS)))) begin
        if (tail_run.count != 16'hffff) begin
          queue_next[queued_next - 3'd1].count = tail_run.count + 16'd1;
        end
      end else begin
        queue_next[queued_next] = closed_run;
        queued_next             = queued_next + 3'd1;
      end
    end
  end

  always_ff @(posedge det_clk or negedge det_rst_n) begin
    if (!det_rst_n) begin
      queued     <= 3'd0;
      open_valid <= 1'b0;
    end else begin
      queued     <= queued_next;
      open_valid <= open_valid_next;
    end
  end

  always_ff @(posedge det_clk) begin
    queue       <= queue_next;
    open_first  <= open_first_next;
    open_length <= open_length_next;
  end

  // --------------------------------------------------------------------------
  // FIFO write side
  // --------------------------------------------------------------------------

  logic [5:0] write_pointer;
  logic [5:0] write_pointer_next;
  logic [5:0] write_gray;
  logic [5:0] read_gray_sync;
  logic [5:0] read_gray;

  assign full               = (write_gray == {~read_gray_sync[5:4], read_gray_sync[3:0]});
  assign write_pointer_next = write_pointer + 6'd1;

  always_ff @(posedge det_clk or negedge det_rst_n) begin
    if (!det_rst_n) begin
      write_pointer <= 6'd0;
      write_gray    <= 6'd0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Sticky status
  always_ff @(posedge det_clk or negedge det_rst_n) begin
    if (!det_rst_n) begin
      overflow       <= 1'b0;
      line_error_det <= 1'b0;
    end else begin
      overflow       <= overflow | (accept & ~attach);
      line_error_det <= line_error_det | framing_error;
    end
  end

  bfd_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk   (det_clk),
    .rst_n (det_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // --------------------------------------------------------------------------
  // Entry storage, one clock gate per entry
  // --------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0] entries [DEPTH];

  genvar entry_index;
  generate
    for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] entry;

      bfd_clock_gate u_gate (
        .clk       (det_clk),
        .enable    (push & (write_pointer[4:0] == 5'(entry_index))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= entry_in;
      end

      assign entries[entry_index] = entry;
    end
  endgenerate

  // ==========================================================================
  // clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Local pipeline reset
  // --------------------------------------------------------------------------

  // A replica of the pipeline reset register, loaded from the same input,
  // clears the read side; the common one reaches it too late through its
  // chip-wide tree.
  logic local_rst_n;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      local_rst_n <= 1'b0;
    end else begin
      local_rst_n <= pipe_run;
    end
  end

  always_ff @(posedge clk) begin
    assert (local_rst_n == pipe_rst_n);
  end

  // --------------------------------------------------------------------------
  // Write pointer crossing
  // --------------------------------------------------------------------------

  logic [5:0] write_gray_sync;
  logic [5:0] write_pointer_sync;
  logic [5:0] visible_pointer;
  logic [5:0] read_pointer;
  logic [5:0] read_pointer_next;
  logic       sync_settled;
  logic       reveal;

  bfd_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n_core),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      write_pointer_sync[bit_index] = ^(write_gray_sync >> bit_index);
    end
  end

  // The synchronizer is not cleared by the pipeline reset and may show the
  // old pointer for one cycle after it, so that cycle is ignored
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      sync_settled <= 1'b0;
    end else begin
      sync_settled <= local_rst_n;
    end
  end

  // Entries become visible one at a time, each with its cycle stamp
  assign reveal = sync_settled & (visible_pointer != write_pointer_sync);

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      visible_pointer <= 6'd0;
    end else if (!local_rst_n) begin
      visible_pointer <= 6'd0;
    end else if (reveal) begin
      visible_pointer <= visible_pointer + 6'd1;
    end
  end

  logic [4:0]       stamps [DEPTH];
  logic [DEPTH-1:0] aged;

  always_ff @(posedge clk) begin
    if (reveal) begin
      stamps[visible_pointer[4:0]] <= cycle_count + 5'd1;
    end
  end

  // An entry is marked aged sixteen cycles after it became visible, before
  // its 5-bit stamp can wrap, and then loads a saturated age
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      aged <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (reveal && (visible_pointer[4:0] == 5'(index))) begin
          aged[index] <= 1'b0;
        end else if (cycle_count - stamps[index] == 5'd15) begin
          aged[index] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  // The head entry is copied out of the storage so that the window decides
  // its step from flops. Its slot stays occupied until the entry is used
  // up, so the capacity is still DEPTH entries, and the copy adds no
  // latency since no entry is popped in the cycle in which it becomes
  // visible. A one-hot fetch pointer selects the entry, so no pointer bit
  // fans out to all of it. The head carries its age, saturating at 31,
  // rather than its stamp, so that the window's hold check starts at a flop.
  logic [5:0]            fetch_pointer;
  logic [DEPTH-1:0]      fetch_select;
  logic [ENTRY_BITS-1:0] fetch_entry;
  logic [4:0]            fetch_stamp;
  logic                  fetch_aged;
  logic                  fetch_available;
  logic                  head_pop;
  logic                  head_done;
  logic                  head_load;
  logic                  head_clk;

  assign fetch_available = (fetch_pointer != visible_pointer);
  assign head_pop        = fifo_pop & fifo_valid;
  assign head_load       = fetch_available & (head_done | ~fifo_valid);

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      fetch_pointer <= 6'd0;
      fetch_select  <= DEPTH'(1);
      fifo_valid    <= 1'b0;
    end else if (!local_rst_n) begin
      fetch_pointer <= 6'd0;
      fetch_select  <= DEPTH'(1);
      fifo_valid    <= 1'b0;
    end else begin
      if (head_load) begin
        fetch_pointer <= fetch_pointer + 6'd1;
        fetch_select  <= {fetch_select[DEPTH-2:0], fetch_select[DEPTH-1]};
        fifo_valid    <= 1'b1;
      end else if (head_done) begin
        fifo_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    fetch_entry = '0;
    fetch_stamp = 5'd0;
    fetch_aged  = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      fetch_entry = fetch_entry | (entries[index] & {ENTRY_BITS{fetch_select[index]}});
      fetch_stamp = fetch_stamp | (stamps[index] & {5{fetch_select[index]}});
      fetch_aged  = fetch_aged | (aged[index] & fetch_select[index]);
    end
  end

  bfd_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  logic        head_run_ends;
  logic [10:0] head_run_length;
  logic        head_real;
  logic [11:0] head_pixel;
  logic        head_first;
  logic        head_last;

  always_ff @(posedge head_clk) begin
    head_run_ends   <= fetch_entry[42];
    head_run_length <= fetch_entry[41:31];
    head_real       <= fetch_entry[14];
    head_pixel      <= fetch_entry[13:2];
    head_first      <= fetch_entry[1];
    head_last       <= fetch_entry[0];
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      fifo_age <= fetch_aged ? 5'd31 : cycle_count + 5'd1 - fetch_stamp;
    end else if (fifo_age != 5'd31) begin
      fifo_age <= fifo_age + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Run expansion
  // --------------------------------------------------------------------------

  // A run goes to the window as placeholder pixels of value zero, segment
  // by segment, ahead of the entry's own pixel
  logic        in_run;
  logic [10:0] segment_left;
  logic [15:0] count_left;
  logic        run_over;
  logic        present_update;

  assign run_over       = (segment_left == 11'd0) & (count_left == 16'd0);
  assign head_done      = head_pop & (in_run ? (run_over & ~head_real) : 1'b1);
  assign present_update = head_load | (head_pop & ~head_done);

  always_ff @(posedge clk) begin
    if (present_update) begin
      if (head_load) begin
        in_run       <= fetch_entry[44];
        segment_left <= fetch_entry[41:31];
        count_left   <= fetch_entry[30:15];
        if (fetch_entry[44]) begin
          fifo_pixel <= 12'd0;
          fifo_first <= fetch_entry[43];
          fifo_last  <= fetch_entry[42] & (fetch_entry[41:31] == 11'd0);
        end else begin
          fifo_pixel <= fetch_entry[13:2];
          fifo_first <= fetch_entry[1];
          fifo_last  <= fetch_entry[0];
        end
      end else if (segment_left != 11'd0) begin
        segment_left <= segment_left - 11'd1;
        fifo_first   <= 1'b0;
        fifo_last    <= head_run_ends & (segment_left == 11'd1);
      end else if (count_left != 16'd0) begin
        segment_left <= head_run_length;
        count_left   <= count_left - 16'd1;
        fifo_first   <= 1'b1;
        fifo_last    <= head_run_ends & (head_run_length == 11'd0);
      end else begin
        in_run     <= 1'b0;
        fifo_pixel <= head_pixel;
        fifo_first <= head_first;
        fifo_last  <= head_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot release
  // --------------------------------------------------------------------------

  assign read_pointer_next = read_pointer + 6'd1;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      read_pointer <= 6'd0;
      read_gray    <= 6'd0;
    end else if (!local_rst_n) begin
      read_pointer <= 6'd0;
      read_gray    <= 6'd0;
    end else if (head_done) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Status crossing
  // --------------------------------------------------------------------------

  bfd_sync #(.WIDTH(2)) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n_core),
    .d     ({overflow, line_error_det}),
    .q     ({fifo_overflow, line_error})
  );

endmodule
