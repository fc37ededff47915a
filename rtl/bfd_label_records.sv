// ============================================================================
// bfd_label_records.sv : record merge pipeline, accumulators and label lists
// ============================================================================

module bfd_label_records (
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         pipe_rst_n,
  input  logic         scan_en,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [2:0]   op_kind,
  input  logic [8:0]   op_label,
  input  logic         op_accumulator,
  input  logic         op_own,
  input  logic [11:0]  own_count,
  input  logic [21:0]  own_sum_x,
  input  logic [30:0]  own_sum_xx,
  input  logic [11:0]  own_peak,
  input  logic [10:0]  own_start,
  input  logic         op_append,
  input  logic [8:0]   op_append_label,
  input  logic         op_flush,
  input  logic [8:0]   op_flush_label,
  input  logic         op_flush_accumulator,

  output logic         free_valid,
  output logic [8:0]   free_label,
  input  logic         free_pop,

  output logic         record_read_enable,
  output logic         record_read_link,
  output logic [8:0]   record_read_address,
  input  logic [191:0] record_rdata,
  output logic         record_write_enable,
  output logic         record_write_link,
  output logic [8:0]   record_write_address,
  output logic [191:0] record_wdata,

  output logic         closed_valid,
  output logic [187:0] closed_record,
  output logic [15:0]  closed_row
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

  localparam logic [2:0] OP_NONE    = 3'd0;
  localparam logic [2:0] OP_FIRST   = 3'd1;
  localparam logic [2:0] OP_ABSORB  = 3'd2;
  localparam logic [2:0] OP_NEW     = 3'd3;
  localparam logic [2:0] OP_ADD_OWN = 3'd4;
  localparam logic [2:0] OP_MERGE   = 3'd5;
  localparam logic [2:0] OP_CLOSE   = 3'd6;
  localparam logic [2:0] OP_ROW     = 3'd7;

  // Pipeline kinds add the flush and free-list steps to the op kinds
  localparam logic [3:0] STEP_NONE    = 4'd0;
  localparam logic [3:0] STEP_FIRST   = 4'd1;
  localparam logic [3:0] STEP_ABSORB  = 4'd2;
  localparam logic [3:0] STEP_NEW     = 4'd3;
  localparam logic [3:0] STEP_ADD_OWN = 4'd4;
  localparam logic [3:0] STEP_MERGE   = 4'd5;
  localparam logic [3:0] STEP_CLOSE   = 4'd6;
  localparam logic [3:0] STEP_FLUSH   = 4'd8;
  localparam logic [3:0] STEP_LINK    = 4'd9;

  localparam int OP_WIDTH  = 123;
  localparam int OWN_WIDTH = 88;

  // Stages of a step: 1 address register, 2 read in the macro, READ
  // translate input, five cycles of translation, FINAL accumulate or write.
  // A flush reads its accumulator in stage READ, so it waits until the last
  // step on that accumulator has left the pipeline.
  localparam int READ      = 3;
  localparam int FINAL     = READ + 5;
  localparam int FLUSH_AGE = FINAL - READ;

  // The selects of stage READ and of the final stage each reach every
  // moment bit, so they are held in kept register copies that synthesis
  // does not merge; one flop would need a long buffer tree.
  localparam int FINAL_COPIES = 26;
  localparam int READ_COPIES  = 24;

  // --------------------------------------------------------------------------
  // Op queue
  // --------------------------------------------------------------------------

  // The head is always entry 0, so the issue logic reads it without a
  // multiplexer
  logic [OP_WIDTH-1:0] queue_front;
  logic [OP_WIDTH-1:0] queue_back;
  logic [1:0]          queue_level;
  logic                queue_push;
  logic                queue_pop;
  logic                front_load;
  logic                back_load;
  logic                front_clk;
  logic                back_clk;
  logic [OP_WIDTH-1:0] op_in;

  assign op_in = {op_kind, op_label, op_accumulator, op_own, own_count, own_sum_x, own_sum_xx,
                  own_peak, own_start, op_append, op_append_label, op_flush, op_flush_label,
                  op_flush_accumulator};
  assign op_ready   = queue_level != 2'd2;
  assign queue_push = op_valid && op_ready;

  // The gate enables do not wait for op_valid, which the merge rule forms
  // late in the cycle on the far side of rows 2 and 3 (run 35: -1.246 ns
  // at the gates). An entry is also loaded while its content is dead after
  // the edge: the front while the queue is empty or pops, the back while
  // it is not the second of two entries. Both give the same queue as
  // loading on a push alone, since a dead entry is never read before it
  // is loaded again.
  assign front_load = queue_level == 2'd0 || queue_pop;
  assign back_load  = queue_level != 2'd2;

  bfd_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .scan_en     (scan_en),
    .gated_clk   (front_clk)
  );

  bfd_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_load),
    .scan_en     (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge front_clk)
    queue_front <= (queue_level == 2'd2) ? queue_back : op_in;

  always_ff @(posedge back_clk)
    queue_back <= op_in;

  logic [2:0]           head_kind;
  logic [8:0]           head_label;
  logic                 head_accumulator;
  logic                 head_own;
  logic [OWN_WIDTH-1:0] head_own_record;
  logic                 head_append;
  logic [8:0]           head_append_label;
  logic                 head_flush;
  logic [8:0]           head_flush_label;
  logic                 head_flush_accumulator;
  logic                 head_valid;

  assign head_valid = queue_level != 2'd0;
  assign {head_kind, head_label, head_accumulator, head_own, head_own_record, head_append,
          head_append_label, head_flush, head_flush_label, head_flush_accumulator} = queue_front;

  // --------------------------------------------------------------------------
  // Pipeline stage registers
  // --------------------------------------------------------------------------

  // Stage k holds the step issued k cycles ago
  logic [3:0]           stage_kind [1:FINAL];
  logic [FINAL:1]       stage_accumulator;
  logic [15:0]          stage_row [1:FINAL];
  logic [FINAL:1]       stage_write;
  logic [FINAL:1]       stage_write_link;
  logic [8:0]           stage_write_address [1:FINAL];
  logic [8:0]           stage_link_data [1:FINAL];
  logic [READ+1:1]      stage_own;
  logic [OWN_WIDTH-1:0] stage_own_record [1:READ+1];
  logic                 final_close;
  logic [1:0]           final_update;

  logic [READ_COPIES-1:0]  read_from_record;
  logic [READ_COPIES-1:0]  read_from_flush;
  logic [READ_COPIES-1:0]  read_target;
  logic [READ_COPIES-1:0]  read_x_mode;

  logic [FINAL_COPIES-1:0] final_target;
  logic [FINAL_COPIES-1:0] final_other;
  logic [FINAL_COPIES-1:0] final_merge;
  logic [FINAL_COPIES-1:0] final_replace;

  // --------------------------------------------------------------------------
  // Label lists
  // --------------------------------------------------------------------------

  logic [8:0]  pending_head  [2];
  logic [8:0]  pending_tail  [2];
  logic [9:0]  pending_count [2];
  logic [8:0]  free_head;
  logic [8:0]  free_tail;
  logic [9:0]  free_count;
  logic        link_pending;
  logic [8:0]  prefetch [2];
  logic [1:0]  prefetch_level;
  logic [15:0] op_row;
  logic        row_step;
  logic        row_parity;
  logic [15:0] current_row;
  logic [191:0] record_rdata_q;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic        main_done;
  logic [2:0]  accumulator_age [2];
  logic        main_pending;
  logic        flush_pending;
  logic        main_reads;
  logic        hazard_main;
  logic        hazard_link;
  logic        issue_main;
  logic        issue_flush;
  logic        issue_link;
  logic        link_wanted;

  function automatic logic write_in_flight(input logic [8:0] address,
                                           input logic [FINAL:1] write,
                                           input logic [8:0] write_address [1:FINAL]);
    write_in_flight = 1'b0;
    for (int k = 1; k <= FINAL; k++)
      if (write[k] && write_address[k] == address)
        write_in_flight = 1'b1;
  endfunction

  assign main_pending  = head_valid && !main_done && head_kind != OP_NONE;
  assign flush_pending = head_valid && (main_done || head_kind == OP_NONE) && head_flush;
  assign main_reads    = head_kind == OP_FIRST || head_kind == OP_ABSORB || head_kind == OP_CLOSE;
  assign hazard_main   = main_reads && write_in_flight(head_label, stage_write, stage_write_address);
  assign hazard_link   = write_in_flight(free_head, stage_write, stage_write_address);
  assign link_wanted   = free_count != 10'd0 && !link_pending && prefetch_level != 2'd2 && !hazard_link;

  always_comb begin
    issue_main  = 1'b0;
    issue_flush = 1'b0;
    issue_link  = 1'b0;
    if (link_wanted && prefetch_level == 2'd0)
      issue_link = 1'b1;
    else if (main_pending && !hazard_main)
      issue_main = 1'b1;
    else if (flush_pending && accumulator_age[head_flush_accumulator] == 3'(FLUSH_AGE))
      issue_flush = 1'b1;
    else if (link_wanted)
      issue_link = 1'b1;
  end

  assign queue_pop = (issue_main && !head_flush) || issue_flush || (head_valid && head_kind == OP_NONE && !head_flush);

  // Appends and splices write the link of a dead label's record
  logic       issue_write;
  logic       issue_write_link;
  logic [8:0] issue_write_address;
  logic [8:0] issue_link_data;
  logic       append_parity;
  logic       splice_parity;

  // The row counter follows a row step one cycle late from a register, so
  // the issue decision ends at two flops beside it and not at the counter
  // by the record pipeline (run 35: -0.90 ns into op_row across rows 2 and
  // 3). current_row is the count with that step taken, and row_parity is
  // its lowest bit, kept beside the issue logic.
  assign current_row   = op_row + {15'd0, row_step};
  assign append_parity = row_parity;
  assign splice_parity = !row_parity;

  always_comb begin
    issue_write         = 1'b0;
    issue_write_link    = 1'b0;
    issue_write_address = head_flush_label;
    issue_link_data     = head_append_label;
    if (issue_flush)
      issue_write = 1'b1;
    else if (issue_main && head_kind == OP_ROW) begin
      issue_write         = pending_count[splice_parity] != 10'd0 && free_count != 10'd0;
      issue_write_link    = 1'b1;
      issue_write_address = free_tail;
      issue_link_data     = pending_head[splice_parity];
    end else if (issue_main && head_append) begin
      issue_write         = pending_count[append_parity] != 10'd0;
      issue_write_link    = 1'b1;
      issue_write_address = pending_tail[append_parity];
    end
  end

  logic [9:0] free_spliced;
  logic [9:0] free_linked;

  assign free_spliced = free_count + pending_count[splice_parity];
  assign free_linked  = free_count - 10'd1;

  // The record macros stand in a column over the whole core, so the read
  // address is registered before it leaves for them
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core)
      record_read_enable <= 1'b0;
    else if (!pipe_rst_n_local)
      record_read_enable <= 1'b0;
    else
      record_read_enable <= (issue_main && main_reads) || (issue_link && free_count != 10'd1);
  end

  always_ff @(posedge clk) begin
    record_read_link    <= issue_link;
    record_read_address <= issue_link ? free_head : head_label;
  end

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      queue_level        <= '0;
      main_done          <= 1'b0;
      accumulator_age[0] <= 3'(FLUSH_AGE);
      accumulator_age[1] <= 3'(FLUSH_AGE);
      op_row             <= '0;
      row_step           <= 1'b0;
      row_parity         <= 1'b0;
      pending_count[0]   <= '0;
      pending_count[1]   <= '0;
      free_count         <= '0;
      link_pending       <= 1'b0;
      prefetch_level     <= '0;
    end else if (!pipe_rst_n_local) begin
      queue_level        <= '0;
      main_done          <= 1'b0;
      accumulator_age[0] <= 3'(FLUSH_AGE);
      accumulator_age[1] <= 3'(FLUSH_AGE);
      op_row             <= '0;
      row_step           <= 1'b0;
      row_parity         <= 1'b0;
      pending_count[0]   <= '0;
      pending_count[1]   <= '0;
      free_count         <= '0;
      link_pending       <= 1'b0;
      prefetch_level     <= '0;
    end else begin
      queue_level <= queue_level + {1'b0, queue_push} - {1'b0, queue_pop};

      if (queue_pop)
        main_done <= 1'b0;
      else if (issue_main)
        main_done <= 1'b1;

      for (int a = 0; a < 2; a++)
        if (accumulator_age[a] != 3'(FLUSH_AGE))
          accumulator_age[a] <= accumulator_age[a] + 3'd1;
      if (issue_main && head_kind inside {OP_FIRST, OP_ABSORB, OP_NEW, OP_ADD_OWN, OP_MERGE})
        accumulator_age[head_accumulator] <= 3'd0;

      if (issue_main && head_append) begin
        if (pending_count[append_parity] == 10'd0)
          pending_head[append_parity] <= head_append_label;
        pending_tail[append_parity]  <= head_append_label;
        pending_count[append_parity] <= pending_count[append_parity] + 10'd1;
      end

      op_row     <= current_row;
      row_step   <= issue_main && head_kind == OP_ROW;
      row_parity <= row_parity ^ (issue_main && head_kind == OP_ROW);

      if (issue_main && head_kind == OP_ROW) begin
        if (pending_count[splice_parity] != 10'd0) begin
          if (free_count == 10'd0)
            free_head <= pending_head[splice_parity];
          free_tail <= pending_tail[splice_parity];
        end
        pending_count[splice_parity] <= '0;
      end

      if (stage_kind[READ] == STEP_LINK && link_pending) begin
        free_head    <= record_rdata_q[8:0];
        link_pending <= 1'b0;
      end
      if (issue_link)
        link_pending <= free_count != 10'd1;

      // Both sums are formed ahead of the issue decision, which only
      // selects; a row step and a link never issue together
      if (issue_main && head_kind == OP_ROW)
        free_count <= free_spliced;
      else if (issue_link)
        free_count <= free_linked;

      prefetch_level <= prefetch_level + {1'b0, issue_link} - {1'b0, free_pop};
    end
  end

  // Free labels ahead of use
  always_ff @(posedge clk) begin
    if (free_pop)
      prefetch[0] <= prefetch[1];
    if (issue_link) begin
      if (prefetch_level == 2'd0 || (prefetch_level == 2'd1 && free_pop))
        prefetch[0] <= free_head;
      else
        prefetch[1] <= free_head;
    end
  end

  assign free_valid = prefetch_level != 2'd0;
  assign free_label = prefetch[0];

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  logic [3:0] issue_kind;

  always_comb begin
    issue_kind = STEP_NONE;
    if (issue_link)
      issue_kind = STEP_LINK;
    else if (issue_flush)
      issue_kind = STEP_FLUSH;
    else if (issue_main)
      issue_kind = {1'b0, head_kind};
  end

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      for (int k = 1; k <= FINAL; k++) begin
        stage_kind[k]  <= STEP_NONE;
        stage_write[k] <= 1'b0;
      end
      final_close  <= 1'b0;
      final_update <= '0;
    end else if (!pipe_rst_n_local) begin
      for (int k = 1; k <= FINAL; k++) begin
        stage_kind[k]  <= STEP_NONE;
        stage_write[k] <= 1'b0;
      end
      final_close  <= 1'b0;
      final_update <= '0;
    end else begin
      final_close <= stage_kind[FINAL-1] == STEP_CLOSE;
      for (int a = 0; a < 2; a++)
        final_update[a] <= stage_accumulator[FINAL-1] == a[0] &&
                           stage_kind[FINAL-1] inside {STEP_FIRST, STEP_ABSORB, STEP_NEW, STEP_ADD_OWN, STEP_MERGE};
      stage_kind[1]  <= issue_kind;
      stage_write[1] <= issue_write;
      for (int k = 2; k <= FINAL; k++) begin
        stage_kind[k]  <= stage_kind[k-1];
        stage_write[k] <= stage_write[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_accumulator[1]   <= issue_flush ? head_flush_accumulator : head_accumulator;
    stage_row[1]           <= current_row;
    stage_write_link[1]    <= issue_write_link;
    stage_write_address[1] <= issue_write_address;
    stage_link_data[1]     <= issue_link_data;
    stage_own[1]           <= issue_main && head_own;
    stage_own_record[1]    <= head_own_record;
    for (int k = 2; k <= FINAL; k++) begin
      stage_accumulator[k]   <= stage_accumulator[k-1];
      stage_row[k]           <= stage_row[k-1];
      stage_write_link[k]    <= stage_write_link[k-1];
      stage_write_address[k] <= stage_write_address[k-1];
      stage_link_data[k]     <= stage_link_data[k-1];
    end
    for (int k = 2; k <= READ + 1; k++) begin
      stage_own[k]        <= stage_own[k-1];
      stage_own_record[k] <= stage_own_record[k-1];
    end
  end

  for (genvar copy = 0; copy < READ_COPIES; copy++) begin : g_read_select
    (* keep *) always_ff @(posedge clk) read_from_record[copy] <= stage_kind[READ-1] inside {STEP_FIRST, STEP_ABSORB, STEP_CLOSE};
    (* keep *) always_ff @(posedge clk) read_from_flush[copy]  <= stage_kind[READ-1] == STEP_FLUSH;
    (* keep *) always_ff @(posedge clk) read_target[copy]      <= stage_accumulator[READ-1];
    (* keep *) always_ff @(posedge clk) read_x_mode[copy]      <= stage_kind[READ-1] == STEP_CLOSE;
  end

  for (genvar copy = 0; copy < FINAL_COPIES; copy++) begin : g_final_select
    (* keep *) always_ff @(posedge clk) final_target[copy]  <= stage_accumulator[FINAL-1];
    (* keep *) always_ff @(posedge clk) final_other[copy]   <= !stage_accumulator[FINAL-1];
    (* keep *) always_ff @(posedge clk) final_merge[copy]   <= stage_kind[FINAL-1] == STEP_MERGE;
    (* keep *) always_ff @(posedge clk) final_replace[copy] <= stage_kind[FINAL-1] inside {STEP_FIRST, STEP_NEW};
  end

  // Read data goes straight into a register beside the macros
  logic read_clk;

  bfd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage_kind[READ-1] inside {STEP_FIRST, STEP_ABSORB, STEP_CLOSE, STEP_LINK}),
    .scan_en     (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    record_rdata_q <= record_rdata;

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // An accumulator's count is the exact sum of its records' stored counts
  // and its own pixels, at most 512 x 65,535 + 2,048, so 26 bits hold it.
  // Only the low 16 bits are stored.
  localparam int COUNT_BITS = 26;

  typedef struct packed {
    logic [COUNT_BITS-1:0] count;
    logic [11:0] pair;
    logic [7:0]  age;
    logic [10:0] column;
    logic        anchored;
    logic [31:0] sum_x;
    logic [31:0] sum_y;
    logic [31:0] sum_xx;
    logic [31:0] sum_yy;
    logic [31:0] sum_xy;
  } moments_t;

  localparam int MOMENT_BITS = $bits(moments_t);

  moments_t accumulator [2];
  moments_t accumulator_next [2];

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

  function automatic moments_t combine(input moments_t a, input moments_t b);
    moments_t    result;
    logic        b_older;
    logic [31:0] count_sum;
    b_older       = (b.age > a.age) || (b.age == a.age && b.column < a.column);
    count_sum     = fast_sum(32'(a.count), 32'(b.count));
    result        = a;
    result.count  = count_sum[COUNT_BITS-1:0];
    result.pair   = (b.pair > a.pair) ? b.pair : a.pair;
    result.sum_x  = fast_sum(a.sum_x, b.sum_x);
    result.sum_y  = fast_sum(a.sum_y, b.sum_y);
    result.sum_xx = fast_sum(a.sum_xx, b.sum_xx);
    result.sum_yy = fast_sum(a.sum_yy, b.sum_yy);
    result.sum_xy = fast_sum(a.sum_xy, b.sum_xy);
    if (b.anchored && (!a.anchored || b_older)) begin
      result.anchored = 1'b1;
      result.age      = b.age;
      result.column   = b.column;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Stage READ: translate input
  // --------------------------------------------------------------------------

  // Stored records keep x sums about column 0 and y sums about the anchor
  // row; accumulators keep y about the current row, so absorbing a record
  // is a y shift alone and closing is a single x shift. Stored word: bits
  // 46:0 as the closed record, 74:47 sum x, 97:75 sum dy, 128:98 sum x^2,
  // 159:129 sum dy^2, 191:160 sum x*dy; a dead label's bits 8:0 link lists.
  // Sum x is stored as SX + N*AX with SX from -2^23 to 2^23-1 (see the
  // write-back below), which 28 bits hold from -2^23 up, so a value whose
  // top five bits are all ones reads as negative.
  logic [15:0] read_count;
  logic [27:0] read_stored_x;
  logic [11:0] read_pair;
  logic [7:0]  read_row;
  logic [10:0] read_column;
  logic [31:0] read_sum_x;
  logic [31:0] read_sum_y;
  logic [31:0] read_sum_xx;
  logic [31:0] read_sum_yy;
  logic [31:0] read_sum_xy;

  assign read_count  = record_rdata_q[15:0];
  assign read_pair   = record_rdata_q[27:16];
  assign read_row    = record_rdata_q[35:28];
  assign read_column = record_rdata_q[46:36];
  assign read_stored_x = record_rdata_q[74:47];
  assign read_sum_x    = {{4{&read_stored_x[27:23]}}, read_stored_x};
  assign read_sum_y    = {9'd0, record_rdata_q[97:75]};
  assign read_sum_xx   = {1'b0, record_rdata_q[128:98]};
  assign read_sum_yy   = {1'b0, record_rdata_q[159:129]};
  assign read_sum_xy   = record_rdata_q[191:160];

  moments_t    stored;
  moments_t    flushed;
  moments_t    source;
  logic [10:0] translate_offset;
  logic        translate_subtract;
  logic [7:0]  close_row;

  always_comb begin
    stored          = '0;
    stored.count    = COUNT_BITS'(read_count);
    stored.pair     = read_pair;
    stored.age      = stage_row[READ][7:0] - read_row;
    stored.column   = read_column;
    stored.anchored = 1'b1;
    stored.sum_x    = read_sum_x;
    stored.sum_y    = read_sum_y;
    stored.sum_xx   = read_sum_xx;
    stored.sum_yy   = read_sum_yy;
    stored.sum_xy   = read_sum_xy;
  end

  // A step reads either a stored record or a flushed accumulator, never both
  always_comb
    for (int i = 0; i < MOMENT_BITS; i++) begin
      flushed[i] = read_target[i * READ_COPIES / MOMENT_BITS] ? accumulator[1][i] : accumulator[0][i];
      source[i]  = (read_from_record[i * READ_COPIES / MOMENT_BITS] && stored[i]) ||
                   (read_from_flush[i * READ_COPIES / MOMENT_BITS] && flushed[i]);
    end

  always_comb begin
    translate_offset   = '0;
    translate_subtract = 1'b1;
    if (read_from_record[0]) begin
      translate_offset = read_x_mode[0] ? read_column : {3'd0, stored.age};
    end else if (read_from_flush[0]) begin
      translate_offset   = {3'd0, flushed.age};
      translate_subtract = 1'b0;
    end
  end

  assign close_row = read_row;

  // A closing swaps the x and y sums and carries its anchor row as the age
  localparam int SWAP_BITS = 136;

  logic [SWAP_BITS-1:0] swap_x;
  logic [SWAP_BITS-1:0] swap_y;
  logic [SWAP_BITS-1:0] swapped;
  logic [31:0]          first_sum;
  logic [31:0]          square_sum;
  logic [31:0]          other_sum;
  logic [31:0]          kept_square;
  logic [7:0]           carried_age;

  assign swap_x = {source.sum_x, source.sum_xx, source.sum_y, source.sum_yy, close_row};
  assign swap_y = {source.sum_y, source.sum_yy, source.sum_x, source.sum_xx, source.age};

  always_comb
    for (int i = 0; i < SWAP_BITS; i++)
      swapped[i] = read_x_mode[i * READ_COPIES / SWAP_BITS] ? swap_x[i] : swap_y[i];

  assign {first_sum, square_sum, other_sum, kept_square, carried_age} = swapped;

  logic [31:0] first_result;
  logic [31:0] square_result;
  logic [31:0] cross_result;

  bfd_label_translate u_translate (
    .clk           (clk),
    .count         (32'(source.count)),
    .first_sum     (first_sum),
    .square_sum    (square_sum),
    .cross_sum     (source.sum_xy),
    .other_sum     (other_sum),
    .offset        (translate_offset),
    .subtract      (translate_subtract),
    .anchor_column (source.column[8:0]),
    .first_result  (first_result),
    .square_result (square_result),
    .cross_result  (cross_result)
  );

  // Fields that the translation leaves alone travel beside it; a closing
  // record carries its anchor row in place of the age. The run's own
  // pixels have dy = 0, so they join these fields alone, a stage later.
  typedef struct packed {
    logic [COUNT_BITS-1:0] count;
    logic [11:0] pair;
    logic [7:0]  age;
    logic [10:0] column;
    logic        anchored;
    logic [31:0] kept_sum;
    logic [31:0] kept_square;
  } carried_t;

  carried_t carried;
  carried_t carried_q [READ+1:FINAL];

  always_comb begin
    carried.count       = source.count;
    carried.pair        = source.pair;
    carried.age         = carried_age;
    carried.column      = source.column;
    carried.anchored    = source.anchored;
    carried.kept_sum    = other_sum;
    carried.kept_square = kept_square;
  end

  logic [11:0] own_in_count;
  logic [21:0] own_in_sum_x;
  logic [30:0] own_in_sum_xx;
  logic [11:0] own_in_peak;
  logic [10:0] own_in_start;
  moments_t    own_moments;
  moments_t    held;
  moments_t    joined;
  carried_t    carried_own;

  assign {own_in_count, own_in_sum_x, own_in_sum_xx, own_in_peak, own_in_start} = stage_own_record[READ+1];

  always_comb begin
    own_moments          = '0;
    own_moments.count    = COUNT_BITS'(own_in_count);
    own_moments.pair     = own_in_peak;
    own_moments.column   = own_in_start;
    own_moments.anchored = 1'b1;
    own_moments.sum_x    = {10'd0, own_in_sum_x};
    own_moments.sum_xx   = {1'b0, own_in_sum_xx};

    held          = '0;
    held.count    = carried_q[READ+1].count;
    held.pair     = carried_q[READ+1].pair;
    held.age      = carried_q[READ+1].age;
    held.column   = carried_q[READ+1].column;
    held.anchored = carried_q[READ+1].anchored;
    held.sum_x    = carried_q[READ+1].kept_sum;
    held.sum_xx   = carried_q[READ+1].kept_square;

    joined = combine(held, own_moments);

    carried_own             = carried_q[READ+1];
    carried_own.count       = joined.count;
    carried_own.pair        = joined.pair;
    carried_own.age         = joined.age;
    carried_own.column      = joined.column;
    carried_own.anchored    = joined.anchored;
    carried_own.kept_sum    = joined.sum_x;
    carried_own.kept_square = joined.sum_xx;
  end

  // --------------------------------------------------------------------------
  // Write-back of x sums
  // --------------------------------------------------------------------------

  // A flushed record is stored with its count modulo 2^16, and closing takes
  // SX = X1 - N*AX and SXX = X2 - 2*AX*X1 + N*AX^2 with that stored count.
  // X1 and X2 summed the exact count, so the part W = N - (N mod 2^16) is
  // taken out as X1 - W*AX and X2 - W*AX^2. X1 is then brought to SX + N*AX
  // with SX from -2^23 to 2^23-1, the value that specification 8.6 merges
  // with, and X2 follows by 2*AX times the same step.
  logic [COUNT_BITS-17:0] wrap_count_5;
  logic [10:0]            wrap_column_5;
  logic [15:0]            column_square_5;
  logic [19:0]            count_column_part_5 [3];
  logic [15:0]            sum_fix_6;
  logic [15:0]            square_part_6;
  logic [7:0]             square_high_6;
  logic [15:0]            square_fix_7;
  logic [10:0]            wrap_column_6;
  logic [26:0]            count_column_6;
  logic [10:0]            wrap_column_7;
  logic [26:0]            count_column_7;

  // N*AX is summed a stage after its three partial products, which keeps
  // the multiplier off the critical path. W*AX^2 is split the same way and
  // taken out a stage later, with the normalisation: in one stage, placed
  // across the vertical channel's two mouths, it missed by 3.3 ns at
  // global route (run 29).
  always_ff @(posedge clk) begin
    wrap_count_5        <= carried_q[READ+1].count[COUNT_BITS-1:16];
    wrap_column_5       <= carried_q[READ+1].column;
    column_square_5     <= {5'd0, carried_q[READ+1].column} * {5'd0, carried_q[READ+1].column};
    for (int part = 0; part < 3; part++)
      count_column_part_5[part] <= carried_q[READ+1].count[15:0] * 4'(carried_q[READ+1].column >> (4 * part));

    sum_fix_6      <= 16'(wrap_count_5) * 16'(wrap_column_5);
    square_part_6  <= 16'(wrap_count_5) * {8'd0, column_square_5[7:0]};
    square_high_6  <= 8'(wrap_count_5) * column_square_5[15:8];
    square_fix_7   <= square_part_6 + {square_high_6, 8'd0};
    wrap_column_6  <= wrap_column_5;
    count_column_6 <= {7'd0, count_column_part_5[0]} + {3'd0, count_column_part_5[1], 4'd0}
                      + {count_column_part_5[2][18:0], 8'd0};

    wrap_column_7  <= wrap_column_6;
    count_column_7 <= count_column_6;
  end

  carried_t    unwrapped;
  carried_t    normalised;
  logic [31:0] centred_x;
  logic [7:0]  x_step;

  always_comb begin
    unwrapped = carried_q[READ+3];
    if (stage_kind[READ+3] == STEP_FLUSH) begin
      unwrapped.kept_sum[31:16]    = carried_q[READ+3].kept_sum[31:16] - sum_fix_6;
    end
  end

  assign centred_x = carried_q[READ+4].kept_sum - {5'd0, count_column_7} + 32'h0080_0000;
  assign x_step    = centred_x[31:24];

  always_comb begin
    normalised = carried_q[READ+4];
    if (stage_kind[READ+4] == STEP_FLUSH) begin
      normalised.kept_sum[31:24]    = carried_q[READ+4].kept_sum[31:24] - x_step;
      normalised.kept_square[31:16] = carried_q[READ+4].kept_square[31:16] - square_fix_7;
      normalised.kept_square[30:25] = normalised.kept_square[30:25] - 6'(x_step[5:0] * wrap_column_7[5:0]);
    end
  end

  always_ff @(posedge clk) begin
    carried_q[READ+1] <= carried;
    carried_q[READ+2] <= stage_own[READ+1] ? carried_own : carried_q[READ+1];
    carried_q[READ+3] <= carried_q[READ+2];
    carried_q[READ+4] <= unwrapped;
    carried_q[FINAL]  <= normalised;
  end

  // --------------------------------------------------------------------------
  // Final stage: accumulate, write, close
  // --------------------------------------------------------------------------

  // Steps other than a closing leave x alone and shift y; a closing shifts x
  moments_t translated;
  moments_t closing;

  always_comb begin
    translated.count    = carried_q[FINAL].count;
    translated.pair     = carried_q[FINAL].pair;
    translated.age      = carried_q[FINAL].age;
    translated.column   = carried_q[FINAL].column;
    translated.anchored = carried_q[FINAL].anchored;
    translated.sum_xy   = cross_result;
    translated.sum_x    = carried_q[FINAL].kept_sum;
    translated.sum_xx   = carried_q[FINAL].kept_square;
    translated.sum_y    = first_result;
    translated.sum_yy   = square_result;

    closing        = translated;
    closing.sum_x  = first_result;
    closing.sum_xx = square_result;
    closing.sum_y  = carried_q[FINAL].kept_sum;
    closing.sum_yy = carried_q[FINAL].kept_square;
  end

  // One adder set serves both accumulators
  moments_t target;
  moments_t other;
  moments_t addend;
  moments_t accumulated;
  moments_t updated;

  always_comb
    for (int i = 0; i < MOMENT_BITS; i++) begin
      target[i] = final_target[i * FINAL_COPIES / MOMENT_BITS] ? accumulator[1][i] : accumulator[0][i];
      other[i]  = final_other[i * FINAL_COPIES / MOMENT_BITS] ? accumulator[1][i] : accumulator[0][i];
      addend[i] = final_merge[i * FINAL_COPIES / MOMENT_BITS] ? other[i] : translated[i];
    end

  assign accumulated = combine(target, addend);

  always_comb
    for (int i = 0; i < MOMENT_BITS; i++)
      updated[i] = final_replace[i * FINAL_COPIES / MOMENT_BITS] ? translated[i] : accumulated[i];

  genvar accumulator_index;
  generate
    for (accumulator_index = 0; accumulator_index < 2; accumulator_index = accumulator_index + 1) begin : g_accumulator
      logic accumulator_clk;

      bfd_clock_gate u_gate (
        .clk         (clk),
        .enable      (final_update[accumulator_index]),
        .scan_en     (scan_en),
        .gated_clk   (accumulator_clk)
      );

      assign accumulator_next[accumulator_index] = updated;

      moments_t accumulator_q;

      always_ff @(posedge accumulator_clk)
        accumulator_q <= accumulator_next[accumulator_index];

      assign accumulator[accumulator_index] = accumulator_q;
    end
  endgenerate

  logic [7:0] flush_row;

  assign flush_row = stage_row[FINAL][7:0] - translated.age;

  assign record_write_enable  = stage_write[FINAL];
  assign record_write_link    = stage_write_link[FINAL];
  assign record_write_address = stage_write_address[FINAL];

  always_comb begin
    if (stage_write_link[FINAL])
      record_wdata = {183'd0, stage_link_data[FINAL]};
    else
      record_wdata = {translated.sum_xy, translated.sum_yy[30:0], translated.sum_xx[30:0],
                      translated.sum_y[22:0], translated.sum_x[27:0], translated.column, flush_row,
                      translated.pair, translated.count[15:0]};
  end

  // The closed record is taken straight from the stage registers
  assign closed_valid  = final_close;
  assign closed_record = {closing.sum_xy, closing.sum_yy[30:0], closing.sum_xx[30:0],
                          closing.sum_y[22:0], closing.sum_x[23:0], closing.column,
                          closing.age, closing.pair, closing.count[15:0]};
  assign closed_row    = stage_row[FINAL] - 16'd1;

endmodule
