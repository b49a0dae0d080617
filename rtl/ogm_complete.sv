// Completion queue

module ogm_complete (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Message end from the front
  input  logic         msg_push,
  input  logic [47:0]  msg_root,
  input  logic [31:0]  msg_length,
  input  logic [15:0]  msg_status,
  output logic         cpl_hold,

  // Last response of a message
  input  logic         msg_done,
  input  logic         msg_write_error,

  // Completion port
  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  input  logic         cpl_ready,

  // Statistics
  output logic [31:0]  stat_messages,
  output logic [31:0]  stat_slow
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 96;
  localparam int WRITE_ERROR_BIT = 5;
  localparam logic [3:0] HOLD_LEVEL = 4'd7;

  // Queue state
  logic [ENTRY_BITS-1:0] queue_entry [DEPTH];
  logic [DEPTH-1:0]      queue_error;
  logic [DEPTH-1:0]      queue_head;
  logic [2:0]            queue_tail;
  logic [3:0]            queue_count;
  logic [3:0]            done_count;
  logic [DEPTH-1:0]      entry_clk;
  logic [2:0]            done_pointer;
  logic                  queue_pop;
  logic [3:0]            queue_count_next;
  logic [ENTRY_BITS-1:0] head_entry;

  // Output slice
  logic                  out_valid;
  logic [ENTRY_BITS-1:0] out_entry;
  logic                  skid_valid;
  logic [ENTRY_BITS-1:0] skid_entry;
  logic                  out_free;
  logic                  out_load;
  logic                  out_clk;
  logic                  skid_clk;

  // Statistics capture
  logic                  sent;
  logic                  sent_slow;

  // Write the pushed entry in place
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ENTRY_BITS-1:0] stored;

    ogm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (msg_push && (queue_tail == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= {msg_status, msg_length, msg_root};
    end

    assign queue_entry[i] = stored;
  end

  // Pick the head with a one-hot pointer, and put the write error in status bit 5
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_head[i]) begin
        head_entry = head_entry | queue_entry[i];
        head_entry[80 + WRITE_ERROR_BIT] = head_entry[80 + WRITE_ERROR_BIT] | queue_error[i];
      end
    end
  end

  // Move a finished head into the slice when it has room
  assign queue_pop = (done_count != 4'd0) && !skid_valid;
  assign queue_count_next = queue_count + {3'd0, msg_push} - {3'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= DEPTH'(1);
      done_pointer <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      done_count <= '0;
      cpl_hold <= 1'b0;
    end else begin
      if (msg_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= {queue_head[DEPTH-2:0], queue_head[DEPTH-1]};
      end
      if (msg_done) begin
        done_pointer <= done_pointer + 3'd1;
      end
      done_count <= done_count + {3'd0, msg_done} - {3'd0, queue_pop};
      queue_count <= queue_count_next;
      cpl_hold <= queue_count_next >= HOLD_LEVEL;
    end
  end

  // Record the write error of the oldest pending message
  always_ff @(posedge clk) begin
    if (msg_done) begin
      queue_error[done_pointer] <= msg_write_error;
    end
  end

  // Drop the valid on the handshake, refill from the skid or the queue
  assign out_free = !out_valid || cpl_ready;
  assign out_load = out_free && (skid_valid || queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || queue_pop;
        skid_valid <= 1'b0;
      end else if (queue_pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  ogm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (queue_pop),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_entry <= head_entry;
  end

  ogm_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry <= skid_valid ? skid_entry : head_entry;
  end

  assign cpl_valid = out_valid;
  assign cpl_data = {out_entry[95:80], 32'd0, out_entry[79:0]};

  // Count completions one cycle after they leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      sent_slow <= 1'b0;
      stat_messages <= '0;
      stat_slow <= '0;
    end else begin
      sent <= out_valid && cpl_ready;
      sent_slow <= out_valid && cpl_ready && out_entry[80];
      stat_messages <= stat_messages + {31'd0, sent};
      stat_slow <= stat_slow + {31'd0, sent_slow};
    end
  end

  // Check the queue bookkeeping
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(msg_push && !queue_pop && (queue_count == 4'(DEPTH))));

  done_without_entry: assert property (@(posedge clk) disable iff (!rst_n)
    !(msg_done && (done_count == queue_count)));

endmodule
