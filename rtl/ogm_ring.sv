// Register ring node

module ogm_ring (
  // core_clk domain
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  output logic [12:0] chunk_size,
  output logic        tbl_valid,
  output logic        tbl_is_type,
  output logic [9:0]  tbl_index,
  output logic [33:0] tbl_data,
  input  logic        tbl_take,
  input  logic [31:0] stat_messages,
  input  logic [31:0] stat_slow,
  input  logic [9:0]  stat_chunks,

  // ring_clk domain
  input  logic        ring_clk,
  input  logic        ring_rst_n_sync,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame
);

  localparam logic [2:0]  HOP_LOCAL        = 3'd0;
  localparam logic [2:0]  HOP_RESPONSE     = 3'd7;
  localparam logic [2:0]  OP_WRITE_CONTROL = 3'd2;
  localparam logic [2:0]  OP_READ_STATUS   = 3'd3;
  localparam logic [2:0]  OP_DONE          = 3'd4;
  localparam logic [2:0]  OP_BUSY          = 3'd5;
  localparam logic [2:0]  LAST_WORD        = 3'd3;
  localparam logic [12:0] CHUNK_SIZE_RESET = 13'd4096;
  localparam logic [47:0] BLOCK_ID         = 48'h0000_004F_474D;

  // Ring side
  logic [15:0] in_data;
  logic        in_frame;
  logic [2:0]  position;
  logic [15:0] out_data;
  logic        out_frame;
  logic [15:0] next_data;

  logic [2:0]  word_hop;
  logic [2:0]  word_op;
  logic [9:0]  word_index;
  logic        first_word;
  logic        data_word;
  logic        command_word;
  logic        command_accept;
  logic        capture_done;

  logic        capture_active;
  logic        read_active;
  logic [47:0] status_word;
  logic [47:0] read_value;
  logic [15:0] status_slice;

  logic [1:0]  command_op;
  logic [9:0]  command_index;
  logic [33:0] command_data;
  logic        command_request;
  logic        command_ack_ring;
  logic        tbl_valid_ring;
  logic        command_busy;

  logic        status_request;
  logic        status_ack_ring;
  logic [31:0] snapshot_messages;
  logic [31:0] snapshot_slow;
  logic [9:0]  snapshot_chunks;

  // Core side
  logic        command_request_core;
  logic        command_ack;
  logic        command_start;
  logic        status_request_core;
  logic        status_ack;
  logic [31:0] hold_messages;
  logic [31:0] hold_slow;
  logic [9:0]  hold_chunks;

  // Decode the word in the input register
  assign word_hop     = in_data[15:13];
  assign word_op      = in_data[12:10];
  assign word_index   = in_data[9:0];
  assign first_word   = in_frame && (position == 3'd0);
  assign data_word    = in_frame && (position != 3'd0) && !position[2];
  assign command_word = (word_hop == HOP_LOCAL) && (word_op <= OP_WRITE_CONTROL);
  assign command_busy = command_request || command_ack_ring || tbl_valid_ring;
  assign command_accept = first_word && command_word && !command_busy;
  assign capture_done = capture_active && data_word && (position == LAST_WORD);

  // Select the status register
  always_comb begin
    case (word_index[1:0])
      2'd0:    status_word = {16'd0, snapshot_messages};
      2'd1:    status_word = {16'd0, snapshot_slow};
      2'd2:    status_word = {38'd0, snapshot_chunks};
      default: status_word = BLOCK_ID;
    endcase
  end

  always_comb begin
    case (position[1:0])
      2'd1:    status_slice = read_value[15:0];
      2'd2:    status_slice = read_value[31:16];
      default: status_slice = read_value[47:32];
    endcase
  end

  // Rewrite the outgoing word
  always_comb begin
    next_data = in_data;
    if (first_word && (word_hop == HOP_LOCAL)) begin
      next_data[15:13] = HOP_RESPONSE;
      if (command_word) begin
        next_data[12:10] = command_busy ? OP_BUSY : OP_DONE;
      end
    end else if (first_word && (word_hop != HOP_RESPONSE)) begin
      next_data[15:13] = word_hop - 3'd1;
    end else if (data_word && read_active) begin
      next_data = status_slice;
    end
  end

  // Register the ring words
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      in_data   <= '0;
      in_frame  <= 1'b0;
      out_data  <= '0;
      out_frame <= 1'b0;
    end else begin
      in_data   <= ring_in_data;
      in_frame  <= ring_in_frame;
      out_data  <= next_data;
      out_frame <= in_frame;
    end
  end

  assign ring_out_data  = out_data;
  assign ring_out_frame = out_frame && ring_rst_n;

  // Track the word position in the frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      position <= 3'd0;
    end else if (!in_frame) begin
      position <= 3'd0;
    end else if (!position[2]) begin
      position <= position + 3'd1;
    end
  end

  // Classify the packet at its first word
  // A read takes the register value once, at W0, because the snapshot can
  // change between W1 and W2 and a mix of two values tears at a carry.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      capture_active <= 1'b0;
      read_active    <= 1'b0;
      read_value     <= '0;
    end else if (first_word) begin
      capture_active <= command_accept;
      read_active    <= (word_hop == HOP_LOCAL) && (word_op == OP_READ_STATUS);
      read_value     <= status_word;
    end
  end

  // Capture the command
  // The command registers have no reset, so that a ring reset never changes
  // them while the core side may be sampling them.
  always_ff @(posedge ring_clk) begin
    if (command_accept) begin
      command_op    <= word_op[1:0];
      command_index <= word_index;
    end
    if (capture_active && data_word && (position == 3'd1)) begin
      command_data[15:0] <= in_data;
    end
    if (capture_active && data_word && (position == 3'd2)) begin
      command_data[31:16] <= in_data;
    end
    if (capture_done) begin
      command_data[33:32] <= in_data[1:0];
    end
  end

  // Request the command crossing
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      command_request <= 1'b0;
    end else if (capture_done) begin
      command_request <= 1'b1;
    end else if (command_ack_ring) begin
      command_request <= 1'b0;
    end
  end

  // Run the status loop
  // The hold registers stay stable from the rise of the acknowledge until the
  // core sees the next request, so they are copied whenever it is seen high.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      status_request    <= 1'b0;
      snapshot_messages <= '0;
      snapshot_slow     <= '0;
      snapshot_chunks   <= '0;
    end else begin
      status_request <= !status_ack_ring;
      if (status_ack_ring) begin
        snapshot_messages <= hold_messages;
        snapshot_slow     <= hold_slow;
        snapshot_chunks   <= hold_chunks;
      end
    end
  end

  // Synchronize the handshakes
  ogm_sync #(.WIDTH(1)) u_command_request_sync (
    .clk (core_clk),
    .d   (command_request),
    .q   (command_request_core)
  );

  ogm_sync #(.WIDTH(1)) u_command_ack_sync (
    .clk (ring_clk),
    .d   (command_ack),
    .q   (command_ack_ring)
  );

  // A ring reset alone clears the request but not a table write that the
  // core still holds, so the ring side stays busy until the core lets it go.
  ogm_sync #(.WIDTH(1)) u_tbl_valid_sync (
    .clk (ring_clk),
    .d   (tbl_valid),
    .q   (tbl_valid_ring)
  );

  ogm_sync #(.WIDTH(1)) u_status_request_sync (
    .clk (core_clk),
    .d   (status_request),
    .q   (status_request_core)
  );

  ogm_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk (ring_clk),
    .d   (status_ack),
    .q   (status_ack_ring)
  );

  // Apply the command in the core
  assign command_start = command_request_core && !command_ack && !tbl_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      chunk_size  <= CHUNK_SIZE_RESET;
      tbl_valid   <= 1'b0;
      command_ack <= 1'b0;
    end else if (command_start && (command_op == OP_WRITE_CONTROL[1:0])) begin
      if (command_index == 10'd0) begin
        chunk_size <= command_data[12:0];
      end
      command_ack <= 1'b1;
    end else if (command_start) begin
      tbl_valid <= 1'b1;
    end else if (tbl_valid && tbl_take) begin
      tbl_valid   <= 1'b0;
      command_ack <= 1'b1;
    end else if (command_ack && !command_request_core) begin
      command_ack <= 1'b0;
    end
  end

  // Copy the table write
  always_ff @(posedge core_clk) begin
    if (command_start) begin
      tbl_is_type <= command_op[0];
      tbl_index   <= command_index;
      tbl_data    <= command_data;
    end
  end

  // Answer the status request
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      status_ack    <= 1'b0;
      hold_messages <= '0;
      hold_slow     <= '0;
      hold_chunks   <= '0;
    end else begin
      status_ack <= status_request_core;
      if (status_request_core && !status_ack) begin
        hold_messages <= stat_messages;
        hold_slow     <= stat_slow;
        hold_chunks   <= stat_chunks;
      end
    end
  end

endmodule
