// Farmington-OGM top

module ogm #(
  parameter int STACK_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // Field stream
  input  logic         fld_valid,
  input  logic [159:0] fld_data,
  output logic         fld_ready,

  // Register ring
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,

  // AXI4 write
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:0]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // Completion
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,

  // Chunk refill
  input  logic         chk_valid,
  output logic         chk_ready,
  input  logic [63:0]  chk_data,

  // Pass-through
  input  logic [575:0] pt_in,
  output logic [575:0] pt_out,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  localparam int OVERLAP_CYCLES = 24;

  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic either_rst_n;
  logic overlap_n;
  logic both_rst;
  logic overlap_sync;
  logic [OVERLAP_CYCLES-1:0] overlap_run;
  logic full_reset;
  logic full_rst_n;
  logic drain_busy;
  logic core_hold_next;
  logic core_hold_n;
  logic rst_n;

  // Pipeline control
  logic advance;
  logic comb_hold;
  logic alloc_hold;
  logic pend_hold;
  logic cpl_hold;

  // Field slice to lookup
  logic         record_valid;
  logic [159:0] record_data;
  logic         record_ready;
  logic         slice_ready;

  // Ring to core
  logic [12:0] chunk_size;
  logic        tbl_valid;
  logic        tbl_is_type;
  logic [9:0]  tbl_index;
  logic [33:0] tbl_data;
  logic        tbl_take;
  logic [31:0] stat_messages;
  logic [31:0] stat_slow;
  logic [9:0]  stat_chunks;

  // Lookup to stage 3
  logic         s3_valid;
  logic [127:0] s3_payload;
  logic [12:0]  s3_length;
  logic [2:0]   s3_wire;
  logic         s3_open;
  logic         s3_close;
  logic         s3_eom;
  logic         s3_last;
  logic [11:0]  s3_field;
  logic [4:0]   s3_level;
  logic [STACK_DEPTH:0] s3_level_select;
  logic         s3_beat;
  logic [2:0]   s3_kind;
  logic [11:0]  s3_slot;
  logic [1:0]   s3_width;
  logic [5:0]   s3_presence_bit;
  logic         s3_unknown;
  logic [12:0]  s3_type_size;
  logic [1:0]   s3_type_align;

  // Lane requests
  logic         data_valid;
  logic [47:4]  data_addr;
  logic [127:0] data_bytes;
  logic [15:0]  data_mask;
  logic         slot_valid;
  logic [47:3]  slot_addr;
  logic [63:0]  slot_word;
  logic         pres_valid;
  logic [47:3]  pres_addr;
  logic [63:0]  pres_word;
  logic         flush;
  logic         msg_push;
  logic [47:0]  msg_root;
  logic [31:0]  msg_length;
  logic [15:0]  msg_status;

  // Closed lines
  logic         line_valid;
  logic         line_ready;
  logic         line_marker;
  logic [47:6]  line_addr;
  logic [511:0] line_data;
  logic [63:0]  line_strb;
  logic         msg_done;
  logic         msg_write_error;

  // Stage 3 internals
  logic [47:3] top_addr;
  logic [63:0] top_presence;
  logic        top_run_valid;
  logic [11:0] top_run_field;
  logic [11:3] top_run_slot;
  logic [7:0]  top_run_first;
  logic [7:0]  top_run_last;
  logic [8:0]  top_run_count;
  logic        stk_push;
  logic [47:3] stk_push_addr;
  logic        stk_presence_set;
  logic        stk_run_write;
  logic        stk_run_valid_new;
  logic [11:0] stk_run_field_new;
  logic [11:3] stk_run_slot_new;
  logic [7:0]  stk_run_first_new;
  logic [7:0]  stk_run_last_new;
  logic [8:0]  stk_run_count_new;
  logic        run_overflow;
  logic        run_pending;
  logic        msg_discard;
  logic        bld_start;
  logic [47:3] rec_slot_addr;
  logic        bld_alloc;
  logic [8:0]  bld_count;
  logic        chunk_ready;
  logic [47:4] bld_alloc_addr;
  logic        bld_alloc_large;
  logic        bld_slot_valid;
  logic [47:3] bld_slot_addr;
  logic [63:0] bld_slot_word;
  logic        bld_flush;

  // Port handshakes before the reset gate
  logic fld_ready_q;
  logic chk_ready_q;
  logic cpl_valid_q;

  // Synchronize resets
  ogm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  ogm_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // Catch the overlap of the two reset pins
  // The pins meet only at the clear of a reset synchronizer, so no data pin
  // sees them unsynchronized. Its release adds two or three cycles to the
  // overlap that the shift register times.
  assign either_rst_n = core_rst_n | ring_rst_n;

  ogm_reset_sync u_overlap_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (overlap_n)
  );

  assign both_rst = ~overlap_n;

  // Resample the asynchronous assertion
  ogm_sync u_overlap_sync (
    .clk (core_clk),
    .d   (both_rst),
    .q   (overlap_sync)
  );

  // Time the overlap with a shift register rather than a counter, because the
  // two resets overlap from power-up and these flops have no reset to start a
  // count from.
  always_ff @(posedge core_clk) begin
    overlap_run <= overlap_sync ? {overlap_run[OVERLAP_CYCLES-2:0], 1'b1} : '0;
  end

  // Reset the AXI unit after a long overlap, until the core leaves reset
  always_ff @(posedge core_clk) begin
    full_reset <= overlap_run[OVERLAP_CYCLES-1] | (full_reset & ~core_rst_sync_n);
  end

  assign full_rst_n = ~full_reset;

  // Hold the core in reset through the AXI drain and the AXI reset
  assign core_hold_next = core_rst_sync_n & full_rst_n & ~drain_busy;

  always_ff @(posedge core_clk) begin
    core_hold_n <= core_hold_next;
  end

  assign rst_n = core_hold_n;

  // Combine pipeline holds
  assign advance = ~(comb_hold | alloc_hold | pend_hold | cpl_hold);

  // Gate handshake outputs with the raw reset
  assign fld_ready = fld_ready_q & core_rst_n;
  assign chk_ready = chk_ready_q & core_rst_n;
  assign cpl_valid = cpl_valid_q & core_rst_n;

  // Leave scan outputs to the flow
  assign scan_out = 16'd0;

  // Field slice
  assign record_ready = slice_ready & advance;

  ogm_field_in u_field_in (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .fld_valid (fld_valid),
    .fld_data  (fld_data),
    .fld_ready (fld_ready_q),
    .out_valid (record_valid),
    .out_data  (record_data),
    .out_ready (record_ready)
  );

  // Lookup
  ogm_lookup #(
    .STACK_DEPTH (STACK_DEPTH)
  ) u_lookup (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .in_valid        (record_valid),
    .in_data         (record_data),
    .in_ready        (slice_ready),
    .tbl_valid       (tbl_valid),
    .tbl_is_type     (tbl_is_type),
    .tbl_index       (tbl_index),
    .tbl_data        (tbl_data),
    .tbl_take        (tbl_take),
    .s3_valid        (s3_valid),
    .s3_payload      (s3_payload),
    .s3_length       (s3_length),
    .s3_wire         (s3_wire),
    .s3_open         (s3_open),
    .s3_close        (s3_close),
    .s3_eom          (s3_eom),
    .s3_last         (s3_last),
    .s3_field        (s3_field),
    .s3_level        (s3_level),
    .s3_level_select (s3_level_select),
    .s3_beat         (s3_beat),
    .s3_kind         (s3_kind),
    .s3_slot         (s3_slot),
    .s3_width        (s3_width),
    .s3_presence_bit (s3_presence_bit),
    .s3_unknown      (s3_unknown),
    .s3_type_size    (s3_type_size),
    .s3_type_align   (s3_type_align)
  );

  // Object stack
  ogm_stack #(
    .STACK_DEPTH (STACK_DEPTH)
  ) u_stack (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .s3_level_select   (s3_level_select),
    .s3_presence_bit   (s3_presence_bit),
    .stk_push          (stk_push),
    .stk_push_addr     (stk_push_addr),
    .stk_presence_set  (stk_presence_set),
    .stk_run_write     (stk_run_write),
    .stk_run_valid_new (stk_run_valid_new),
    .stk_run_field_new (stk_run_field_new),
    .stk_run_slot_new  (stk_run_slot_new),
    .stk_run_first_new (stk_run_first_new),
    .stk_run_last_new  (stk_run_last_new),
    .stk_run_count_new (stk_run_count_new),
    .top_addr          (top_addr),
    .top_presence      (top_presence),
    .top_run_valid     (top_run_valid),
    .top_run_field     (top_run_field),
    .top_run_slot      (top_run_slot),
    .top_run_first     (top_run_first),
    .top_run_last      (top_run_last),
    .top_run_count     (top_run_count)
  );

  // Allocator and lane requests
  ogm_alloc #(
    .STACK_DEPTH (STACK_DEPTH)
  ) u_alloc (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .chunk_size       (chunk_size),
    .chk_valid        (chk_valid),
    .chk_data         (chk_data),
    .chk_ready        (chk_ready_q),
    .stat_chunks      (stat_chunks),
    .alloc_hold       (alloc_hold),
    .s3_valid         (s3_valid),
    .s3_payload       (s3_payload),
    .s3_length        (s3_length),
    .s3_wire          (s3_wire),
    .s3_open          (s3_open),
    .s3_close         (s3_close),
    .s3_eom           (s3_eom),
    .s3_last          (s3_last),
    .s3_level         (s3_level),
    .s3_beat          (s3_beat),
    .s3_kind          (s3_kind),
    .s3_slot          (s3_slot),
    .s3_width         (s3_width),
    .s3_presence_bit  (s3_presence_bit),
    .s3_unknown       (s3_unknown),
    .s3_type_size     (s3_type_size),
    .s3_type_align    (s3_type_align),
    .top_addr         (top_addr),
    .top_presence     (top_presence),
    .stk_push         (stk_push),
    .stk_push_addr    (stk_push_addr),
    .stk_presence_set (stk_presence_set),
    .run_overflow     (run_overflow),
    .run_pending      (run_pending),
    .msg_discard      (msg_discard),
    .bld_start        (bld_start),
    .rec_slot_addr    (rec_slot_addr),
    .bld_active       (pend_hold),
    .bld_alloc        (bld_alloc),
    .bld_count        (bld_count),
    .chunk_ready      (chunk_ready),
    .bld_alloc_addr   (bld_alloc_addr),
    .bld_alloc_large  (bld_alloc_large),
    .bld_slot_valid   (bld_slot_valid),
    .bld_slot_addr    (bld_slot_addr),
    .bld_slot_word    (bld_slot_word),
    .bld_flush        (bld_flush),
    .data_valid       (data_valid),
    .data_addr        (data_addr),
    .data_bytes       (data_bytes),
    .data_mask        (data_mask),
    .slot_valid       (slot_valid),
    .slot_addr        (slot_addr),
    .slot_word        (slot_word),
    .pres_valid       (pres_valid),
    .pres_addr        (pres_addr),
    .pres_word        (pres_word),
    .flush            (flush),
    .msg_push         (msg_push),
    .msg_root         (msg_root),
    .msg_length       (msg_length),
    .msg_status       (msg_status)
  );

  // Repeated fields
  ogm_pending u_pending (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .comb_hold         (comb_hold),
    .cpl_hold          (cpl_hold),
    .s3_valid          (s3_valid),
    .s3_open           (s3_open),
    .s3_close          (s3_close),
    .s3_eom            (s3_eom),
    .s3_beat           (s3_beat),
    .s3_kind           (s3_kind),
    .s3_level          (s3_level),
    .s3_field          (s3_field),
    .s3_slot           (s3_slot),
    .top_addr          (top_addr),
    .top_run_valid     (top_run_valid),
    .top_run_field     (top_run_field),
    .top_run_slot      (top_run_slot),
    .top_run_first     (top_run_first),
    .top_run_last      (top_run_last),
    .top_run_count     (top_run_count),
    .stk_run_write     (stk_run_write),
    .stk_run_valid_new (stk_run_valid_new),
    .stk_run_field_new (stk_run_field_new),
    .stk_run_slot_new  (stk_run_slot_new),
    .stk_run_first_new (stk_run_first_new),
    .stk_run_last_new  (stk_run_last_new),
    .stk_run_count_new (stk_run_count_new),
    .msg_discard       (msg_discard),
    .bld_start         (bld_start),
    .rec_slot_addr     (rec_slot_addr),
    .run_overflow      (run_overflow),
    .run_pending       (run_pending),
    .bld_alloc         (bld_alloc),
    .bld_count         (bld_count),
    .chunk_ready       (chunk_ready),
    .bld_alloc_addr    (bld_alloc_addr),
    .bld_alloc_large   (bld_alloc_large),
    .lane_data_low     (data_bytes[63:0]),
    .lane_slot_word    (slot_word),
    .pend_hold         (pend_hold),
    .bld_slot_valid    (bld_slot_valid),
    .bld_slot_addr     (bld_slot_addr),
    .bld_slot_word     (bld_slot_word),
    .bld_flush         (bld_flush)
  );

  // Write combiner
  ogm_combine u_combine (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .data_valid  (data_valid),
    .data_addr   (data_addr),
    .data_bytes  (data_bytes),
    .data_mask   (data_mask),
    .slot_valid  (slot_valid),
    .slot_addr   (slot_addr),
    .slot_word   (slot_word),
    .pres_valid  (pres_valid),
    .pres_addr   (pres_addr),
    .pres_word   (pres_word),
    .flush       (flush),
    .comb_hold   (comb_hold),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_marker (line_marker),
    .line_addr   (line_addr),
    .line_data   (line_data),
    .line_strb   (line_strb)
  );

  // AXI write channels
  ogm_axi_wr u_axi_wr (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .rst_n_next      (core_hold_next),
    .full_rst_n      (full_rst_n),
    .scan_en         (scan_en),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_marker     (line_marker),
    .line_addr       (line_addr),
    .line_data       (line_data),
    .line_strb       (line_strb),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bresp       (axi_bresp),
    .axi_bready      (axi_bready),
    .msg_done        (msg_done),
    .msg_write_error (msg_write_error),
    .drain_busy      (drain_busy)
  );

  // Completion queue
  ogm_complete u_complete (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .msg_push        (msg_push),
    .msg_root        (msg_root),
    .msg_length      (msg_length),
    .msg_status      (msg_status),
    .cpl_hold        (cpl_hold),
    .msg_done        (msg_done),
    .msg_write_error (msg_write_error),
    .cpl_valid       (cpl_valid_q),
    .cpl_data        (cpl_data),
    .cpl_ready       (cpl_ready),
    .stat_messages   (stat_messages),
    .stat_slow       (stat_slow)
  );

  // Register ring
  ogm_ring u_ring (
    .core_clk        (core_clk),
    .core_rst_n_sync (rst_n),
    .chunk_size      (chunk_size),
    .tbl_valid       (tbl_valid),
    .tbl_is_type     (tbl_is_type),
    .tbl_index       (tbl_index),
    .tbl_data        (tbl_data),
    .tbl_take        (tbl_take),
    .stat_messages   (stat_messages),
    .stat_slow       (stat_slow),
    .stat_chunks     (stat_chunks),
    .ring_clk        (ring_clk),
    .ring_rst_n_sync (ring_rst_sync_n),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame)
  );

  // Pass-through stages
  logic [575:0] pt_middle;

  ogm_passthru u_passthru_in (
    .clk (core_clk),
    .d   (pt_in),
    .q   (pt_middle)
  );

  ogm_passthru u_passthru_out (
    .clk (core_clk),
    .d   (pt_middle),
    .q   (pt_out)
  );

endmodule
