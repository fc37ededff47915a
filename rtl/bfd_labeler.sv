// ============================================================================
// bfd_labeler.sv : streaming run labeler with union table and records
// ============================================================================

module bfd_labeler
  import bfd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         pipe_rst_n,
  input  logic         scan_en,

  input  logic         flt_valid,
  input  logic         flt_first,
  input  logic         flt_last,
  input  logic [7:0]   flt_strength,
  input  logic [3:0]   flt_orient,
  input  logic [7:0]   cfg_threshold,
  input  logic         line_error,

  output logic         closed_valid,
  output logic [187:0] closed_record,
  output logic [15:0]  closed_row,
  output logic         label_miss,
  output logic         pixel_drop,
  output logic [5:0]   pixel_drop_count,
  output logic         row_end_hold,

  input  bist_bus_t    bist,
  output logic [7:0]   bist_fail
);

  // --------------------------------------------------------------------------
  // Pipeline reset
  // --------------------------------------------------------------------------

  // The pipeline reset reaches every register here, so each module takes a
  // local copy a cycle late and keeps its buffer tree short. The units ahead
  // are already in reset in that cycle and send nothing.
  logic pipe_rst_n_local;

  always_ff @(posedge clk or negedge rst_n_core)
    if (!rst_n_core)
      pipe_rst_n_local <= 1'b0;
    else
      pipe_rst_n_local <= pipe_rst_n;

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  logic        run_valid;
  logic        run_ready;
  logic        run_present;
  logic        run_row_end;
  logic [10:0] run_start;
  logic [10:0] run_end;
  logic [11:0] run_end_next;
  logic [11:0] run_count;
  logic [21:0] run_sum_x;
  logic [30:0] run_sum_xx;
  logic [11:0] run_peak;
  logic        open_valid;
  logic [10:0] open_first;
  logic [10:0] open_next;
  logic        scan_valid;
  logic [10:0] scan_column;

  bfd_label_runs u_runs (
    .clk           (clk),
    .rst_n_core    (rst_n_core),
    .pipe_rst_n    (pipe_rst_n),
    .scan_en       (scan_en),
    .flt_valid     (flt_valid),
    .flt_first     (flt_first),
    .flt_last      (flt_last),
    .flt_strength  (flt_strength),
    .flt_orient    (flt_orient),
    .cfg_threshold (cfg_threshold),
    .line_error    (line_error),
    .run_valid     (run_valid),
    .run_ready     (run_ready),
    .run_present   (run_present),
    .run_row_end   (run_row_end),
    .run_start     (run_start),
    .run_end       (run_end),
    .run_end_next  (run_end_next),
    .run_count     (run_count),
    .run_sum_x     (run_sum_x),
    .run_sum_xx    (run_sum_xx),
    .run_peak      (run_peak),
    .open_valid    (open_valid),
    .open_first    (open_first),
    .open_next     (open_next),
    .scan_valid    (scan_valid),
    .scan_column   (scan_column),
    .pixel_drop    (pixel_drop),
    .pixel_drop_count (pixel_drop_count),
    .row_end_hold  (row_end_hold)
  );

  // --------------------------------------------------------------------------
  // Label line
  // --------------------------------------------------------------------------

  logic        row_start;
  logic [11:0] row_start_extent;
  logic [1:0]  row_tag;

  logic        reader_request;
  logic        reader_grant;
  logic [8:0]  reader_address;
  logic        writer_request;
  logic [8:0]  writer_address;
  logic [63:0] writer_data;
  logic [63:0] line_rdata;
  logic [9:0]  words_issued;
  logic [9:0]  words_total;
  logic [63:0] row_blocks;

  logic        event_valid;
  logic        event_ready;
  logic [1:0]  event_kind;
  logic [11:0] event_column;
  logic [8:0]  event_label;
  logic        event_end_known;
  logic [10:0] event_end_column;
  logic [11:0] reader_position;

  // The writer only trails the reader, so it takes the port first
  assign reader_grant = reader_request && !writer_request;

  bfd_sram_1p512x64 u_ll (
    .clk       (clk),
    .enable    (writer_request || reader_grant),
    .write     (writer_request),
    .addr      (writer_request ? writer_address : reader_address),
    .wdata     (writer_data),
    .rdata     (line_rdata),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  bfd_label_reader u_reader (
    .clk          (clk),
    .rst_n_core   (rst_n_core),
    .pipe_rst_n   (pipe_rst_n),
    .scan_en      (scan_en),
    .start        (row_start),
    .start_extent (row_start_extent),
    .start_blocks (row_blocks),
    .line_request (reader_request),
    .line_grant   (reader_grant),
    .line_address (reader_address),
    .line_rdata   (line_rdata),
    .event_valid  (event_valid),
    .event_ready  (event_ready),
    .event_kind   (event_kind),
    .event_column (event_column),
    .event_label  (event_label),
    .event_end_known  (event_end_known),
    .event_end_column (event_end_column),
    .position     (reader_position),
    .words_issued (words_issued),
    .words_total  (words_total)
  );

  // --------------------------------------------------------------------------
  // Union table
  // --------------------------------------------------------------------------

  // Entry: bits 8:0 parent, 10:9 kind (0 live root, 1 alias, 2 closed),
  // 12:11 row of the root's last pixels modulo 4, 15:13 zero.

  logic        union_read_enable;
  logic [8:0]  union_read_address;
  logic [15:0] union_rdata;
  logic [12:0] union_read_data;
  logic        union_write_enable;
  logic [8:0]  union_write_address;
  logic [15:0] union_write_data;

  logic        merge_union_write;
  logic [8:0]  merge_union_address;
  logic [15:0] merge_union_data;
  logic        resolver_union_request;
  logic [8:0]  resolver_union_address;
  logic [15:0] resolver_union_data;
  logic        resolver_union_grant;

  // Merge writes leave from registers a cycle after the decision; the
  // resolver sees the decision itself on the alias and written strobes.
  logic        merge_write_q;
  logic [8:0]  merge_address_q;
  logic [15:0] merge_data_q;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core)
      merge_write_q <= 1'b0;
    else if (!pipe_rst_n_local)
      merge_write_q <= 1'b0;
    else
      merge_write_q <= merge_union_write;
  end

  always_ff @(posedge clk) begin
    merge_address_q <= merge_union_address;
    merge_data_q    <= merge_union_data;
  end

  assign resolver_union_grant = resolver_union_request && !merge_write_q;
  assign union_write_enable   = merge_write_q || resolver_union_request;
  assign union_write_address  = merge_write_q ? merge_address_q : resolver_union_address;
  assign union_write_data     = merge_write_q ? merge_data_q : resolver_union_data;

  bfd_sram_2p512x16 u_ut (
    .clk          (clk),
    .read_enable  (union_read_enable),
    .read_addr    (union_read_address),
    .rdata        (union_rdata),
    .write_enable (union_write_enable),
    .write_addr   (union_write_address),
    .wdata        (union_write_data),
    .bist         (bist),
    .bist_fail    (bist_fail[1])
  );

  // The two ports have no conflict handling: a write to the address being
  // read, in the read's cycle or the next, replaces the macro's data. A
  // merge write in the cycle the data is used was decided in the cycle
  // before, which the resolver did not see, so it is bypassed as well.
  logic        forward_read;
  logic [8:0]  forward_address;
  logic [8:0]  data_address;
  logic        late_hit;
  logic        forward_write;
  logic [8:0]  forward_write_address;
  logic [12:0] forward_data;
  logic        forward_hit_q;
  logic [12:0] forward_data_q;
  logic [12:0] union_rdata_q;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      forward_read  <= 1'b0;
      forward_hit_q <= 1'b0;
    end else if (!pipe_rst_n_local) begin
      forward_read  <= 1'b0;
      forward_hit_q <= 1'b0;
    end else begin
      forward_read  <= union_read_enable;
      forward_hit_q <= forward_read &&
                       ((forward_write && forward_write_address == forward_address) ||
                        (union_write_enable && union_write_address == forward_address));
    end
  end

  always_ff @(posedge clk) begin
    forward_address       <= union_read_address;
    data_address          <= forward_address;
    forward_write         <= union_write_enable;
    forward_write_address <= union_write_address;
    forward_data          <= union_write_data[12:0];
    if (union_write_enable && union_write_address == forward_address)
      forward_data_q <= union_write_data[12:0];
    else
      forward_data_q <= forward_data[12:0];
    if (forward_read)
      union_rdata_q <= union_rdata[12:0];
  end

  assign late_hit        = merge_write_q && merge_address_q == data_address;
  assign union_read_data = late_hit ? merge_data_q[12:0] : forward_hit_q ? forward_data_q : union_rdata_q;

  // --------------------------------------------------------------------------
  // Resolver
  // --------------------------------------------------------------------------

  logic        close_valid;
  logic [8:0]  close_label;
  logic        close_ready;
  logic        alias_valid;
  logic [8:0]  alias_label;
  logic [8:0]  alias_parent;
  logic        alias_parent_written;
  logic        written_valid;
  logic [8:0]  written_label;
  logic        head_valid;
  logic [10:0] head_start;
  logic [11:0] head_end_next;
  logic        head_end_known;
  logic [8:0]  head_root;
  logic        head_written;
  logic        head_touched;
  logic        head_pop;
  logic        head_touch;
  logic [11:0] frontier;
  logic        previous_done;

  bfd_label_resolver u_resolver (
    .clk                  (clk),
    .rst_n_core           (rst_n_core),
    .pipe_rst_n           (pipe_rst_n),
    .scan_en              (scan_en),
    .start                (row_start),
    .row_tag              (row_tag),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_kind           (event_kind),
    .event_column         (event_column),
    .event_label          (event_label),
    .event_end_known      (event_end_known),
    .event_end_column     (event_end_column),
    .reader_position      (reader_position),
    .union_read_enable    (union_read_enable),
    .union_read_address   (union_read_address),
    .union_read_data      (union_read_data),
    .union_write_request  (resolver_union_request),
    .union_write_address  (resolver_union_address),
    .union_write_data     (resolver_union_data),
    .union_write_grant    (resolver_union_grant),
    .close_valid          (close_valid),
    .close_label          (close_label),
    .close_ready          (close_ready),
    .alias_valid          (alias_valid),
    .alias_label          (alias_label),
    .alias_parent         (alias_parent),
    .alias_parent_written (alias_parent_written),
    .written_valid        (written_valid),
    .written_label        (written_label),
    .head_valid           (head_valid),
    .head_start           (head_start),
    .head_end_next        (head_end_next),
    .head_end_known       (head_end_known),
    .head_root            (head_root),
    .head_written         (head_written),
    .head_touched         (head_touched),
    .head_pop             (head_pop),
    .head_touch           (head_touch),
    .frontier             (frontier),
    .previous_done        (previous_done)
  );

  // --------------------------------------------------------------------------
  // Merge rule and row control
  // --------------------------------------------------------------------------

  logic        write_valid;
  logic        write_ready;
  logic [1:0]  write_kind;
  logic [10:0] write_start;
  logic [10:0] write_end;
  logic        write_labelled;
  logic [8:0]  write_label;
  logic [11:0] row_extent;
  logic        write_idle;

  logic        merge_op_valid;
  logic [2:0]  merge_op_kind;
  logic [8:0]  merge_op_label;
  logic        merge_op_accumulator;
  logic        merge_op_own;
  logic        merge_op_append;
  logic [8:0]  merge_op_append_label;
  logic        merge_op_flush;
  logic [8:0]  merge_op_flush_label;
  logic        merge_op_flush_accumulator;
  logic        op_ready;

  logic        free_valid;
  logic [8:0]  free_label;
  logic        free_pop;

  assign close_ready = op_ready && !merge_op_valid;

  bfd_label_merge u_merge (
    .clk                  (clk),
    .rst_n_core           (rst_n_core),
    .pipe_rst_n           (pipe_rst_n),
    .run_valid            (run_valid),
    .run_ready            (run_ready),
    .run_present          (run_present),
    .run_row_end          (run_row_end),
    .run_start            (run_start),
    .run_end              (run_end),
    .run_end_next         (run_end_next),
    .open_valid           (open_valid),
    .open_first           (open_first),
    .open_next            (open_next),
    .scan_valid           (scan_valid),
    .scan_column          (scan_column),
    .head_valid           (head_valid),
    .head_start           (head_start),
    .head_end_next        (head_end_next),
    .head_end_known       (head_end_known),
    .head_root            (head_root),
    .head_written         (head_written),
    .head_touched         (head_touched),
    .head_pop             (head_pop),
    .head_touch           (head_touch),
    .frontier             (frontier),
    .previous_done        (previous_done),
    .write_valid          (write_valid),
    .write_ready          (write_ready),
    .write_kind           (write_kind),
    .write_start          (write_start),
    .write_end            (write_end),
    .write_labelled       (write_labelled),
    .write_label          (write_label),
    .row_extent           (row_extent),
    .write_idle           (write_idle),
    .union_write_enable   (merge_union_write),
    .union_write_address  (merge_union_address),
    .union_write_data     (merge_union_data),
    .alias_valid          (alias_valid),
    .alias_label          (alias_label),
    .alias_parent         (alias_parent),
    .alias_parent_written (alias_parent_written),
    .written_valid        (written_valid),
    .written_label        (written_label),
    .op_valid             (merge_op_valid),
    .op_ready             (op_ready),
    .op_kind              (merge_op_kind),
    .op_label             (merge_op_label),
    .op_accumulator       (merge_op_accumulator),
    .op_own               (merge_op_own),
    .op_append            (merge_op_append),
    .op_append_label      (merge_op_append_label),
    .op_flush             (merge_op_flush),
    .op_flush_label       (merge_op_flush_label),
    .op_flush_accumulator (merge_op_flush_accumulator),
    .free_valid           (free_valid),
    .free_label           (free_label),
    .free_pop             (free_pop),
    .close_accepted       (close_valid && close_ready),
    .row_start            (row_start),
    .row_start_extent     (row_start_extent),
    .row_tag              (row_tag),
    .label_miss           (label_miss)
  );

  bfd_label_writer u_writer (
    .clk                 (clk),
    .rst_n_core          (rst_n_core),
    .pipe_rst_n          (pipe_rst_n),
    .row_start           (row_start),
    .event_valid         (write_valid),
    .event_ready         (write_ready),
    .event_kind          (write_kind),
    .event_start         (write_start),
    .event_end           (write_end),
    .event_labelled      (write_labelled),
    .event_label         (write_label),
    .line_request        (writer_request),
    .line_address        (writer_address),
    .line_wdata          (writer_data),
    .reader_words_issued (words_issued),
    .reader_words_total  (words_total),
    .row_extent          (row_extent),
    .row_blocks          (row_blocks),
    .idle                (write_idle)
  );

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  logic         record_read_enable;
  logic         record_read_link;
  logic [8:0]   record_read_address;
  logic [191:0] record_rdata;
  logic         record_write_enable;
  logic         record_write_link;
  logic [8:0]   record_write_address;
  logic [191:0] record_wdata;

  bfd_label_records u_records (
    .clk                  (clk),
    .rst_n_core           (rst_n_core),
    .pipe_rst_n           (pipe_rst_n),
    .scan_en              (scan_en),
    .op_valid             (merge_op_valid || close_valid),
    .op_ready             (op_ready),
    .op_kind              (merge_op_valid ? merge_op_kind : 3'd6),
    .op_label             (merge_op_valid ? merge_op_label : close_label),
    .op_accumulator       (merge_op_accumulator),
    .op_own               (merge_op_valid && merge_op_own),
    .own_count            (run_count),
    .own_sum_x            (run_sum_x),
    .own_sum_xx           (run_sum_xx),
    .own_peak             (run_peak),
    .own_start            (run_start),
    .op_append            (merge_op_valid ? merge_op_append : 1'b1),
    .op_append_label      (merge_op_valid ? merge_op_append_label : close_label),
    .op_flush             (merge_op_valid && merge_op_flush),
    .op_flush_label       (merge_op_flush_label),
    .op_flush_accumulator (merge_op_flush_accumulator),
    .free_valid           (free_valid),
    .free_label           (free_label),
    .free_pop             (free_pop),
    .record_read_enable   (record_read_enable),
    .record_read_link     (record_read_link),
    .record_read_address  (record_read_address),
    .record_rdata         (record_rdata),
    .record_write_enable  (record_write_enable),
    .record_write_link    (record_write_link),
    .record_write_address (record_write_address),
    .record_wdata         (record_wdata),
    .closed_valid         (closed_valid),
    .closed_record        (closed_record),
    .closed_row           (closed_row)
  );

  // A list link lives in the first word of a dead label's record
  bfd_sram_2p512x32 u_rec0 (
    .clk          (clk),
    .read_enable  (record_read_enable),
    .read_addr    (record_read_address),
    .rdata        (record_rdata[31:0]),
    .write_enable (record_write_enable),
    .write_addr   (record_write_address),
    .wdata        (record_wdata[31:0]),
    .bist         (bist),
    .bist_fail    (bist_fail[2])
  );

  bfd_sram_2p512x32 u_rec1 (
    .clk          (clk),
    .read_enable  (record_read_enable && !record_read_link),
    .read_addr    (record_read_address),
    .rdata        (record_rdata[63:32]),
    .write_enable (record_write_enable && !record_write_link),
    .write_addr   (record_write_address),
    .wdata        (record_wdata[63:32]),
    .bist         (bist),
    .bist_fail    (bist_fail[3])
  );

  bfd_sram_2p512x32 u_rec2 (
    .clk          (clk),
    .read_enable  (record_read_enable && !record_read_link),
    .read_addr    (record_read_address),
    .rdata        (record_rdata[95:64]),
    .write_enable (record_write_enable && !record_write_link),
    .write_addr   (record_write_address),
    .wdata        (record_wdata[95:64]),
    .bist         (bist),
    .bist_fail    (bist_fail[4])
  );

  bfd_sram_2p512x32 u_rec3 (
    .clk          (clk),
    .read_enable  (record_read_enable && !record_read_link),
    .read_addr    (record_read_address),
    .rdata        (record_rdata[127:96]),
    .write_enable (record_write_enable && !record_write_link),
    .write_addr   (record_write_address),
    .wdata        (record_wdata[127:96]),
    .bist         (bist),
    .bist_fail    (bist_fail[5])
  );

  bfd_sram_2p512x32 u_rec4 (
    .clk          (clk),
    .read_enable  (record_read_enable && !record_read_link),
    .read_addr    (record_read_address),
    .rdata        (record_rdata[159:128]),
    .write_enable (record_write_enable && !record_write_link),
    .write_addr   (record_write_address),
    .wdata        (record_wdata[159:128]),
    .bist         (bist),
    .bist_fail    (bist_fail[6])
  );

  bfd_sram_2p512x32 u_rec5 (
    .clk          (clk),
    .read_enable  (record_read_enable && !record_read_link),
    .read_addr    (record_read_address),
    .rdata        (record_rdata[191:160]),
    .write_enable (record_write_enable && !record_write_link),
    .write_addr   (record_write_address),
    .wdata        (record_wdata[191:160]),
    .bist         (bist),
    .bist_fail    (bist_fail[7])
  );

endmodule
