// Register ring node testbench

`timescale 1ns/1ps

module ring_tb;

  localparam logic [47:0] BLOCK_ID = 48'h0000_004F_474D;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n_sync;
  logic        ring_rst_n_sync;

  logic [12:0] chunk_size;
  logic        tbl_valid;
  logic        tbl_is_type;
  logic [9:0]  tbl_index;
  logic [33:0] tbl_data;
  logic        tbl_take = 1'b0;
  logic [31:0] stat_messages = 32'h1234_5678;
  logic [31:0] stat_slow = 32'h0BAD_CAFE;
  logic [9:0]  stat_chunks = 10'h1A5;

  logic [15:0] ring_in_data = 16'h0000;
  logic        ring_in_frame = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_frame;

  int          errors = 0;
  int          ring_cycle = 0;
  int          send_cycle = 0;
  int          take_delay = 2;
  int          take_wait = 0;
  bit          take_enable = 1'b1;
  bit          core_reset_seen = 1'b0;
  logic [44:0] table_log [$];
  logic [15:0] out_words [$];
  logic [9:0]  done [$];
  int          out_cycles [$];
  bit          counting = 1'b0;
  int          core_cycle = 0;
  int          w0_core_cycle = 0;
  logic [31:0] message_history [$];
  logic [31:0] slow_history [$];
  int          read_age_max = 0;

  // Clocks, asynchronous to each other
  realtime     core_half_period = 0.625;

  always #(core_half_period) core_clk = ~core_clk;
  always #5.0013 ring_clk = ~ring_clk;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Count the status registers in steps that carry into bit 16 every few cycles
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (counting) begin
      stat_messages <= stat_messages + 32'h0000_1001;
      stat_slow     <= stat_slow + 32'h0000_0E03;
      message_history.push_back(stat_messages + 32'h0000_1001);
      slow_history.push_back(stat_slow + 32'h0000_0E03);
      if (message_history.size() > 1000) begin
        void'(message_history.pop_front());
        void'(slow_history.pop_front());
      end
    end
  end

  ogm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n_sync)
  );

  ogm_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n_sync)
  );

  ogm_ring dut (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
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
    .ring_rst_n_sync (ring_rst_n_sync),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame)
  );

  // Take table writes like the lookup unit
  always @(negedge core_clk) begin
    tbl_take <= 1'b0;
    if (tbl_valid && !tbl_take && take_enable) begin
      if (take_wait >= take_delay) begin
        tbl_take <= 1'b1;
        table_log.push_back({tbl_is_type, tbl_index, tbl_data});
        take_wait = 0;
      end else begin
        take_wait = take_wait + 1;
      end
    end
  end

  // Check that no table write is offered in core reset
  always @(posedge core_clk) begin
    core_reset_seen <= (core_rst_n_sync === 1'b0);
  end

  always @(negedge core_clk) begin
    if (core_reset_seen && tbl_valid !== 1'b0) begin
      $display("ERROR: tbl_valid high during core reset at %0t", $time);
      errors = errors + 1;
    end
  end

  // Collect ring output words
  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_out_frame) begin
      $display("ERROR: ring_out_frame high during ring reset at %0t", $time);
      errors = errors + 1;
    end
    if (ring_out_frame) begin
      out_words.push_back(ring_out_data);
      out_cycles.push_back(ring_cycle);
    end
  end

  function automatic logic [15:0] header(input logic [2:0] hop, input logic [2:0] op,
                                         input logic [9:0] index);
    return {hop, op, index};
  endfunction

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    errors = errors + 1;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data  = 16'h0000;
    end
  endtask

  // Drive one frame of the given length, then one idle word
  // Words after the fourth look like status reads, to catch a node that takes them.
  task automatic send_frame(input logic [15:0] first, input logic [47:0] data, input int words);
    logic [15:0] word;
    for (int i = 0; i < words; i++) begin
      if (i == 0) begin
        word = first;
      end else if (i < 4) begin
        word = data[16*(i-1) +: 16];
      end else begin
        word = 16'h0C00 + 16'(i);
      end
      @(negedge ring_clk);
      if (i == 0) begin
        send_cycle = ring_cycle;
      end
      ring_in_frame = 1'b1;
      ring_in_data  = word;
      if (i == 0) begin
        @(posedge ring_clk);
        w0_core_cycle = core_cycle;
      end
    end
    ring_idle(1);
  endtask

  // Compare the forwarded frame and its latency
  task automatic expect_frame(input string name, input logic [15:0] first,
                              input logic [47:0] data, input int words);
    logic [15:0] want;
    int          timeout;
    timeout = 0;
    while (out_words.size() < words && timeout < 20) begin
      @(negedge ring_clk);
      timeout = timeout + 1;
    end
    if (out_words.size() != words) begin
      fail($sformatf("%s: %0d words out, expected %0d", name, out_words.size(), words));
    end
    for (int i = 0; i < words && out_words.size() > 0; i++) begin
      if (i == 0) begin
        want = first;
      end else if (i < 4) begin
        want = data[16*(i-1) +: 16];
      end else begin
        want = 16'h0C00 + 16'(i);
      end
      if (out_words[0] !== want) begin
        fail($sformatf("%s: word %0d is %h, expected %h", name, i, out_words[0], want));
      end
      if (out_cycles[0] != send_cycle + 2 + i) begin
        fail($sformatf("%s: word %0d latency %0d", name, i, out_cycles[0] - send_cycle - i));
      end
      void'(out_words.pop_front());
      void'(out_cycles.pop_front());
    end
  endtask

  task automatic flush_output();
    out_words.delete();
    out_cycles.delete();
  endtask

  task automatic expect_table(input string name, input logic is_type, input logic [9:0] index,
                              input logic [33:0] data);
    int timeout;
    timeout = 0;
    while (table_log.size() == 0 && timeout < 100) begin
      @(negedge ring_clk);
      timeout = timeout + 1;
    end
    if (table_log.size() == 0) begin
      fail($sformatf("%s: no table write", name));
    end else if (table_log[0] !== {is_type, index, data}) begin
      fail($sformatf("%s: table write %h, expected %h", name, table_log[0], {is_type, index, data}));
    end
    if (table_log.size() > 0) begin
      void'(table_log.pop_front());
    end
  endtask

  task automatic expect_no_table(input string name);
    ring_idle(40);
    if (table_log.size() != 0) begin
      fail($sformatf("%s: %0d unexpected table writes", name, table_log.size()));
      table_log.delete();
    end
  endtask

  task automatic expect_chunk_size(input string name, input logic [12:0] value);
    int timeout;
    timeout = 0;
    while (chunk_size !== value && timeout < 100) begin
      @(negedge ring_clk);
      timeout = timeout + 1;
    end
    if (chunk_size !== value) begin
      fail($sformatf("%s: chunk_size %0d, expected %0d", name, chunk_size, value));
    end
  endtask

  // Write a table entry and check the done answer and the table port
  task automatic write_table(input string name, input logic [2:0] op, input logic [9:0] index,
                             input logic [33:0] data);
    send_frame(header(3'd0, op, index), {14'd0, data}, 4);
    expect_frame(name, header(3'd7, 3'd4, index), {14'd0, data}, 4);
    expect_table(name, op[0], index, data);
    ring_idle(30);
  endtask

  task automatic read_status(input string name, input logic [1:0] index, input logic [47:0] value);
    send_frame(header(3'd0, 3'd3, {8'd0, index}), 48'h5555_AAAA_0F0F, 4);
    expect_frame(name, header(3'd7, 3'd3, {8'd0, index}), value, 4);
  endtask

  // Read a counting register and check that the value is one it held
  // The age is counted in core cycles from the edge that samples W0.
  task automatic read_counting(input string name, input logic [1:0] index);
    logic [47:0] value;
    int          timeout;
    int          age;
    bit          held;
    logic [31:0] candidate;
    send_frame(header(3'd0, 3'd3, {8'd0, index}), 48'h5555_AAAA_0F0F, 4);
    timeout = 0;
    while (out_words.size() < 4 && timeout < 20) begin
      @(negedge ring_clk);
      timeout = timeout + 1;
    end
    if (out_words.size() != 4 || out_words[0] !== header(3'd7, 3'd3, {8'd0, index})) begin
      fail($sformatf("%s: no read response", name));
      flush_output();
      return;
    end
    value = {out_words[3], out_words[2], out_words[1]};
    flush_output();
    held = 1'b0;
    age = 0;
    for (int i = message_history.size() - 1; i >= 0 && !held; i--) begin
      candidate = (index == 2'd0) ? message_history[i] : slow_history[i];
      if (value === {16'd0, candidate}) begin
        held = 1'b1;
        age = message_history.size() - 1 - i - (core_cycle - w0_core_cycle);
      end
    end
    if (!held) begin
      fail($sformatf("%s: read 0x%012h, a value the register never held", name, value));
    end else if (age > read_age_max) begin
      read_age_max = age;
    end
  endtask

  // Check that exactly the commands answered done reach the table
  task automatic burst(input string name, input int delay, input logic [9:0] base);
    logic [9:0]  index;
    logic [15:0] answer;
    logic [15:0] word;
    logic [44:0] entry;
    take_delay = delay;
    done.delete();
    for (int k = 0; k < 8; k++) begin
      send_frame(header(3'd0, 3'd0, base + 10'(k)), {32'd0, 16'(k)}, 4);
    end
    ring_idle(40);
    if (out_words.size() != 32) begin
      fail($sformatf("%s: %0d words out, expected 32", name, out_words.size()));
    end
    for (int k = 0; k < 8 && out_words.size() >= 4; k++) begin
      index = base + 10'(k);
      answer = out_words.pop_front();
      if (answer !== header(3'd7, 3'd4, index) && answer !== header(3'd7, 3'd5, index)) begin
        fail($sformatf("%s: answer %h to command %0d", name, answer, k));
      end
      if (answer[12:10] == 3'd4) begin
        done.push_back(index);
      end
      for (int i = 1; i < 4; i++) begin
        word = out_words.pop_front();
        if (word !== ((i == 1) ? 16'(k) : 16'h0000)) begin
          fail($sformatf("%s: word %0d of command %0d is %h", name, i, k, word));
        end
      end
    end
    out_cycles.delete();
    $display("ring_tb: %s took %0d of 8 commands", name, done.size());
    if (done.size() < 1 || done.size() > 7) begin
      fail($sformatf("%s: %0d commands done", name, done.size()));
    end
    if (table_log.size() != done.size()) begin
      fail($sformatf("%s: %0d table writes for %0d done", name, table_log.size(), done.size()));
    end
    while (table_log.size() > 0 && done.size() > 0) begin
      entry = table_log.pop_front();
      index = done.pop_front();
      if (entry !== {1'b0, index, 24'd0, index - base}) begin
        fail($sformatf("%s: table write %h, expected index %h", name, entry, index));
      end
    end
    table_log.delete();
    take_delay = 2;
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    #1;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    @(posedge ring_rst_n_sync);
    flush_output();
  endtask

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    @(posedge core_rst_n_sync);
  endtask

  initial begin
    $display("ring_tb: start");

    // Reset both domains
    ring_idle(10);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_idle(10);
    expect_chunk_size("reset value", 13'd4096);

    // Forward packets for other nodes
    $display("ring_tb: forwarding");
    send_frame(header(3'd3, 3'd1, 10'h005), 48'h3333_2222_1111, 4);
    expect_frame("hop 3", header(3'd2, 3'd1, 10'h005), 48'h3333_2222_1111, 4);
    send_frame(header(3'd1, 3'd0, 10'h3FF), 48'hCCCC_BBBB_AAAA, 4);
    expect_frame("hop 1", header(3'd0, 3'd0, 10'h3FF), 48'hCCCC_BBBB_AAAA, 4);
    send_frame(header(3'd2, 3'd3, 10'h002), 48'h9999_8888_7777, 4);
    expect_frame("hop 2 status", header(3'd1, 3'd3, 10'h002), 48'h9999_8888_7777, 4);
    send_frame(header(3'd7, 3'd4, 10'h123), 48'h6666_5555_4444, 4);
    expect_frame("response", header(3'd7, 3'd4, 10'h123), 48'h6666_5555_4444, 4);
    expect_no_table("forwarding");

    // Write the control register
    $display("ring_tb: control writes");
    send_frame(header(3'd0, 3'd2, 10'd0), 48'h0000_0000_0800, 4);
    expect_frame("chunk size", header(3'd7, 3'd4, 10'd0), 48'h0000_0000_0800, 4);
    expect_chunk_size("chunk size", 13'h0800);
    ring_idle(30);
    send_frame(header(3'd0, 3'd2, 10'd5), 48'h0000_0000_0123, 4);
    expect_frame("other control", header(3'd7, 3'd4, 10'd5), 48'h0000_0000_0123, 4);
    ring_idle(30);
    expect_chunk_size("other control", 13'h0800);

    // Write the tables
    $display("ring_tb: table writes");
    write_table("descriptor", 3'd0, 10'h155, 34'h2_DEAD_BEEF);
    write_table("type header", 3'd1, 10'h0A5, 34'h0_2345_6789);
    expect_no_table("table writes");

    // Answer busy while a command is crossing
    $display("ring_tb: busy");
    take_enable = 1'b0;
    send_frame(header(3'd0, 3'd0, 10'h001), 48'h0000_0001_0001, 4);
    expect_frame("busy first", header(3'd7, 3'd4, 10'h001), 48'h0000_0001_0001, 4);
    send_frame(header(3'd0, 3'd0, 10'h002), 48'h0000_0002_0002, 4);
    expect_frame("busy second", header(3'd7, 3'd5, 10'h002), 48'h0000_0002_0002, 4);
    send_frame(header(3'd0, 3'd2, 10'h000), 48'h0000_0000_0100, 4);
    expect_frame("busy control", header(3'd7, 3'd5, 10'h000), 48'h0000_0000_0100, 4);
    take_enable = 1'b1;
    expect_table("busy first", 1'b0, 10'h001, 34'h0_0001_0001);
    expect_no_table("busy dropped");
    expect_chunk_size("busy dropped", 13'h0800);
    write_table("after busy", 3'd0, 10'h003, 34'h3_0003_0003);

    // Send back-to-back commands
    $display("ring_tb: command bursts");
    burst("burst fast", 0, 10'h040);
    burst("burst slow", 5, 10'h060);
    core_half_period = 20.0;
    burst("burst slow core", 0, 10'h080);
    core_half_period = 0.625;
    ring_idle(10);

    // Read the status registers
    $display("ring_tb: status reads");
    read_status("status 0", 2'd0, 48'h0000_1234_5678);
    read_status("status 1", 2'd1, 48'h0000_0BAD_CAFE);
    read_status("status 2", 2'd2, 48'h0000_0000_01A5);
    read_status("status 3", 2'd3, BLOCK_ID);
    stat_messages = 32'h8765_4321;
    ring_idle(20);
    read_status("status update", 2'd0, 48'h0000_8765_4321);

    // Read registers that carry into bit 16 every few core cycles
    $display("ring_tb: status reads while counting");
    stat_messages = 32'h0000_F000;
    stat_slow = 32'h0003_F800;
    counting = 1'b1;
    ring_idle(20);
    for (int k = 0; k < 120; k++) begin
      read_counting("counting", 2'(k % 2));
      ring_idle(k % 7);
    end
    counting = 1'b0;
    stat_messages = 32'h8765_4321;
    stat_slow = 32'h0BAD_CAFE;
    $display("ring_tb: status reads at most %0d core cycles old at W0", read_age_max);
    if (read_age_max > 88) begin
      fail($sformatf("status read %0d core cycles old, over 11 ring cycles", read_age_max));
    end

    // Handle short, long and foreign frames
    $display("ring_tb: framing");
    send_frame(header(3'd0, 3'd0, 10'h010), 48'h0000_0010_0010, 2);
    expect_frame("short", header(3'd7, 3'd4, 10'h010), 48'h0000_0010_0010, 2);
    expect_no_table("short");
    send_frame(header(3'd0, 3'd0, 10'h011), 48'h0001_0011_0011, 10);
    expect_frame("long", header(3'd7, 3'd4, 10'h011), 48'h0001_0011_0011, 10);
    expect_table("long", 1'b0, 10'h011, 34'h1_0011_0011);
    ring_idle(30);
    send_frame(header(3'd0, 3'd3, 10'h003), 48'h0, 6);
    expect_frame("long status", header(3'd7, 3'd3, 10'h003), BLOCK_ID, 6);
    send_frame(header(3'd0, 3'd6, 10'h012), 48'h0000_0012_0012, 4);
    expect_frame("op 6", header(3'd7, 3'd6, 10'h012), 48'h0000_0012_0012, 4);
    expect_no_table("op 6");

    // Reset the ring alone while the core holds a table write
    $display("ring_tb: ring reset while core applies");
    take_enable = 1'b0;
    send_frame(header(3'd0, 3'd0, 10'h020), 48'h0000_0020_0020, 4);
    expect_frame("ring reset 1", header(3'd7, 3'd4, 10'h020), 48'h0000_0020_0020, 4);
    wait (tbl_valid);
    pulse_ring_reset();
    read_status("first after ring reset 1", 2'd3, BLOCK_ID);
    send_frame(header(3'd0, 3'd0, 10'h024), 48'h0000_0024_0024, 4);
    expect_frame("held after ring reset 1", header(3'd7, 3'd5, 10'h024), 48'h0000_0024_0024, 4);
    send_frame(header(3'd0, 3'd2, 10'h000), 48'h0000_0000_0100, 4);
    expect_frame("held control after ring reset 1", header(3'd7, 3'd5, 10'h000), 48'h0000_0000_0100, 4);
    take_enable = 1'b1;
    expect_table("ring reset 1", 1'b0, 10'h020, 34'h0_0020_0020);
    expect_no_table("ring reset 1");
    expect_chunk_size("held control after ring reset 1", 13'h0800);
    write_table("recover ring reset 1", 3'd0, 10'h021, 34'h0_0021_0021);

    // Reset the ring alone just after the request rises
    $display("ring_tb: ring reset during request");
    send_frame(header(3'd0, 3'd0, 10'h022), 48'h0000_0022_0022, 4);
    ring_idle(1);
    #1;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    @(posedge ring_rst_n_sync);
    flush_output();
    read_status("first after ring reset 2", 2'd3, BLOCK_ID);
    ring_idle(40);
    if (table_log.size() > 2) begin
      fail("ring reset 2: command applied more than twice");
    end
    $display("ring_tb: ring reset 2 applied the command %0d times", table_log.size());
    table_log.delete();
    write_table("recover ring reset 2", 3'd0, 10'h023, 34'h0_0023_0023);
    read_status("status after ring reset 2", 2'd1, 48'h0000_0BAD_CAFE);

    // Reset the core alone while it holds a table write
    $display("ring_tb: core reset while core applies");
    take_enable = 1'b0;
    send_frame(header(3'd0, 3'd0, 10'h030), 48'h0000_0030_0030, 4);
    expect_frame("core reset 1", header(3'd7, 3'd4, 10'h030), 48'h0000_0030_0030, 4);
    wait (tbl_valid);
    pulse_core_reset();
    @(posedge core_clk);
    #0.1;
    if (!tbl_valid) begin
      fail("core reset 1: command not offered in the first cycle after reset");
    end
    expect_chunk_size("core reset 1", 13'd4096);
    take_enable = 1'b1;
    expect_table("core reset 1", 1'b0, 10'h030, 34'h0_0030_0030);
    expect_no_table("core reset 1");

    // Reset the core alone while it acknowledges a control write
    $display("ring_tb: core reset during acknowledge");
    send_frame(header(3'd0, 3'd2, 10'd0), 48'h0000_0000_0400, 4);
    expect_frame("core reset 2", header(3'd7, 3'd4, 10'd0), 48'h0000_0000_0400, 4);
    expect_chunk_size("core reset 2", 13'h0400);
    pulse_core_reset();
    ring_idle(40);
    $display("ring_tb: core reset 2 left chunk_size at %0d", chunk_size);
    if (chunk_size !== 13'd4096 && chunk_size !== 13'h0400) begin
      fail("core reset 2: chunk_size neither reset nor rewritten");
    end
    send_frame(header(3'd0, 3'd2, 10'd0), 48'h0000_0000_0200, 4);
    expect_frame("recover core reset 2", header(3'd7, 3'd4, 10'd0), 48'h0000_0000_0200, 4);
    expect_chunk_size("recover core reset 2", 13'h0200);
    ring_idle(30);
    stat_chunks = 10'h2C3;
    ring_idle(20);
    read_status("status after core reset 2", 2'd2, 48'h0000_0000_02C3);
    write_table("recover core reset 2", 3'd1, 10'h0FF, 34'h0_CAFE_F00D);

    if (out_words.size() != 0) begin
      fail($sformatf("%0d stray output words", out_words.size()));
    end
    if (errors == 0) begin
      $display("ring_tb: PASS");
    end else begin
      $display("ring_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("ring_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
