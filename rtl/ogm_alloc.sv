// Bump allocator and lane requests

module ogm_alloc #(
  parameter int STACK_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [12:0]  chunk_size,

  // Chunk refill
  input  logic         chk_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  chk_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         chk_ready,
  output logic [9:0]   stat_chunks,
  output logic         alloc_hold,

  // Record in stage 3
  input  logic         s3_valid,
  input  logic [127:0] s3_payload,
  input  logic [12:0]  s3_length,
  input  logic [2:0]   s3_wire,
  input  logic         s3_open,
  input  logic         s3_close,
  input  logic         s3_eom,
  input  logic         s3_last,
  input  logic [4:0]   s3_level,
  input  logic         s3_beat,
  input  logic [2:0]   s3_kind,
  input  logic [11:0]  s3_slot,
  input  logic [1:0]   s3_width,
  input  logic [5:0]   s3_presence_bit,
  input  logic         s3_unknown,
  input  logic [12:0]  s3_type_size,
  input  logic [1:0]   s3_type_align,

  // Object stack
  input  logic [47:3]  top_addr,
  input  logic [63:0]  top_presence,
  output logic         stk_push,
  output logic [47:3]  stk_push_addr,
  output logic         stk_presence_set,

  // Runs and array build
  input  logic         run_overflow,
  input  logic         run_pending,
  output logic         msg_discard,
  output logic         bld_start,
  output logic [47:3]  rec_slot_addr,
  input  logic         bld_active,
  input  logic         bld_alloc,
  input  logic [8:0]   bld_count,
  output logic         chunk_ready,
  output logic [47:4]  bld_alloc_addr,
  output logic         bld_alloc_large,
  input  logic         bld_slot_valid,
  input  logic [47:3]  bld_slot_addr,
  input  logic [63:0]  bld_slot_word,
  input  logic         bld_flush,

  // Lane requests
  output logic         data_valid,
  output logic [47:4]  data_addr,
  output logic [127:0] data_bytes,
  output logic [15:0]  data_mask,
  output logic         slot_valid,
  output logic [47:3]  slot_addr,
  output logic [63:0]  slot_word,
  output logic         pres_valid,
  output logic [47:3]  pres_addr,
  output logic [63:0]  pres_word,
  output logic         flush,

  // Completion
  output logic         msg_push,
  output logic [47:0]  msg_root,
  output logic [31:0]  msg_length,
  output logic [15:0]  msg_status
);

  localparam logic [2:0]  KIND_SCALAR     = 3'd1;
  localparam logic [2:0]  KIND_MESSAGE    = 3'd2;
  localparam logic [2:0]  KIND_DELIMITED  = 3'd3;
  localparam logic [2:0]  KIND_REP_SCALAR = 3'd4;
  localparam logic [2:0]  KIND_REP_MSG    = 3'd5;
  localparam logic [12:3] OFFSET_EXHAUSTED = 10'd512;
  localparam logic [12:0] MAX_SIZE        = 13'd4096;
  localparam logic [9:0]  STORE_CHUNKS    = 10'd518;

  localparam int STATUS_SLOW      = 0;
  localparam int STATUS_UNKNOWN   = 1;
  localparam int STATUS_LARGE     = 2;
  localparam int STATUS_OVERFLOW  = 3;
  localparam int STATUS_MALFORMED = 4;

  // Record classification
  logic        level_zero;
  logic        opening;
  logic        field_record;
  logic        scalar;
  logic        first_beat;
  logic        element_scalar;
  logic        closes_here;
  logic        closing_root;
  logic        wire_scalar;
  logic        wire_delimited;
  logic [4:0]  beat_bytes;
  logic [15:0] beat_mask;

  // Slow-path checks
  logic        bad_beat;
  logic        bad_outside;
  logic        bad_unknown;
  logic        bad_kind;
  logic        bad_marks;
  logic        bad_depth;
  logic        bad_large;
  logic        bad_elements;
  logic        bad_short;
  logic        reject;
  logic [4:0]  reject_status;
  logic        take;
  logic        execute;
  logic        commit;

  // Message state
  logic        discard_q;
  logic        fresh_q;
  logic [47:0] root_q;
  logic [31:0] length_q;
  logic [4:0]  status_q;
  logic [12:3] length_addend_q;
  logic [31:0] length_total;
  logic [4:0]  status_base;
  logic        flush_next;

  // Allocator
  logic [12:3] offset_q;
  logic [47:12] chunk_q;
  logic [47:12] chunk_next_up;
  logic [13:3] room;
  logic [12:3] room_aligned;
  logic [12:3] aligned16;
  logic [12:3] aligned32;
  logic [12:3] aligned64;
  logic [12:3] aligned_sel;
  logic [1:0]  align_code;
  logic [12:0] request_size;
  logic [12:3] request_units;
  logic [12:3] value_units;
  logic        request_round;
  logic        request_object;
  logic        fits;
  logic        too_large;
  logic [12:3] end_units;
  logic [12:3] rounded_units;
  logic [47:12] alloc_chunk;
  logic [11:3] alloc_offset;
  logic [47:3] alloc_addr;
  logic        stage_alloc;
  logic        alloc_commit;
  logic        chunk_pop;

  // Length-delimited value in progress
  logic [7:0]  value_left;
  logic [11:4] value_offset;
  logic [11:4] value_start;
  logic [12:0] value_length;
  logic [47:3] value_slot;
  logic [11:4] first_offset;

  // Chunk refill
  logic [47:12] slice_base [0:3];
  logic [2:0]  slice_count;
  logic [1:0]  slice_write_ptr;
  logic [1:0]  slice_read_ptr;
  logic [47:12] slice_head;
  logic [47:12] slice_next;
  logic        chk_accept;
  logic [9:0]  store_level;
  logic        store_below;
  logic        store_at;
  logic [7:0]  queue_write_ptr;
  logic [7:0]  queue_read_ptr;
  logic [8:0]  queue_count;
  logic        queue_read;
  logic        queue_write;
  logic        queue_ce;
  logic [7:0]  queue_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] queue_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fill_pending;
  logic        bypass;
  logic        ready_push;
  logic [1:0]  ready_tail;
  logic [47:12] ready_base [0:3];
  logic [1:0]  ready_head;
  logic [2:0]  ready_count;
  logic [2:0]  ready_count_next;
  logic [9:0]  held_q;
  logic        chunk_pop_q;

  // Lane request inputs
  logic        data_valid_next;
  logic [47:4] data_addr_next;
  logic [127:0] data_bytes_next;
  logic [15:0] data_mask_next;
  logic        slot_valid_next;
  logic [47:3] slot_addr_next;
  logic [63:0] slot_word_next;
  logic        pres_valid_next;
  logic [63:0] pres_word_next;
  logic [63:0] presence_bit_mask;
  logic [11:3] slot_sum;
  logic [3:0]  scalar_offset;
  logic [15:0] scalar_mask;
  logic [127:0] scalar_bytes;
  logic [63:0] element_value;
  logic        lane_clk;
  logic        slot_lane_clk;

  // Classify the record
  assign level_zero     = (s3_level == 5'd0);
  assign opening        = !s3_beat && s3_open;
  assign field_record   = !s3_beat && !s3_open;
  assign scalar         = field_record && (s3_kind == KIND_SCALAR);
  assign first_beat     = field_record && (s3_kind == KIND_DELIMITED);
  assign element_scalar = field_record && (s3_kind == KIND_REP_SCALAR);
  assign closes_here    = s3_close && !opening;
  assign closing_root   = s3_close && (opening ? level_zero : (s3_level == 5'd1));
  assign wire_scalar    = (s3_wire == 3'd0) || (s3_wire == 3'd1) || (s3_wire == 3'd5);
  assign wire_delimited = (s3_wire == 3'd2);

  // Size the beat's bytes
  assign beat_bytes = (s3_length > 13'd15) ? 5'd16 : {1'b0, s3_length[3:0]};
  assign beat_mask  = 16'((17'd1 << beat_bytes) - 17'd1);

  // Check a value beat against the value's length
  assign bad_beat = s3_beat && ((value_left == 8'd0) || (s3_last && (value_left != 8'd1)) ||
                                (!s3_last && (s3_close || s3_eom)) || (s3_eom && !closing_root));

  // Check a record outside any object, and the lookup
  assign bad_outside = field_record && level_zero;
  assign bad_unknown = !s3_beat && s3_unknown;

  // Check the descriptor kind against the record and its wire kind
  always_comb begin
    bad_kind = 1'b0;
    if (opening) begin
      bad_kind = ((s3_kind != KIND_MESSAGE) && (s3_kind != KIND_REP_MSG)) || !wire_delimited;
    end else if (field_record) begin
      case (s3_kind)
        KIND_SCALAR, KIND_REP_SCALAR: bad_kind = !wire_scalar;
        KIND_DELIMITED:               bad_kind = !wire_delimited;
        KIND_MESSAGE, KIND_REP_MSG:   bad_kind = 1'b1;
        default:                      bad_kind = 1'b0;
      endcase
    end
  end

  // Check the close and eom marks
  assign bad_marks = !s3_beat && ((s3_eom && !closing_root) ||
                                  (first_beat && !s3_last && (s3_close || s3_eom)));

  // Check nesting, size and element count
  assign bad_depth    = opening && (s3_level >= 5'(STACK_DEPTH));
  assign bad_large    = stage_alloc && too_large;
  assign bad_elements = run_overflow;
  assign bad_short    = first_beat && s3_last && (s3_length > 13'd16);

  // Keep the first cause in the order the record is examined
  always_comb begin
    reject_status = '0;
    if (bad_beat || bad_outside) begin
      reject_status[STATUS_MALFORMED] = 1'b1;
    end else if (bad_unknown) begin
      reject_status[STATUS_UNKNOWN] = 1'b1;
    end else if (bad_kind || bad_marks) begin
      reject_status[STATUS_MALFORMED] = 1'b1;
    end else if (bad_depth) begin
      reject_status[STATUS_OVERFLOW] = 1'b1;
    end else if (bad_large) begin
      reject_status[STATUS_LARGE] = 1'b1;
    end else if (bad_elements) begin
      reject_status[STATUS_OVERFLOW] = 1'b1;
    end else if (bad_short) begin
      reject_status[STATUS_MALFORMED] = 1'b1;
    end
    if (reject_status != '0) begin
      reject_status[STATUS_SLOW] = 1'b1;
    end
  end

  assign reject  = bad_beat || bad_outside || bad_unknown || bad_kind || bad_marks ||
                   bad_depth || bad_large || bad_elements || bad_short;
  assign take    = advance && s3_valid;
  assign execute = take && !discard_q;
  assign commit  = execute && !reject;

  // Pick the allocation request
  assign stage_alloc = opening || first_beat;

  assign value_units = {s3_length[12:4] + {8'd0, (s3_length[3:0] != 4'd0)}, 1'b0};

  // Select the build's request for the whole build, not only on its
  // allocations. Stage 3 is held while building, so the record's request is
  // unused then, and the select stays off the chunk-ready path.
  always_comb begin
    if (bld_active) begin
      request_size   = {1'b0, bld_count, 3'b000};
      request_units  = {1'b0, bld_count};
      request_round  = 1'b0;
      request_object = 1'b0;
      align_code     = 2'd1;
    end else if (opening) begin
      request_size   = s3_type_size;
      request_units  = s3_type_size[12:3];
      request_round  = (s3_type_size[2:0] != 3'd0);
      request_object = 1'b1;
      align_code     = level_zero ? 2'd3 : s3_type_align;
    end else begin
      request_size   = s3_length;
      request_units  = value_units;
      request_round  = 1'b0;
      request_object = 1'b0;
      align_code     = 2'd1;
    end
  end

  // Align the offset and measure the room left in the chunk
  // Because CHUNK_SIZE is a multiple of 64, rounding the room down to the
  // alignment equals the room above the aligned offset, so the fit compare
  // needs no adder after the type header arrives.
  assign room      = {1'b0, chunk_size[12:3]} - {1'b0, offset_q};
  assign aligned16 = {offset_q[12:4] + {8'd0, offset_q[3]}, 1'b0};
  assign aligned32 = {offset_q[12:5] + {7'd0, (offset_q[4:3] != 2'd0)}, 2'b00};
  assign aligned64 = {offset_q[12:6] + {6'd0, (offset_q[5:3] != 3'd0)}, 3'b000};

  always_comb begin
    case (align_code)
      2'd0: begin
        aligned_sel  = offset_q;
        room_aligned = room[12:3];
      end
      2'd1: begin
        aligned_sel  = aligned16;
        room_aligned = {room[12:4], 1'b0};
      end
      2'd2: begin
        aligned_sel  = aligned32;
        room_aligned = {room[12:5], 2'b00};
      end
      default: begin
        aligned_sel  = aligned64;
        room_aligned = {room[12:6], 3'b000};
      end
    endcase
  end

  // Commit in one cycle: compare, add and select
  assign fits      = !room[13] && (request_size <= {room_aligned, 3'b000});
  assign too_large = (request_size > chunk_size) || (request_size > MAX_SIZE) ||
                     (request_object && (request_size == 13'd0));
  assign end_units     = aligned_sel + request_units + {9'd0, request_round};
  assign rounded_units = request_units + {9'd0, request_round};

  // Place a zero-length value that fits at offset 4096 on the next 4 KB page
  // The increment runs from the chunk register beside the compare, so the
  // commit still only selects between ready bases.
  assign chunk_next_up = chunk_q + 36'd1;

  always_comb begin
    if (!fits) begin
      alloc_chunk  = ready_base[ready_head];
      alloc_offset = '0;
    end else if (aligned_sel[12]) begin
      alloc_chunk  = chunk_next_up;
      alloc_offset = '0;
    end else begin
      alloc_chunk  = chunk_q;
      alloc_offset = aligned_sel[11:3];
    end
  end

  assign alloc_addr   = {alloc_chunk, alloc_offset};
  assign alloc_commit = (commit && stage_alloc) || (bld_alloc && !too_large);
  assign chunk_pop    = alloc_commit && !fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_q <= OFFSET_EXHAUSTED;
    end else if (alloc_commit) begin
      offset_q <= fits ? end_units : rounded_units;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_pop) begin
      chunk_q <= ready_base[ready_head];
    end
  end

  // Check the build request straight from its element count
  // An array of at most 511 words is never above 4,096 bytes, so only the
  // chunk size can refuse it. The compare skips the request select to keep
  // the walker start short.
  assign bld_alloc_addr  = alloc_addr[47:4];
  assign bld_alloc_large = ({1'b0, bld_count, 3'b000} > chunk_size);

  // Hand the stack its updates
  assign stk_push         = execute && opening && (s3_level < 5'(STACK_DEPTH));
  assign stk_push_addr    = alloc_addr;
  assign stk_presence_set = execute && scalar;
  assign bld_start        = commit && s3_eom && run_pending;
  assign msg_discard      = discard_q;

  // Track the value across its beats
  assign first_offset = fits ? (aligned16[11:4] + 8'd1) : 8'd1;

  always_ff @(posedge clk) begin
    if (commit && first_beat) begin
      value_left   <= (s3_length == 13'd0) ? 8'd0 : 8'((s3_length - 13'd1) >> 4);
      value_offset <= first_offset;
      value_start  <= fits ? aligned16[11:4] : 8'd0;
      value_length <= s3_length;
      value_slot   <= rec_slot_addr;
    end else if (commit && s3_beat) begin
      value_left   <= value_left - 8'd1;
      value_offset <= value_offset + 8'd1;
    end
  end

  // Keep the message state
  assign status_base = fresh_q ? 5'd0 : status_q;
  assign flush_next  = (take && s3_eom && !bld_start) || bld_flush;

  // Add each allocation to the length one cycle after its commit
  // The rounded size waits in a register, so the 32-bit add never follows
  // the commit decision. The completion adds the size still waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_addend_q <= '0;
    end else begin
      length_addend_q <= alloc_commit ? rounded_units : 10'd0;
    end
  end

  assign length_total = length_q + {19'd0, length_addend_q, 3'b000};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_q <= 1'b0;
      fresh_q   <= 1'b1;
      status_q  <= '0;
      length_q  <= '0;
      root_q    <= '0;
    end else begin
      if (flush_next) begin
        discard_q <= 1'b0;
      end else if (execute && reject) begin
        discard_q <= 1'b1;
      end

      if (flush_next) begin
        fresh_q <= 1'b1;
      end else if (take) begin
        fresh_q <= 1'b0;
      end

      if (take && fresh_q) begin
        length_q <= '0;
      end else begin
        length_q <= length_total;
      end

      if (take) begin
        status_q <= status_base | (execute ? reject_status : 5'd0);
        if (commit && opening && level_zero) begin
          root_q <= {alloc_addr, 3'b000};
        end else if (fresh_q) begin
          root_q <= '0;
        end
      end else if (bld_alloc) begin
        if (too_large) begin
          status_q <= status_q | 5'b00101;
        end
      end
    end
  end

  assign msg_push   = flush;
  assign msg_root   = root_q;
  assign msg_length = length_total;
  assign msg_status = {11'd0, status_q};

  // Place the scalar in its 16-byte unit
  assign slot_sum      = top_addr[11:3] + s3_slot[11:3];
  assign rec_slot_addr = {top_addr[47:12], slot_sum};

  always_comb begin
    case (s3_width)
      2'd0: begin
        scalar_offset = {slot_sum[3], s3_slot[2:0]};
        scalar_mask   = 16'h0001;
        scalar_bytes  = {16{s3_payload[7:0]}};
        element_value = {56'd0, s3_payload[7:0]};
      end
      2'd1: begin
        scalar_offset = {slot_sum[3], s3_slot[2:1], 1'b0};
        scalar_mask   = 16'h0003;
        scalar_bytes  = {8{s3_payload[15:0]}};
        element_value = {48'd0, s3_payload[15:0]};
      end
      2'd2: begin
        scalar_offset = {slot_sum[3], s3_slot[2], 2'b00};
        scalar_mask   = 16'h000F;
        scalar_bytes  = {4{s3_payload[31:0]}};
        element_value = {32'd0, s3_payload[31:0]};
      end
      default: begin
        scalar_offset = {slot_sum[3], 3'b000};
        scalar_mask   = 16'h00FF;
        scalar_bytes  = {2{s3_payload[63:0]}};
        element_value = s3_payload[63:0];
      end
    endcase
  end

  always_comb begin
    presence_bit_mask = '0;
    presence_bit_mask[s3_presence_bit] = scalar;
  end

  // Form the data lane
  // A repeated scalar leaves its zero-extended value in data_bytes, where
  // the gather write of the next cycle picks it up.
  always_comb begin
    data_valid_next = 1'b0;
    data_addr_next  = alloc_addr[47:4];
    data_bytes_next = s3_payload;
    data_mask_next  = beat_mask;
    if (s3_beat) begin
      data_valid_next = (beat_bytes != 5'd0);
      data_addr_next  = {chunk_q, value_offset};
    end else if (scalar) begin
      data_valid_next = 1'b1;
      data_addr_next  = rec_slot_addr[47:4];
      data_bytes_next = scalar_bytes;
      data_mask_next  = scalar_mask << scalar_offset;
    end else if (element_scalar) begin
      data_bytes_next = {64'd0, element_value};
    end else if (first_beat) begin
      data_valid_next = (beat_bytes != 5'd0);
    end
    data_valid_next = data_valid_next && commit;
  end

  // Form the slot lane
  // An opened child's pointer is loaded even for a repeated message, whose
  // gather write reads it from slot_word in the next cycle.
  always_comb begin
    slot_valid_next = 1'b0;
    slot_addr_next  = rec_slot_addr;
    slot_word_next  = {3'd0, (first_beat ? s3_length : 13'd0), alloc_addr, 3'b000};
    if (s3_beat) begin
      slot_valid_next = s3_last;
      slot_addr_next  = value_slot;
      slot_word_next  = {3'd0, value_length, chunk_q, value_start, 4'b0000};
    end else if (opening) begin
      slot_valid_next = !level_zero && (s3_kind == KIND_MESSAGE);
    end else if (first_beat) begin
      slot_valid_next = s3_last;
    end
    slot_valid_next = slot_valid_next && commit;
    if (bld_slot_valid) begin
      slot_valid_next = 1'b1;
      slot_addr_next  = bld_slot_addr;
      slot_word_next  = bld_slot_word;
    end
  end

  // Form the presence lane
  assign pres_word_next  = top_presence | presence_bit_mask;
  assign pres_valid_next = commit && closes_here && (pres_word_next != 64'd0);

  // Register the lane requests
  ogm_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  ogm_clock_gate u_slot_lane_gate (
    .clk       (clk),
    .enable    (advance || bld_slot_valid),
    .scan_en   (scan_en),
    .gated_clk (slot_lane_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      slot_valid <= 1'b0;
      pres_valid <= 1'b0;
      flush      <= 1'b0;
    end else begin
      data_valid <= data_valid_next;
      slot_valid <= slot_valid_next;
      pres_valid <= pres_valid_next;
      flush      <= flush_next;
    end
  end

  always_ff @(posedge lane_clk) begin
    data_addr  <= data_addr_next;
    data_bytes <= data_bytes_next;
    data_mask  <= data_mask_next;
    pres_addr  <= top_addr;
    pres_word  <= pres_word_next;
  end

  always_ff @(posedge slot_lane_clk) begin
    slot_addr <= slot_addr_next;
    slot_word <= slot_word_next;
  end

  // Take chunks into the refill slice
  // The slice pairs chunks for the queue. chk_ready follows the count of
  // chunks held, so it falls exactly at STORE_CHUNKS whatever the split
  // between slice, queue and ready flops. The pop is the late input and
  // only selects between two compares.
  assign chk_accept  = chk_valid && chk_ready;
  assign slice_head  = slice_base[slice_read_ptr];
  assign slice_next  = slice_base[slice_read_ptr + 2'd1];
  assign store_level = stat_chunks + {9'd0, chk_accept};
  assign store_below = (store_level < STORE_CHUNKS);
  assign store_at    = (store_level == STORE_CHUNKS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_count     <= '0;
      slice_write_ptr <= '0;
      slice_read_ptr  <= '0;
      chk_ready       <= 1'b0;
    end else begin
      if (chk_accept) begin
        slice_write_ptr <= slice_write_ptr + 2'd1;
      end
      if (queue_write) begin
        slice_read_ptr <= slice_read_ptr + 2'd2;
      end else if (bypass) begin
        slice_read_ptr <= slice_read_ptr + 2'd1;
      end
      slice_count <= slice_count + {2'd0, chk_accept} - {1'b0, queue_write, bypass};
      chk_ready   <= store_below || (store_at && chunk_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (chk_accept) begin
      slice_base[slice_write_ptr] <= chk_data[47:12];
    end
  end

  // Move chunks from the slice to the queue or straight to the ready flops
  // A queue word holds two bases, so a pair in and a pair out share the one
  // SRAM port at a chunk a cycle each way. A chunk bypasses the SRAM only
  // while the SRAM is empty and no read is in flight, so chunks are used in
  // the order received. A read waits for room for both bases of its word.
  assign queue_read  = (queue_count != 9'd0) && (ready_count + {fill_pending, 1'b0} <= 3'd2);
  assign bypass      = (slice_count != 3'd0) && (queue_count == 9'd0) && !fill_pending && (ready_count <= 3'd3);
  assign queue_write = (slice_count >= 3'd2) && !bypass && !queue_read && !queue_count[8];
  assign queue_ce    = queue_read || queue_write;
  assign queue_addr  = queue_write ? queue_write_ptr : queue_read_ptr;

  ogm_sram_256x128 u_chunk_queue (
    .clk   (clk),
    .ce    (queue_ce),
    .we    (queue_write),
    .addr  (queue_addr),
    .wdata ({56'd0, slice_next, slice_head}),
    .rdata (queue_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      fill_pending    <= 1'b0;
    end else begin
      if (queue_write) begin
        queue_write_ptr <= queue_write_ptr + 8'd1;
      end
      if (queue_read) begin
        queue_read_ptr <= queue_read_ptr + 8'd1;
      end
      queue_count  <= queue_count + {8'd0, queue_write} - {8'd0, queue_read};
      fill_pending <= queue_read;
    end
  end

  // Keep up to four bases ready in flops
  assign ready_push       = fill_pending || bypass;
  assign ready_tail       = ready_head + ready_count[1:0];
  assign ready_count_next = ready_count + {1'b0, fill_pending, bypass} - {2'd0, chunk_pop};

  // Hold stages 1 to 3 exactly while no base is ready
  // The register takes the count after this cycle's pop, so the hold is in
  // place in the first cycle with no base. The pop enters only the last gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_head  <= '0;
      ready_count <= '0;
      alloc_hold  <= 1'b1;
    end else begin
      if (chunk_pop) begin
        ready_head <= ready_head + 2'd1;
      end
      ready_count <= ready_count_next;
      alloc_hold  <= !ready_push && ((ready_count == 3'd0) || ((ready_count == 3'd1) && chunk_pop));
    end
  end

  always_ff @(posedge clk) begin
    if (fill_pending) begin
      ready_base[ready_tail]         <= queue_rdata[35:0];
      ready_base[ready_tail + 2'd1]  <= queue_rdata[71:36];
    end else if (bypass) begin
      ready_base[ready_tail] <= slice_head;
    end
  end

  assign chunk_ready = (ready_count != 3'd0);

  // Count the chunks held
  // A pop is counted one cycle late to keep the counter off the fit compare,
  // and the output takes off a pop still waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_pop_q <= 1'b0;
      held_q      <= '0;
    end else begin
      chunk_pop_q <= chunk_pop;
      held_q      <= held_q + {9'd0, chk_accept} - {9'd0, chunk_pop_q};
    end
  end

  assign stat_chunks = held_q - {9'd0, chunk_pop_q};

  // Check the allocator invariants
  pop_without_chunk: assert property (@(posedge clk) disable iff (!rst_n)
    !chunk_pop || chunk_ready);
  ready_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !ready_push || (ready_count <= (fill_pending ? 3'd2 : 3'd3)));
  slice_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !chk_accept || (slice_count != 3'd4) || queue_write || bypass);
  build_while_advancing: assert property (@(posedge clk) disable iff (!rst_n)
    !(bld_alloc && advance));
  build_holds_stage3: assert property (@(posedge clk) disable iff (!rst_n)
    !(bld_active && advance));

endmodule
