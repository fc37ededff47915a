// ============================================================================
// bfd_overlay.sv : rate buffer, timed release and DDR overlay output
// ============================================================================

module bfd_overlay #(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n_core,
  input  logic       pipe_rst_n,
  input  logic       scan_en,
  input  logic [4:0] cycle_count,
  input  logic [1:0] ovl_phase,
  input  logic       ovl_div,
  input  logic       ovl_rst_n,
  input  logic       flt_valid,
  input  logic       flt_first,
  input  logic [7:0] flt_strength,
  input  logic [4:0] flt_stamp,
  output logic       ovl_pop,
  output logic [7:0] ovl_data,
  output logic       ovl_valid,
  output logic       ovl_line_start
);

  // A value leaves the buffer RELEASE_DELAY cycles after its pixel became
  // visible at the FIFO output. With the FIFO write, the two-stage pointer
  // synchronizer, the slot registers and the forwarded clock this puts the
  // sampling ovl_clk edge 30.1 to 32.1 cycles after the det_clk edge.
  localparam logic [6:0] RELEASE_DELAY = 7'd24;

  // ==========================================================================
  // Rate buffer (clk)
  // ==========================================================================

  // Ages arrive modulo 32 and are at most 25 cycles. Each value is stamped
  // again from a 7-bit clock, which no wait in the buffer can wrap.
  logic [6:0]  release_clock;
  logic [4:0]  arrival_age;
  logic [6:0]  arrival_stamp;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        empty;
  logic        full;
  logic        push;
  logic        pop;
  logic        due;
  logic [15:0] entries [DEPTH];
  logic [15:0] head;
  logic [6:0]  head_age;

  assign empty         = (write_pointer == read_pointer);
  assign full          = (write_pointer == {~read_pointer[4], read_pointer[3:0]});
  assign push          = flt_valid & ~full;
  assign arrival_age   = cycle_count - flt_stamp;
  assign arrival_stamp = release_clock - {2'd0, arrival_age};

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      release_clock <= 7'd0;
    end else begin
      release_clock <= release_clock + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(flt_valid && full));
    assert (!flt_valid || (arrival_age <= 5'd25));
  end

  genvar entry_index;
  generate
    for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin : g_entry
      logic        entry_clk;
      logic [15:0] entry;

      bfd_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & (write_pointer[3:0] == 4'(entry_index))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= {arrival_stamp, flt_first, flt_strength};
      end

      assign entries[entry_index] = entry;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  assign head     = entries[read_pointer[3:0]];
  assign head_age = release_clock - head[15:9];
  assign due      = ~empty & (head_age >= RELEASE_DELAY);

  // Slot B of an ovl_div period is filled in its phase 0 cycle, slot A of
  // the next period in the phase 1 cycle, and phase 2 fills nothing
  assign pop     = due & (ovl_phase != 2'd2);
  assign ovl_pop = pop;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
    end else if (!pipe_rst_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot staging
  // --------------------------------------------------------------------------

  logic [9:0] slot_value;
  logic [9:0] stage_a;
  logic [9:0] stage_b;
  logic       stage_a_clk;
  logic       stage_b_clk;

  assign slot_value = due ? {1'b1, head[8], head[7:0]} : 10'd0;

  bfd_clock_gate u_stage_a_gate (
    .clk       (clk),
    .enable    (ovl_phase == 2'd1),
    .scan_en   (scan_en),
    .gated_clk (stage_a_clk)
  );

  bfd_clock_gate u_stage_b_gate (
    .clk       (clk),
    .enable    (ovl_phase == 2'd0),
    .scan_en   (scan_en),
    .gated_clk (stage_b_clk)
  );

  always_ff @(posedge stage_a_clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      stage_a <= 10'd0;
    end else begin
      stage_a <= slot_value;
    end
  end

  always_ff @(posedge stage_b_clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      stage_b <= 10'd0;
    end else begin
      stage_b <= slot_value;
    end
  end

  // ==========================================================================
  // Output registers (ovl_div, both edges)
  // ==========================================================================

  // stage_b is taken half a clk period after it is loaded and stage_a one
  // period after; neither changes on the edge that samples it
  logic [9:0] slot_a;
  logic [9:0] slot_b;
  logic [9:0] slot_out;

  always_ff @(posedge ovl_div or negedge ovl_rst_n) begin
    if (!ovl_rst_n) begin
      slot_a <= 10'd0;
    end else begin
      slot_a <= stage_a;
    end
  end

  always_ff @(negedge ovl_div or negedge ovl_rst_n) begin
    if (!ovl_rst_n) begin
      slot_b <= 10'd0;
    end else begin
      slot_b <= stage_b;
    end
  end

  // Slot A while ovl_div is high, slot B while it is low
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_slot_mux
      bfd_clock_mux u_mux (
        .in0    (slot_b[bit_index]),
        .in1    (slot_a[bit_index]),
        .select (ovl_div),
        .muxed  (slot_out[bit_index])
      );
    end
  endgenerate

  assign ovl_valid      = slot_out[9];
  assign ovl_line_start = slot_out[8];
  assign ovl_data       = slot_out[7:0];

endmodule
