// Descriptor and type lookup

module ogm_lookup #(
  parameter int STACK_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  // Record from the field slice
  input  logic         in_valid,
  input  logic [159:0] in_data,
  output logic         in_ready,

  // Table write from the ring node
  input  logic         tbl_valid,
  input  logic         tbl_is_type,
  input  logic [9:0]   tbl_index,
  input  logic [33:0]  tbl_data,
  output logic         tbl_take,

  // Record to stage 3
  output logic         s3_valid,
  output logic [127:0] s3_payload,
  output logic [12:0]  s3_length,
  output logic [2:0]   s3_wire,
  output logic         s3_open,
  output logic         s3_close,
  output logic         s3_eom,
  output logic         s3_last,
  output logic [11:0]  s3_field,
  output logic [4:0]   s3_level,
  output logic [STACK_DEPTH:0] s3_level_select,
  output logic         s3_beat,
  output logic [2:0]   s3_kind,
  output logic [11:0]  s3_slot,
  output logic [1:0]   s3_width,
  output logic [5:0]   s3_presence_bit,
  output logic         s3_unknown,
  output logic [12:0]  s3_type_size,
  output logic [1:0]   s3_type_align
);

  localparam logic [4:0]  TOP_LEVEL             = 5'(STACK_DEPTH);
  localparam logic [10:0] ROOT_COUNT            = 11'd1024;
  localparam logic [2:0]  KIND_SCALAR           = 3'd1;
  localparam logic [2:0]  KIND_MESSAGE          = 3'd2;
  localparam logic [2:0]  KIND_DELIMITED        = 3'd3;
  localparam logic [2:0]  KIND_REPEATED_MESSAGE = 3'd5;
  localparam logic [2:0]  WIRE_END_GROUP        = 3'd4;

  // Incoming record
  logic [9:0]  in_field;
  logic        in_open;
  logic        in_close;
  logic        in_eom;
  logic        take;
  logic        take_beat;
  logic        take_opens;
  logic        take_push;
  logic        take_pop;

  // Lookup context
  logic [4:0]  context_level;
  logic [9:0]  context_base;
  logic [9:0]  parent_base;
  logic [9:0]  index_field;
  logic [9:0]  index_base;
  logic [9:0]  desc_index;
  logic [9:0]  stack_base  [1:STACK_DEPTH];
  logic [10:0] stack_count [1:STACK_DEPTH];

  // Table write
  logic        table_write;
  logic        desc_write;
  logic        type_write;

  // Memories
  logic [33:0] bank_rdata [4];
  logic [3:0]  bank_write;
  // Bits 31:26 of the type header are reserved
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] type_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic        type_read;

  // Read data and its copy for held cycles
  logic        held;
  logic        copy_load;
  logic        copy_clk;
  logic [3:0]  desc_select;
  logic [33:0] desc_copy;
  logic [25:0] type_copy;
  logic [33:0] desc_data;
  logic [25:0] type_data;

  // Stage 1
  logic         s1_valid;
  logic         s1_beat;
  logic         s1_opens;
  logic         s1_push;
  logic         stage1_load;
  logic         stage1_clk;
  logic [159:0] s1_record;
  logic [4:0]   s1_level;
  logic         s1_can_start_value;
  logic         s1_close_only;
  logic         s1_continues;
  logic         value_open;
  logic         value_next;

  // Stage 2
  logic         s2_valid;
  logic         s2_push;
  logic         stage2_load;
  logic         stage2_clk;
  logic [159:0] s2_record;
  logic [4:0]   s2_level;
  logic         s2_beat;
  logic         s2_close_only;
  logic [33:0]  s2_desc;
  logic [10:0]  s2_count;
  logic [2:0]   s2_raw_kind;
  logic [2:0]   s2_kind;
  logic [1:0]   s2_width;
  logic         s2_word_slot;
  logic         s2_scalar;
  logic [11:0]  s2_slot;
  logic         s2_unknown;
  logic [STACK_DEPTH:0] s2_level_select;

  // Stage 3
  logic         stage3_load;
  logic         stage3_clk;

  // Split the incoming record
  assign in_field = in_data[157:148];
  assign in_open  = in_data[144];
  assign in_close = in_data[145];
  assign in_eom   = in_data[146];

  // Stop intake while a table write waits
  assign in_ready = advance && !tbl_valid;
  assign take     = in_valid && in_ready;

  // Classify the record as it enters stage 1
  assign take_beat  = value_next;
  assign take_opens = in_open && !take_beat;
  assign take_push  = take_opens && !in_close && !in_eom && (context_level != TOP_LEVEL);
  assign take_pop   = in_close && !take_opens && !in_eom && (context_level != 5'd0);

  // Track the lookup level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_level <= 5'd0;
    end else if (take && in_eom) begin
      context_level <= 5'd0;
    end else if (take && take_push) begin
      context_level <= context_level + 5'd1;
    end else if (take && take_pop) begin
      context_level <= context_level - 5'd1;
    end
  end

  // Track the base of the current context
  // The base sits in a flop so that the stack mux stays off the bank address
  // path. A pop reloads it from the stack, and an open in stage 1 fills it
  // from its descriptor once the open's bypass is no longer needed.
  // The mux is written out over the stack's own levels, so that a level
  // outside them reads 0 rather than an undefined value.
  always_comb begin
    parent_base = 10'd0;
    for (int level = 1; level <= STACK_DEPTH; level++) begin
      if (context_level == 5'(level + 1)) begin
        parent_base = stack_base[level];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_base <= 10'd0;
    end else if (take && in_eom) begin
      context_base <= 10'd0;
    end else if (take && take_pop) begin
      context_base <= parent_base;
    end else if (s1_push) begin
      context_base <= desc_data[9:0];
    end
  end

  // Write a table entry once stages 1 and 2 are empty
  assign table_write = tbl_valid && !s1_valid && !s2_valid;
  assign desc_write  = table_write && !tbl_is_type;
  assign type_write  = table_write && tbl_is_type;
  assign tbl_take    = table_write;

  // Form the descriptor index
  // The write index enters the adder on the early operand, so that the
  // bypass from the descriptor read data meets no extra mux on its way to
  // the bank address. Stage 1 is empty during a write, so the bypass is off.
  assign index_field = table_write ? tbl_index : in_field;
  assign index_base  = s1_push ? desc_data[9:0] : (table_write ? 10'd0 : context_base);
  assign desc_index  = index_field + index_base;

  // Read and write the descriptor banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = desc_write && (tbl_index[9:8] == 2'(bank));
    end
  end

  ogm_sram_256x34 u_desc_bank0 (
    .clk   (clk),
    .ce    (in_valid || bank_write[0]),
    .we    (bank_write[0]),
    .addr  (desc_index[7:0]),
    .wdata (tbl_data),
    .rdata (bank_rdata[0])
  );

  ogm_sram_256x34 u_desc_bank1 (
    .clk   (clk),
    .ce    (in_valid || bank_write[1]),
    .we    (bank_write[1]),
    .addr  (desc_index[7:0]),
    .wdata (tbl_data),
    .rdata (bank_rdata[1])
  );

  ogm_sram_256x34 u_desc_bank2 (
    .clk   (clk),
    .ce    (in_valid || bank_write[2]),
    .we    (bank_write[2]),
    .addr  (desc_index[7:0]),
    .wdata (tbl_data),
    .rdata (bank_rdata[2])
  );

  ogm_sram_256x34 u_desc_bank3 (
    .clk   (clk),
    .ce    (in_valid || bank_write[3]),
    .we    (bank_write[3]),
    .addr  (desc_index[7:0]),
    .wdata (tbl_data),
    .rdata (bank_rdata[3])
  );

  // Register the hold and the bank select
  // While advance is 0 the banks and the type table read for the record
  // behind, so the data of the first held cycle is kept in a copy and used
  // until the stages move. The one-hot bank select is masked by the hold
  // ahead of the flop to keep the read data at one AND-OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= !advance;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      desc_select[bank] <= advance && (desc_index[9:8] == 2'(bank));
    end
  end

  // Select the descriptor read data
  always_comb begin
    desc_data = {34{held}} & desc_copy;
    for (int bank = 0; bank < 4; bank++) begin
      desc_data = desc_data | ({34{desc_select[bank]}} & bank_rdata[bank]);
    end
  end

  // Read and write the type table
  assign type_read = s1_opens || type_write;

  ogm_sram_256x32 u_type_table (
    .clk   (clk),
    .ce    (type_read),
    .we    (type_write),
    .addr  (type_write ? tbl_index[7:0] : desc_data[17:10]),
    .wdata (tbl_data[31:0]),
    .rdata (type_rdata)
  );

  assign type_data = held ? type_copy : type_rdata[25:0];

  // Keep the read data of the first held cycle
  assign copy_load = !advance && !held;

  ogm_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_load),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    desc_copy <= desc_data;
    type_copy <= type_data;
  end

  // Mark a record that only closes
  assign s1_close_only = !s1_beat && !s1_record[144] && s1_record[145] && (s1_record[143:141] == WIRE_END_GROUP);

  // Decide whether the next record is a value beat
  assign s1_continues = !s1_record[146] && !s1_record[147]
                     && (s1_beat || (s1_can_start_value && (desc_data[33:31] == KIND_DELIMITED)));
  assign value_next   = s1_valid ? s1_continues : value_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_open <= 1'b0;
    end else if (advance) begin
      value_open <= value_next;
    end
  end

  // Register stage 1 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_beat  <= 1'b0;
      s1_opens <= 1'b0;
      s1_push  <= 1'b0;
    end else if (advance) begin
      s1_valid <= take;
      s1_beat  <= take && take_beat;
      s1_opens <= take && take_opens;
      s1_push  <= take && take_push;
    end
  end

  // Register the stage 1 record
  assign stage1_load = take;

  ogm_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (stage1_load),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_record <= in_data;
    s1_level  <= context_level;
  end

  // Keep opens and close-only records from starting a value
  // The decision sits in one flop, so the descriptor read meets a single AND.
  always_ff @(posedge stage1_clk) begin
    s1_can_start_value <= !in_open && !(in_close && (in_data[143:141] == WIRE_END_GROUP));
  end

  // Push the child base
  always_ff @(posedge clk) begin
    for (int level = 1; level <= STACK_DEPTH; level++) begin
      if (advance && s1_push && (s1_level == 5'(level - 1))) begin
        stack_base[level] <= desc_data[9:0];
      end
    end
  end

  // Fill in the field count one cycle after the push
  always_ff @(posedge clk) begin
    for (int level = 1; level <= STACK_DEPTH; level++) begin
      if (advance && s2_push && (s2_level == 5'(level - 1))) begin
        stack_count[level] <= type_data[25:15];
      end
    end
  end

  // Register stage 2 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_push  <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_push  <= s1_push;
    end
  end

  // Register the stage 2 record and descriptor
  assign stage2_load = advance && s1_valid;

  ogm_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage2_load),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_record     <= s1_record;
    s2_level      <= s1_level;
    s2_beat       <= s1_beat;
    s2_close_only <= s1_close_only;
    s2_desc       <= desc_data;
  end

  // Decode the descriptor
  // A close-only record passes as kind 0 without the unknown flag, so the
  // stages after the lookup only close its object.
  assign s2_raw_kind  = s2_desc[33:31];
  assign s2_kind      = (s2_close_only || (s2_raw_kind > KIND_REPEATED_MESSAGE)) ? 3'd0 : s2_raw_kind;
  assign s2_width     = s2_desc[18:17];
  assign s2_scalar    = (s2_kind == KIND_SCALAR);
  assign s2_word_slot = (s2_kind >= KIND_MESSAGE);

  // Clear the slot offset bits below the slot width
  assign s2_slot[11:3] = s2_desc[30:22];
  assign s2_slot[0]    = s2_desc[19] && !s2_word_slot && !(s2_scalar && (s2_width != 2'd0));
  assign s2_slot[1]    = s2_desc[20] && !s2_word_slot && !(s2_scalar && s2_width[1]);
  assign s2_slot[2]    = s2_desc[21] && !s2_word_slot && !(s2_scalar && (s2_width == 2'd3));

  // Check the field number against the context
  // The count is read here rather than in stage 1, because the open that
  // pushed the context has written it by the time this record reaches
  // stage 2, so no bypass from the type table is needed.
  // Level 0, and any level outside the stack, reads the root's count.
  always_comb begin
    s2_count = ROOT_COUNT;
    for (int level = 1; level <= STACK_DEPTH; level++) begin
      if (s2_level == 5'(level)) begin
        s2_count = stack_count[level];
      end
    end
  end
  assign s2_unknown = !s2_beat && !s2_close_only && ((s2_record[159:148] >= {1'b0, s2_count}) || (s2_kind == 3'd0));

  // Decode the level for the object stack read
  always_comb begin
    for (int level = 0; level <= STACK_DEPTH; level++) begin
      s2_level_select[level] = (s2_level == 5'(level));
    end
  end

  // Register stage 3 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  // Register the stage 3 outputs
  assign stage3_load = advance && s2_valid;

  ogm_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage3_load),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    s3_payload      <= s2_record[127:0];
    s3_length       <= s2_record[140:128];
    s3_wire         <= s2_record[143:141];
    s3_open         <= s2_record[144];
    s3_close        <= s2_record[145];
    s3_eom          <= s2_record[146];
    s3_last         <= s2_record[147];
    s3_field        <= s2_record[159:148];
    s3_level        <= s2_level;
    s3_level_select <= s2_level_select;
    s3_beat         <= s2_beat;
    s3_kind         <= s2_kind;
    s3_slot         <= s2_slot;
    s3_width        <= s2_width;
    s3_presence_bit <= s2_desc[5:0];
    s3_unknown      <= s2_unknown;
    s3_type_size    <= type_data[12:0];
    s3_type_align   <= type_data[14:13];
  end

  // Keep the lookup level inside the stack
  assert property (@(posedge clk) disable iff (!rst_n) context_level <= TOP_LEVEL);

endmodule
