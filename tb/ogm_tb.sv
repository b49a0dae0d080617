// Farmington-OGM top-level testbench

`timescale 1ns/1ps

module ogm_tb;

  import ogm_model_pkg::*;
  import ogm_tb_pkg::*;

  // Clocks
  realtime core_period = 1.25;
  realtime ring_period = 10.0;
  realtime ring_phase = 3.71;
  realtime ring_stretch = 0.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  // Ports
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fld_valid = 1'b0;
  logic [159:0] fld_data = '0;
  logic fld_ready;
  logic [15:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_frame;
  logic axi_awvalid;
  logic [47:0] axi_awaddr;
  logic axi_wvalid;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_bready;
  logic axi_awready = 1'b0;
  logic axi_wready = 1'b0;
  logic axi_bvalid = 1'b0;
  logic [1:0] axi_bresp = 2'b00;
  logic cpl_valid;
  logic [127:0] cpl_data;
  logic cpl_ready = 1'b0;
  logic chk_valid = 1'b0;
  logic [63:0] chk_data = '0;
  logic chk_ready;
  logic [575:0] pt_in = '0;
  logic [575:0] pt_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ogm dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .fld_valid      (fld_valid),
    .fld_data       (fld_data),
    .fld_ready      (fld_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .axi_awvalid    (axi_awvalid),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bready     (axi_bready),
    .axi_awready    (axi_awready),
    .axi_wready     (axi_wready),
    .axi_bvalid     (axi_bvalid),
    .axi_bresp      (axi_bresp),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_ready      (cpl_ready),
    .chk_valid      (chk_valid),
    .chk_data       (chk_data),
    .chk_ready      (chk_ready),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  bit finished = 1'b0;
  longint watchdog_cycles = 400000;
  longint progress_cycle = 0;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, core cycle %0d, %0.3f ns)", reason, test_name, cycle, $realtime);
      $finish;
    end
  endfunction

  function automatic void phase(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // Core clock from the run's period
  initial begin
    realtime period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Ring clock, asynchronous, with a phase that reset tests can shift
  bit ring_phase_set = 1'b0;

  initial begin
    wait (ring_phase_set);
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  end

  // Stimulus and model state
  ogm_tables tables = new();
  ogm_model model;
  ogm_generator gen = new();
  ogm_model epoch_models [$];
  int epoch = -1;
  ogm_chunk_list chunk_plan = new();
  bit chunk_page_used [bit [35:0]];
  int chunk_handed = 0;
  int epoch_first_chunk = 0;
  int chunk_epoch [bit [35:0]];
  int next_completion = 0;
  bit completed [int];
  bit skip_compare [int];
  int outstanding_b [int];
  bit write_error [int];
  longint messages_done = 0;
  longint slow_done = 0;
  longint lost_messages = 0;

  function automatic int message_key(int message_epoch, int id);
    return message_epoch * 1000000 + id;
  endfunction

  // Record stream
  int fld_gap_percent = 0;
  longint records_accepted = 0;
  longint allocations_accepted = 0;
  longint last_accept_cycle = 0;
  longint window_from = -1;
  longint window_to = -1;
  longint window_records = 0;
  longint window_allocations = 0;
  longint stall_cycles = 0;
  longint ready_stall_cycles = 0;
  bit count_stalls = 1'b0;

  // Chunk supply
  // A full block holds CHUNK_STORE chunks (interface specification, Chunk
  // refill). In recycle mode the supplier owns chk_owned chunks and hands one
  // again only after a completion whose root lies in a chunk handed later.
  localparam int CHUNK_STORE = 518;
  bit chk_enable = 1'b0;
  int chk_gap_percent = 0;
  int chunk_limit = 1 << 30;
  bit chk_recycle = 1'b0;
  int chk_owned = 3;
  int chunk_index [bit [35:0]];
  int chunk_freed_below = 0;
  longint window_chunks = 0;

  // AXI slave
  int awready_percent = 100;
  int wready_percent = 100;
  bit axi_hold_aw = 1'b0;
  bit axi_hold_w = 1'b0;
  int b_delay_min = 0;
  int b_delay_max = 0;
  int slverr_percent = 0;
  longint writes_total = 0;
  longint slverr_total = 0;

  // Completion sink
  int cpl_ready_percent = 100;
  bit cpl_hold = 1'b0;

  // Reset tracking
  // The AXI unit drops its valids and axi_bready within 30 core cycles of the
  // start of a reset of both domains, and an overlap of 2 ring cycles (16 core
  // cycles) or more must come with a fabric reset.
  localparam int FULL_RESET_CYCLES = 30;
  localparam int SHORT_OVERLAP_CYCLES = 16;
  bit fabric_rst = 1'b1;
  longint core_release_cycle = 0;
  longint both_low_cycles = 0;
  longint fabric_reset_cycle = 0;

  // Records that the generator made and the block has not taken
  function automatic int records_waiting();
    return gen.records.size();
  endfunction

  // Messages that the model finished and the block has not completed
  function automatic int completions_waiting();
    return model.messages.size() - next_completion;
  endfunction

  // Start a model for a new core epoch
  function automatic void begin_epoch();
    if (model != null) begin
      lost_messages += completions_waiting();
    end
    epoch++;
    epoch_first_chunk = chunk_handed;
    model = new();
    tables.copy_to(model);
    model.chunk_size = 4096;
    model.chunks = chunk_plan;
    model.chunk_next = chunk_handed;
    extend_chunk_plan();
    epoch_models.push_back(model);
    next_completion = 0;
    gen.model = model;
    gen.records.delete();
    gen.allocations.delete();
    messages_done = 0;
    slow_done = 0;
    fld_valid = 1'b0;
  endfunction

  // Keep distinct 4 KB bases planned well ahead of the model and the supply
  function automatic void extend_chunk_plan();
    while (chunk_plan.bases.size() < model.chunk_next + 1200 || chunk_plan.bases.size() < chunk_handed + 1200) begin
      bit [35:0] page;
      page = {4'($urandom_range(0, 15)), 32'($urandom())};
      if (page != 0 && !chunk_page_used.exists(page)) begin
        chunk_page_used[page] = 1'b1;
        chunk_plan.bases.push_back({page, 12'h000});
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Record stream driver

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (model.error != "") begin
      fail(model.error);
    end
    extend_chunk_plan();
    if (fld_valid && fld_ready) begin
      if (gen.records.size() == 0) begin
        fail("record accepted with nothing offered");
      end else begin
        records_accepted++;
        allocations_accepted += gen.allocations[0];
        if (cycle >= window_from && cycle < window_to) begin
          window_records++;
          window_allocations += gen.allocations[0];
        end
        void'(gen.records.pop_front());
        void'(gen.allocations.pop_front());
        last_accept_cycle = cycle;
        progress_cycle = cycle;
      end
    end
    if (count_stalls && fld_valid && !fld_ready) begin
      stall_cycles++;
      if (axi_awready && axi_wready) begin
        ready_stall_cycles++;
      end
    end
    if (!(fld_valid && !fld_ready)) begin
      if (gen.records.size() > 0 && ($urandom_range(0, 99) >= fld_gap_percent)) begin
        fld_valid <= 1'b1;
        fld_data <= gen.records[0];
      end else begin
        fld_valid <= 1'b0;
        fld_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chunk supply

  // Zero-fill a chunk handed again, and stop comparing the messages it held
  function automatic void reclaim_chunk(bit [35:0] page);
    foreach (model.messages[m]) begin
      int key = message_key(epoch, model.messages[m].id);
      if (model.messages[m].span_start.exists(page) && completed.exists(key)) begin
        skip_compare[key] = 1'b1;
      end
    end
    for (int offset = 0; offset < 4096; offset++) begin
      host.delete({page, 12'(offset)});
    end
  endfunction

  function automatic bit chunk_free();
    return !chk_recycle || (chunk_handed - epoch_first_chunk < chk_owned) ||
           (chunk_handed - chk_owned + 1 < chunk_freed_below);
  endfunction

  always @(posedge core_clk) begin
    if (chk_valid && chk_ready) begin
      if (chk_recycle && chunk_index.exists(chk_data[47:12])) begin
        reclaim_chunk(chk_data[47:12]);
      end
      chunk_index[chk_data[47:12]] = chunk_handed;
      chunk_epoch[chk_data[47:12]] = epoch;
      chunk_handed++;
      if (cycle >= window_from && cycle < window_to) begin
        window_chunks++;
      end
      progress_cycle = cycle;
    end
    if (!(chk_valid && !chk_ready)) begin
      if (chk_enable && chunk_handed < chunk_limit && chunk_handed < chunk_plan.bases.size() && chunk_free() &&
          $urandom_range(0, 99) >= chk_gap_percent) begin
        chk_valid <= 1'b1;
        chk_data <= {16'($urandom()), chunk_plan.bases[chunk_handed][47:12], 12'($urandom())};
      end else begin
        chk_valid <= 1'b0;
        chk_data <= {$urandom(), $urandom()};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Host memory and AXI write slave

  bit [7:0] host [bit [47:0]];
  bit [47:0] aw_queue [$];
  bit [511:0] w_data_queue [$];
  bit [63:0] w_strb_queue [$];

  typedef struct {
    longint due;
    bit [1:0] resp;
    int key;
  } b_item_t;

  b_item_t b_queue [$];
  bit [47:0] first_write [int];
  longint b_last_due = 0;
  bit aw_waiting = 1'b0;
  bit [47:0] aw_waiting_addr;
  bit w_waiting = 1'b0;
  bit [511:0] w_waiting_data;
  bit [63:0] w_waiting_strb;

  // Find the message that owns a write, or -1 for a chunk of an earlier core epoch
  function automatic int owner_of(bit [47:0] address, bit [63:0] strobe);
    bit [35:0] page = address[47:12];
    int owner_epoch;
    ogm_model owner_model;
    ogm_message owner;
    bit [47:0] first;
    if (!chunk_epoch.exists(page)) begin
      fail($sformatf("write to 0x%012h outside every chunk handed to the block", address));
      return -1;
    end
    owner_epoch = chunk_epoch[page];
    owner_model = epoch_models[owner_epoch];
    for (int i = 0; i < 64; i++) begin
      if (strobe[i]) begin
        first = address + i;
        break;
      end
    end
    for (int m = owner_model.messages.size() - 1; m >= 0; m--) begin
      if (owner_model.messages[m].covers(first)) begin
        owner = owner_model.messages[m];
        break;
      end
    end
    if (owner_epoch != epoch) begin
      if (owner != null && completed.exists(message_key(owner_epoch, owner.id))) begin
        fail($sformatf("write to 0x%012h after a core reset lands in completed message %0d",
                       first, owner.id));
      end
      return -1;
    end
    if (owner == null) begin
      fail($sformatf("write to 0x%012h outside every allocation", first));
      return -1;
    end
    for (int i = 0; i < 64; i++) begin
      if (strobe[i] && !owner.covers(address + i)) begin
        fail($sformatf("write to 0x%012h strobes byte %0d outside message %0d", address, i, owner.id));
      end
    end
    if (completed.exists(message_key(epoch, owner.id))) begin
      fail($sformatf("write to 0x%012h after the completion of message %0d", address, owner.id));
    end
    return message_key(epoch, owner.id);
  endfunction

  function automatic void host_write(bit [47:0] address, bit [511:0] data, bit [63:0] strobe);
    b_item_t item;
    int delay;
    if (address[5:0] != 6'd0) begin
      fail($sformatf("AW address 0x%012h not 64-byte aligned", address));
    end
    if (strobe == 64'd0) begin
      fail($sformatf("W to 0x%012h with no strobe", address));
    end
    item.key = owner_of(address, strobe);
    if (item.key >= 0 && !first_write.exists(item.key)) begin
      first_write[item.key] = address;
    end
    for (int i = 0; i < 64; i++) begin
      if (strobe[i]) begin
        host[address + i] = data[8*i +: 8];
      end
    end
    delay = $urandom_range(b_delay_min, b_delay_max);
    item.due = cycle + 1 + delay;
    if (item.due < b_last_due) begin
      item.due = b_last_due;
    end
    b_last_due = item.due;
    item.resp = ($urandom_range(0, 99) < slverr_percent) ? 2'b10 : 2'b00;
    if (item.resp != 2'b00) begin
      slverr_total++;
    end
    if (item.key >= 0) begin
      if (!outstanding_b.exists(item.key)) begin
        outstanding_b[item.key] = 0;
      end
      outstanding_b[item.key]++;
    end
    b_queue.push_back(item);
    writes_total++;
    progress_cycle = cycle;
  endfunction

  always @(posedge core_clk) begin
    b_item_t item;
    if (!core_rst_n && !ring_rst_n) begin
      both_low_cycles++;
    end else begin
      both_low_cycles = 0;
    end
    if (!fabric_rst && both_low_cycles > SHORT_OVERLAP_CYCLES) begin
      fail($sformatf("bench: resets overlap for %0d core cycles without a fabric reset", both_low_cycles));
    end

    // Reset the fabric with the reset of both domains
    if (fabric_rst) begin
      fabric_reset_cycle = cycle;
      aw_queue.delete();
      w_data_queue.delete();
      w_strb_queue.delete();
      b_queue.delete();
      b_last_due = 0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      if (both_low_cycles > FULL_RESET_CYCLES && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0)) begin
        fail($sformatf("AXI unit not in reset %0d core cycles into the reset of both domains", both_low_cycles));
      end
    end else begin
      // Valid and payload held until the handshake
      if (aw_waiting && (axi_awvalid !== 1'b1 || axi_awaddr !== aw_waiting_addr)) begin
        fail("AW dropped or changed before its handshake");
      end
      if (w_waiting && (axi_wvalid !== 1'b1 || axi_wdata !== w_waiting_data || axi_wstrb !== w_waiting_strb)) begin
        fail("W dropped or changed before its handshake");
      end
      if (core_release_cycle > fabric_reset_cycle && cycle > core_release_cycle && axi_bready !== 1'b1) begin
        fail("axi_bready low outside a reset of both domains");
      end

      // Channel handshakes
      if (axi_awvalid === 1'b1 && axi_awready) begin
        aw_queue.push_back(axi_awaddr);
      end
      if (axi_wvalid === 1'b1 && axi_wready) begin
        w_data_queue.push_back(axi_wdata);
        w_strb_queue.push_back(axi_wstrb);
        if (axi_wstrb == 64'd0) begin
          fail("W beat with no strobe");
        end
      end
      aw_waiting = (axi_awvalid === 1'b1) && !axi_awready;
      aw_waiting_addr = axi_awaddr;
      w_waiting = (axi_wvalid === 1'b1) && !axi_wready;
      w_waiting_data = axi_wdata;
      w_waiting_strb = axi_wstrb;

      // Pair W with AW in order
      while (aw_queue.size() > 0 && w_data_queue.size() > 0) begin
        host_write(aw_queue.pop_front(), w_data_queue.pop_front(), w_strb_queue.pop_front());
      end

      // Write responses in order
      if (axi_bvalid && axi_bready === 1'b1) begin
        item = b_queue.pop_front();
        if (item.key >= 0) begin
          outstanding_b[item.key]--;
          if (item.resp != 2'b00) begin
            write_error[item.key] = 1'b1;
          end
        end
        progress_cycle = cycle;
      end
      if (!(axi_bvalid && axi_bready !== 1'b1)) begin
        if (b_queue.size() > 0 && cycle >= b_queue[0].due) begin
          axi_bvalid <= 1'b1;
          axi_bresp <= b_queue[0].resp;
        end else begin
          axi_bvalid <= 1'b0;
          axi_bresp <= 2'($urandom());
        end
      end

      axi_awready <= !axi_hold_aw && ($urandom_range(0, 99) < awready_percent);
      axi_wready <= !axi_hold_w && ($urandom_range(0, 99) < wready_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Completion sink

  bit cpl_waiting = 1'b0;
  bit [127:0] cpl_waiting_data;
  longint last_completion_cycle = 0;

  function automatic void compare_message(ogm_model owner_model, ogm_message message);
    foreach (message.span_start[page]) begin
      for (int offset = message.span_start[page]; offset < message.span_end[page]; offset++) begin
        bit [47:0] address = {page, offset[11:0]};
        bit [7:0] got = host.exists(address) ? host[address] : 8'h00;
        bit [7:0] want = owner_model.expected_byte(address);
        if (got !== want) begin
          fail($sformatf("message %0d (root 0x%012h) byte 0x%012h is 0x%02h, expected 0x%02h; records:%s", message.id,
                         message.root, address, got, want, message.describe()));
          return;
        end
      end
    end
  endfunction

  function automatic void check_completion(bit [127:0] data);
    ogm_message message;
    bit [127:0] want;
    int key;
    if (next_completion >= model.messages.size() || !model.messages[next_completion].ended) begin
      fail($sformatf("completion 0x%032h with no message outstanding", data));
      return;
    end
    message = model.messages[next_completion];
    next_completion++;
    key = message_key(epoch, message.id);
    want = message.completion();
    if (write_error.exists(key)) begin
      want[112 + STATUS_WRITE_ERROR] = 1'b1;
    end
    if (data !== want) begin
      fail($sformatf("message %0d completion root 0x%012h length %0d status 0x%04h, expected root 0x%012h length %0d status 0x%04h; records:%s",
                     message.id, data[47:0], data[79:48], data[127:112], want[47:0], want[79:48], want[127:112],
                     message.describe()));
    end
    if (outstanding_b.exists(key) && outstanding_b[key] != 0) begin
      fail($sformatf("message %0d completed with %0d write responses outstanding", message.id, outstanding_b[key]));
    end
    if (!skip_compare.exists(key)) begin
      compare_message(model, message);
    end
    if (chunk_index.exists(data[47:12]) && chunk_index[data[47:12]] + 1 > chunk_freed_below) begin
      chunk_freed_below = chunk_index[data[47:12]] + 1;
    end
    completed[key] = 1'b1;
    messages_done++;
    if (want[112 + STATUS_SLOW]) begin
      slow_done++;
    end
    last_completion_cycle = cycle;
    progress_cycle = cycle;
  endfunction

  always @(posedge core_clk) begin
    if (cpl_waiting && core_rst_n && (cpl_valid !== 1'b1 || cpl_data !== cpl_waiting_data)) begin
      fail("completion dropped or changed before its handshake");
    end
    if (cpl_valid === 1'b1 && cpl_ready) begin
      check_completion(cpl_data);
    end
    cpl_waiting = (cpl_valid === 1'b1) && !cpl_ready;
    cpl_waiting_data = cpl_data;
    cpl_ready <= !cpl_hold && ($urandom_range(0, 99) < cpl_ready_percent);
  end

  // ---------------------------------------------------------------------------
  // Pass-through, scan output, reset handshake outputs

  bit [575:0] pt_delay1;
  bit [575:0] pt_delay2;
  int pt_samples = 0;

  always @(posedge core_clk) begin
    if (pt_samples >= 2 && pt_out !== pt_delay2) begin
      fail("pt_out is not pt_in two cycles earlier");
    end
    pt_delay2 = pt_delay1;
    pt_delay1 = pt_in;
    pt_samples++;
    for (int i = 0; i < 18; i++) begin
      pt_in[32*i +: 32] <= $urandom();
    end
    if (core_release_cycle > 0 && scan_out !== 16'h0000) begin
      fail("scan_out not 0 in functional mode");
    end
    if (!core_rst_n && (fld_ready !== 1'b0 || chk_ready !== 1'b0 || cpl_valid !== 1'b0)) begin
      fail("fld_ready, chk_ready or cpl_valid high in core reset");
    end
  end

  // Watchdogs
  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail("watchdog: run too long");
    end
    if ((records_waiting() > 0 || completions_waiting() > 0) && cycle > progress_cycle + 30000) begin
      fail($sformatf("watchdog: no progress, %0d records and %0d completions outstanding", records_waiting(),
                     completions_waiting()));
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring driver and monitor

  bit [16:0] ring_tx [$];
  int ring_tx_position [$];
  int ring_driven_position = -1;
  longint ring_edge = 0;
  longint ring_active_edge = 1 << 30;
  longint ring_reset_edges = 0;
  bit [16:0] ring_in_log [64];
  int ring_position_log [64];
  bit [15:0] ring_w0_log [64];
  int ring_tag_log [64];
  bit ring_prev_frame = 1'b0;
  int ring_prev_position = -1;
  bit [15:0] ring_current_w0;
  int ring_request_words = 4;
  bit [16:0] ring_response [8];
  bit ring_response_lost = 1'b0;
  bit ring_response_grace = 1'b0;
  bit ring_response_done = 1'b0;
  int ring_busy_count = 0;
  int ring_lost_count = 0;

  always @(posedge ring_clk) begin
    int slot;
    int position;
    bit [16:0] word;
    int source;
    bit [16:0] in_word;
    int in_position;
    bit [15:0] w0;
    bit [16:0] out_word;
    bit active;
    bit [16:0] want;
    bit any_op;
    int tag;
    bit [16:0] next;
    ring_edge++;
    slot = int'(ring_edge % 64);

    // Sample and parse the input word
    word = {ring_in_frame, ring_in_data};
    if (ring_in_frame === 1'b1) begin
      position = ring_prev_frame ? ring_prev_position + 1 : 0;
      if (position == 0) begin
        ring_current_w0 = ring_in_data;
      end
    end else begin
      position = -1;
    end
    ring_prev_frame = (ring_in_frame === 1'b1);
    ring_prev_position = position;
    ring_in_log[slot] = word;
    ring_position_log[slot] = position;
    ring_w0_log[slot] = ring_current_w0;
    ring_tag_log[slot] = ring_driven_position;

    // Reset
    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_active_edge = 1 << 30;
      if (ring_reset_edges > 2 && ring_out_frame !== 1'b0) begin
        fail($sformatf("ring_out_frame high in ring reset (%0d ring edges into it)", ring_reset_edges));
      end
    end else begin
      if (ring_reset_edges > 0) begin
        ring_active_edge = ring_edge + 4;
      end
      ring_reset_edges = 0;
    end

    // Forwarding two cycles later
    if (ring_edge >= 2) begin
      source = int'((ring_edge - 2) % 64);
      in_word = ring_in_log[source];
      in_position = ring_position_log[source];
      w0 = ring_w0_log[source];
      out_word = {ring_out_frame, ring_out_data};
      active = ring_rst_n && (ring_edge - 2 >= ring_active_edge);
      if (active) begin
        want = in_word;
        any_op = 1'b0;
        if (in_position == 0) begin
          case (in_word[15:13])
            3'd7: ;
            3'd0: begin
              want[15:13] = 3'd7;
              if (in_word[12:10] <= 3'd2) begin
                any_op = 1'b1;
              end
            end
            default: want[15:13] = in_word[15:13] - 3'd1;
          endcase
          if (any_op) begin
            if (out_word[16] !== 1'b1 || out_word[15:13] !== 3'd7 || out_word[9:0] !== in_word[9:0] ||
                (out_word[12:10] !== 3'd4 && out_word[12:10] !== 3'd5)) begin
              fail($sformatf("ring response W0 0x%04h to command 0x%04h", out_word[15:0], in_word[15:0]));
            end
          end else if (out_word !== want) begin
            fail($sformatf("ring W0 0x%05h forwarded as 0x%05h, expected 0x%05h", in_word, out_word, want));
          end
        end else if (in_position >= 1 && in_position <= 3 && w0[15:13] == 3'd0 && w0[12:10] == 3'd3) begin
          if (out_word[16] !== 1'b1) begin
            fail("ring read response lost its frame");
          end
        end else if (in_position >= 0 && in_position <= 3) begin
          if (out_word !== want) begin
            fail($sformatf("ring word %0d 0x%05h forwarded as 0x%05h", in_position, in_word, out_word));
          end
        end else if (in_position < 0) begin
          if (out_word !== want) begin
            fail($sformatf("ring idle word 0x%05h forwarded as 0x%05h", in_word, out_word));
          end
        end
      end

      // Collect the response of the packet in flight
      if (ring_tag_log[source] >= 0 && !ring_response_done) begin
        tag = ring_tag_log[source];
        if (!ring_rst_n) begin
          ring_response_lost = 1'b1;
        end else begin
          ring_response[tag] = out_word;
          if (!active) begin
            ring_response_grace = 1'b1;
          end
        end
        if (tag == ring_request_words - 1) begin
          ring_response_done = 1'b1;
        end
      end
    end

    // Drive the next word
    if (ring_tx.size() > 0) begin
      next = ring_tx.pop_front();
      ring_driven_position = ring_tx_position.pop_front();
      ring_in_frame <= next[16];
      ring_in_data <= next[15:0];
    end else begin
      ring_driven_position = -1;
      ring_in_frame <= 1'b0;
      ring_in_data <= 16'($urandom());
    end
  end

  // Send one packet and wait for what comes back in its place
  task automatic send_packet(bit [15:0] w0, bit [47:0] data, int words, bit pair = 1'b0,
                            bit [15:0] second_w0 = '0, bit [47:0] second_data = '0);
    int waited = 0;
    ring_request_words = pair ? 8 : words;
    ring_response_done = 1'b0;
    ring_response_lost = 1'b0;
    ring_response_grace = 1'b0;
    for (int i = 0; i < 8; i++) begin
      ring_response[i] = '0;
    end
    ring_tx.push_back({1'b1, w0});
    ring_tx_position.push_back(0);
    for (int i = 1; i < words; i++) begin
      ring_tx.push_back({1'b1, data[16*(i-1) +: 16]});
      ring_tx_position.push_back(i);
    end
    ring_tx.push_back({1'b0, 16'($urandom())});
    ring_tx_position.push_back(-1);
    if (pair) begin
      ring_tx.push_back({1'b1, second_w0});
      ring_tx_position.push_back(4);
      for (int i = 1; i < 4; i++) begin
        ring_tx.push_back({1'b1, second_data[16*(i-1) +: 16]});
        ring_tx_position.push_back(4 + i);
      end
      ring_tx.push_back({1'b0, 16'($urandom())});
      ring_tx_position.push_back(-1);
    end
    while (!ring_response_done) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 40) begin
        fail("ring packet never came back");
      end
    end
  endtask

  // A write answer is done or busy, with the index and data unchanged
  function automatic bit write_answer_valid(bit [15:0] w0, bit [47:0] data);
    if (ring_response[0] !== {1'b1, 3'd7, 3'd4, w0[9:0]} && ring_response[0] !== {1'b1, 3'd7, 3'd5, w0[9:0]}) begin
      return 1'b0;
    end
    for (int i = 1; i < 4; i++) begin
      if (ring_response[i] !== {1'b1, data[16*(i-1) +: 16]}) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit read_answer_valid(bit [15:0] w0);
    return ring_response[0] === {1'b1, 3'd7, w0[12:0]} && ring_response[1][16] === 1'b1 &&
           ring_response[2][16] === 1'b1 && ring_response[3][16] === 1'b1;
  endfunction

  // Ring requests, served one at a time
  typedef struct {
    int kind;
    bit [15:0] w0;
    bit [47:0] data;
    bit [47:0] second_data;
    int words;
  } ring_request_t;

  localparam int RING_PACKET = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_READ = 2;
  localparam int RING_PAIR = 3;

  ring_request_t ring_requests [$];
  int ring_requests_made = 0;
  int ring_requests_served = 0;
  bit [47:0] ring_read_value;

  // Retry a busy write, and resend a command whose answer was lost or cut by a reset
  initial begin
    ring_request_t request;
    bit done;
    forever begin
      wait (ring_requests_made > ring_requests_served);
      request = ring_requests.pop_front();
      if (request.kind == RING_PACKET) begin
        send_packet(request.w0, request.data, request.words);
      end else if (request.kind == RING_PAIR) begin
        send_packet(request.w0, request.data, 4, 1'b1, request.w0, request.second_data);
      end else begin
        done = 1'b0;
        for (int attempt = 0; attempt < 60 && !done; attempt++) begin
          if (request.kind == RING_WRITE) begin
            // Leave a gap so that table loads are seldom answered busy
            repeat (3) @(posedge ring_clk);
          end else begin
            request.data = {$urandom(), 16'($urandom())};
          end
          send_packet(request.w0, request.data, 4);
          if (ring_response_lost) begin
            ring_lost_count++;
            repeat (4) @(posedge ring_clk);
          end else if (request.kind == RING_WRITE ? !write_answer_valid(request.w0, request.data) :
                       !read_answer_valid(request.w0)) begin
            if (!ring_response_grace) begin
              fail($sformatf("ring command 0x%04h answered 0x%05h 0x%05h 0x%05h 0x%05h", request.w0, ring_response[0],
                             ring_response[1], ring_response[2], ring_response[3]));
            end
            ring_lost_count++;
          end else if (request.kind == RING_READ) begin
            ring_read_value = {ring_response[3][15:0], ring_response[2][15:0], ring_response[1][15:0]};
            done = 1'b1;
          end else if (ring_response[0][12:10] == 3'd4) begin
            done = 1'b1;
          end else begin
            ring_busy_count++;
          end
        end
        if (!done) begin
          fail($sformatf("ring command 0x%04h never done", request.w0));
        end
      end
      ring_requests_served++;
    end
  end

  task automatic ring_call(int kind, bit [15:0] w0, bit [47:0] data, int words, bit [47:0] second_data = '0);
    ring_request_t request;
    int ticket;
    request.kind = kind;
    request.w0 = w0;
    request.data = data;
    request.second_data = second_data;
    request.words = words;
    ticket = ring_requests_made;
    ring_requests.push_back(request);
    ring_requests_made++;
    wait (ring_requests_served > ticket);
  endtask

  task automatic ring_packet(bit [15:0] w0, bit [47:0] data, int words, output bit lost,
                             output bit [16:0] response [4]);
    ring_call(RING_PACKET, w0, data, words);
    lost = ring_response_lost;
    for (int i = 0; i < 4; i++) begin
      response[i] = ring_response[i];
    end
  endtask

  task automatic ring_write(int op, int index, bit [47:0] data);
    ring_call(RING_WRITE, {3'd0, 3'(op), 10'(index)}, data, 4);
  endtask

  task automatic ring_read(int index, output bit [47:0] value);
    ring_call(RING_READ, {3'd0, 3'd3, 10'(index)}, 48'h0, 4);
    value = ring_read_value;
  endtask

  // Load every entry that the tables set
  task automatic load_tables();
    int writes = 0;
    for (int i = 0; i < 256; i++) begin
      if (tables.type_set[i]) begin
        ring_write(1, i, {16'h0000, tables.type_header[i]});
        writes++;
      end
    end
    for (int i = 0; i < 1024; i++) begin
      if (tables.descriptor_set[i]) begin
        ring_write(0, i, {14'h0000, tables.descriptor[i]});
        writes++;
      end
    end
    tables.copy_to(model);
    gen.use_tables(tables);
    repeat (10) @(posedge ring_clk);
    phase($sformatf("%0d table entries loaded, %0d busy answers", writes, ring_busy_count));
  endtask

  task automatic write_descriptor(int index, bit [33:0] value);
    tables.set_descriptor(index, value);
    ring_write(0, index, {14'h0000, value});
    tables.copy_to(model);
    gen.use_tables(tables);
  endtask

  task automatic set_chunk_size(int size);
    ring_write(2, 0, 48'(size));
    repeat (10) @(posedge ring_clk);
    model.chunk_size = size;
    phase($sformatf("CHUNK_SIZE %0d", size));
  endtask

  // Read the status registers and compare them with what the bench saw
  task automatic do_check_status(string where);
    bit [47:0] value;
    int unused_chunks;
    bit supply = chk_enable;

    // Hold the chunk supply so that CHUNKS is steady
    chk_enable = 1'b0;
    repeat (16) @(posedge ring_clk);
    ring_read(3, value);
    if (value !== 48'h0000_004F_474D) begin
      fail($sformatf("ID reads 0x%012h at %s", value, where));
    end
    ring_read(0, value);
    if (value[31:0] !== messages_done[31:0]) begin
      fail($sformatf("MESSAGES reads %0d, %0d completions seen at %s", value[31:0], messages_done, where));
    end
    ring_read(1, value);
    if (value[31:0] !== slow_done[31:0]) begin
      fail($sformatf("SLOW reads %0d, %0d slow completions seen at %s", value[31:0], slow_done, where));
    end
    ring_read(2, value);
    unused_chunks = (chunk_handed - epoch_first_chunk) - model.chunks_used;
    if (!model.have_chunk ? (value[9:0] != unused_chunks) :
        (value[9:0] > unused_chunks + 1 ||
         value[9:0] < ((model.chunk_offset >= model.chunk_size) ? unused_chunks - 1 : unused_chunks))) begin
      fail($sformatf("CHUNKS reads %0d, %0d chunks unused at %s", value[9:0], unused_chunks, where));
    end
    chk_enable = supply;
    phase($sformatf("status at %s: %0d messages, %0d slow, %0d chunks", where, messages_done, slow_done,
                    value[9:0]));
  endtask

  // ---------------------------------------------------------------------------
  // Waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit axi_idle();
    return aw_queue.size() == 0 && w_data_queue.size() == 0 && b_queue.size() == 0 &&
           axi_awvalid !== 1'b1 && axi_wvalid !== 1'b1 && !axi_bvalid;
  endfunction

  task automatic do_wait_quiet(string where, int limit);
    int waited = 0;
    while (records_waiting() > 0 || completions_waiting() > 0 || !axi_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not quiet at %s: %0d records, %0d completions, %0d writes outstanding", where,
                       records_waiting(), completions_waiting(), b_queue.size()));
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_records_sent(int limit = 100000);
    int waited = 0;
    while (records_waiting() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("records not taken");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Assert the core reset, which ends the core epoch at once
  function automatic void assert_core_reset();
    core_rst_n = 1'b0;
    begin_epoch();
  endfunction

  // Offer the first record and chunk so that both transfer in the first cycle out of reset
  function automatic void prime_first_access();
    gen.open(ROOT_GENERAL);
    gen.scalar(GENERAL_WORD, 64'h0000_0000_A5C3_0F96);
    gen.scalar(GENERAL_BYTE, 64'h5A, 1'b1, 1'b1);
    fld_valid = 1'b1;
    fld_data = gen.records[0];
  endfunction

  // Wait for the core to leave reset and check that every port can transfer in that cycle
  task automatic do_wait_core_out_of_reset(string where, bit check_access);
    int waited = 0;
    forever begin
      @(posedge core_clk);
      if (fld_ready === 1'b1 || chk_ready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("core never left reset at %s", where));
      end
    end
    if (check_access && (fld_ready !== 1'b1 || chk_ready !== 1'b1 || fld_valid !== 1'b1 || chk_valid !== 1'b1)) begin
      fail($sformatf("first cycle out of reset at %s: fld_ready %b chk_ready %b fld_valid %b chk_valid %b", where,
                     fld_ready, chk_ready, fld_valid, chk_valid));
    end
    core_release_cycle = cycle;
  endtask

  task automatic do_core_reset_pulse(int cycles, string where, bit check_access);
    realtime offset = core_period * $urandom_range(1, 99) / 100.0;
    #(offset);
    assert_core_reset();
    #(0.01);
    if (fld_ready !== 1'b0 || chk_ready !== 1'b0 || cpl_valid !== 1'b0) begin
      fail("handshake outputs not low at once in core reset");
    end
    if (check_access) begin
      prime_first_access();
    end
    #(cycles * core_period + core_period * $urandom_range(0, 99) / 100.0);
    core_rst_n = 1'b1;
    do_wait_core_out_of_reset(where, check_access);
  endtask

  task automatic ring_reset_pulse(int cycles);
    realtime offset = ring_period * $urandom_range(1, 99) / 100.0;
    #(offset);
    ring_rst_n = 1'b0;
    #(cycles * ring_period + ring_period * $urandom_range(0, 99) / 100.0);
    ring_rst_n = 1'b1;
  endtask

  // Pulse both resets, which also reset the write fabric
  task automatic do_both_reset_pulse(int ring_cycles, string where, bit check_access);
    realtime offset = core_period * $urandom_range(1, 99) / 100.0;
    #(offset);
    fabric_rst = 1'b1;
    ring_rst_n = 1'b0;
    assert_core_reset();
    #(0.01);
    if (fld_ready !== 1'b0 || chk_ready !== 1'b0 || cpl_valid !== 1'b0) begin
      fail("handshake outputs not low at once in reset");
    end
    if (check_access) begin
      prime_first_access();
    end
    #(ring_cycles * ring_period);
    fabric_rst = 1'b0;
    if ($urandom_range(0, 1)) begin
      ring_rst_n = 1'b1;
      #(core_period * $urandom_range(0, 400) / 100.0);
      core_rst_n = 1'b1;
    end else begin
      realtime ring_delay = core_period * $urandom_range(0, 400) / 100.0;
      core_rst_n = 1'b1;
      fork
        begin
          #(ring_delay);
          ring_rst_n = 1'b1;
        end
      join_none
    end
    do_wait_core_out_of_reset(where, check_access);
  endtask

  // ---------------------------------------------------------------------------
  // Long waits, status checks and reset pulses, served one at a time

  typedef struct {
    int kind;
    string where;
    int count;
    bit flag;
  } helper_request_t;

  localparam int HELP_QUIET = 0;
  localparam int HELP_STATUS = 1;
  localparam int HELP_OUT_OF_RESET = 2;
  localparam int HELP_CORE_RESET = 3;
  localparam int HELP_BOTH_RESET = 4;

  helper_request_t helper_requests [$];
  int helper_requests_made = 0;
  int helper_requests_served = 0;

  initial begin
    helper_request_t request;
    forever begin
      wait (helper_requests_made > helper_requests_served);
      request = helper_requests.pop_front();
      case (request.kind)
        HELP_QUIET: do_wait_quiet(request.where, request.count);
        HELP_STATUS: do_check_status(request.where);
        HELP_OUT_OF_RESET: do_wait_core_out_of_reset(request.where, request.flag);
        HELP_CORE_RESET: do_core_reset_pulse(request.count, request.where, request.flag);
        default: do_both_reset_pulse(request.count, request.where, request.flag);
      endcase
      helper_requests_served++;
    end
  end

  task automatic helper_call(int kind, string where, int count, bit flag);
    helper_request_t request;
    int ticket;
    request.kind = kind;
    request.where = where;
    request.count = count;
    request.flag = flag;
    ticket = helper_requests_made;
    helper_requests.push_back(request);
    helper_requests_made++;
    wait (helper_requests_served > ticket);
  endtask

  task automatic wait_quiet(string where, int limit = 100000);
    helper_call(HELP_QUIET, where, limit, 1'b0);
  endtask

  task automatic check_status(string where);
    helper_call(HELP_STATUS, where, 0, 1'b0);
  endtask

  task automatic wait_core_out_of_reset(string where, bit check_access = 1'b1);
    helper_call(HELP_OUT_OF_RESET, where, 0, check_access);
  endtask

  task automatic core_reset_pulse(int cycles, string where, bit check_access = 1'b1);
    helper_call(HELP_CORE_RESET, where, cycles, check_access);
  endtask

  task automatic both_reset_pulse(int ring_cycles, string where, bit check_access = 1'b1);
    helper_call(HELP_BOTH_RESET, where, ring_cycles, check_access);
  endtask

  // ---------------------------------------------------------------------------
  // Start and end of a run

  task automatic start_run();
    begin_epoch();
    tables.standard();
    gen.use_tables(tables);

    // Both resets and the fabric reset from time zero
    fabric_rst = 1'b1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(5 * ring_period);
    fabric_rst = 1'b0;
    ring_rst_n = 1'b1;
    #(ring_period * $urandom_range(0, 99) / 100.0);
    core_rst_n = 1'b1;
    chk_enable = 1'b0;
    wait_core_out_of_reset("power-up", 1'b0);
    repeat (6) @(posedge ring_clk);
    phase("out of reset");
  endtask

  // Compare every byte of the chunks that the run used
  function automatic void compare_all();
    for (int e = 0; e < epoch_models.size(); e++) begin
      ogm_model owner_model = epoch_models[e];
      for (int m = 0; m < owner_model.messages.size(); m++) begin
        ogm_message message = owner_model.messages[m];
        int key = message_key(e, message.id);
        if (completed.exists(key) && !skip_compare.exists(key)) begin
          compare_message(owner_model, message);
        end
      end
    end
    for (int c = epoch_first_chunk; c < epoch_first_chunk + model.chunks_used; c++) begin
      bit [47:0] base = chunk_plan.bases[c];
      bit covered [4096];
      for (int offset = 0; offset < 4096; offset++) begin
        covered[offset] = 1'b0;
      end
      foreach (model.messages[m]) begin
        ogm_message message = model.messages[m];
        if (message.span_start.exists(base[47:12])) begin
          for (int offset = message.span_start[base[47:12]]; offset < message.span_end[base[47:12]]; offset++) begin
            covered[offset] = 1'b1;
          end
        end
      end
      for (int offset = 0; offset < 4096; offset++) begin
        bit [47:0] address = base + offset;
        if (!covered[offset] && host.exists(address) && host[address] != 8'h00) begin
          fail($sformatf("byte 0x%012h outside every allocation is 0x%02h", address, host[address]));
        end
      end
    end
  endfunction

  task automatic end_run();
    wait_quiet("end of run");
    compare_all();
    check_status("end of run");
    phase($sformatf("%0d records, %0d writes, %0d completions this epoch, %0d lost to resets, %0d busy and %0d lost ring answers",
                    records_accepted, writes_total, messages_done, lost_messages, ring_busy_count, ring_lost_count));
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // ---------------------------------------------------------------------------
  // Tests

  // Measure accepted records and allocations over a steady window
  task automatic measure_window(longint after_records, int cycles, output longint records,
                                output longint allocations);
    while (records_accepted < after_records) begin
      @(posedge core_clk);
    end
    window_records = 0;
    window_allocations = 0;
    window_chunks = 0;
    window_from = cycle + 2;
    window_to = window_from + cycles;
    while (cycle < window_to + 2) begin
      @(posedge core_clk);
    end
    records = window_records;
    allocations = window_allocations;
  endtask

  // Let the previous phase finish, then announce the next one
  task automatic next_phase(string text);
    wait_quiet(text);
    phase(text);
  endtask

  function automatic void mark_unchecked_last();
    skip_compare[message_key(epoch, model.messages.size() - 1)] = 1'b1;
  endfunction

  function automatic ogm_message last_message();
    return model.messages[model.messages.size() - 1];
  endfunction

  // Check the completion status that the model gave a message
  function automatic void expect_status(ogm_message message, bit [15:0] status, string what);
    if (message.status != status) begin
      fail($sformatf("model gives status 0x%04h for %s, the case needs 0x%04h", message.status, what, status));
    end
  endfunction

  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint records;
    longint allocations;
    longint start_cycle;
    start_run();
    load_tables();
    chk_enable = 1'b1;
    wait_cycles(300);

    next_phase("stream of nested opens and short strings, no back-pressure");
    for (int m = 0; m < 330; m++) begin
      case (m % 3)
        0: gen.wide_message();
        1: gen.nested_message();
        default: gen.strings_message();
      endcase
    end
    start_cycle = cycle;
    measure_window(2000, 2000, records, allocations);
    $display("FIGURE fields_per_kcycle %0d", records / 2);
    $display("FIGURE allocs_per_kcycle %0d", allocations / 2);
    if (records < 2000 || allocations < 2000) begin
      fail($sformatf("sustained rate %0d records and %0d allocations in 2000 cycles", records, allocations));
    end
    wait_quiet("workload");
    $display("FIGURE cycles %0d", last_completion_cycle - start_cycle);
    phase($sformatf("%0d messages complete", messages_done));

    next_phase("bursts of lines closing faster than one a cycle, fabric ready");
    load_burst_tables();
    burst_message();
  endtask

  // Root 16 of 4,096 bytes with 62 scalar slots and 62 children of 192 bytes
  task automatic load_burst_tables();
    tables.set_descriptor(16, make_message_descriptor(KIND_MESSAGE, 0, 1, 100));
    tables.set_type(1, make_type_header(4096, 3, 170));
    tables.set_descriptor(100, make_scalar_descriptor(8, 3, 0));
    for (int j = 1; j <= 62; j++) begin
      tables.set_descriptor(100 + j, make_scalar_descriptor(64 * j + 16, 3, j));
      tables.set_descriptor(200 + j, make_message_descriptor(KIND_MESSAGE, 64 * j + 24 + 8 * (j % 4), 2, 700));
    end
    tables.set_type(2, make_type_header(192, 3, 3));
    tables.set_descriptor(700, make_scalar_descriptor(8, 3, 0));
    tables.set_descriptor(701, make_scalar_descriptor(64, 3, 1));
    tables.set_descriptor(702, make_bytes_descriptor(128));

    // Write the entries over the ring
    ring_write(1, 1, {16'h0000, tables.type_header[1]});
    ring_write(1, 2, {16'h0000, tables.type_header[2]});
    ring_write(0, 16, {14'h0000, tables.descriptor[16]});
    for (int i = 100; i <= 162; i++) begin
      ring_write(0, i, {14'h0000, tables.descriptor[i]});
    end
    for (int i = 201; i <= 262; i++) begin
      ring_write(0, i, {14'h0000, tables.descriptor[i]});
    end
    for (int i = 700; i <= 702; i++) begin
      ring_write(0, i, {14'h0000, tables.descriptor[i]});
    end
    tables.copy_to(model);
    gen.use_tables(tables);
    repeat (10) @(posedge ring_clk);
    phase("burst tables loaded");
  endtask

  // Three children a repetition, each with an 8-byte value, between runs of scalars
  task automatic burst_message();
    int j = 1;
    longint writes_before = writes_total;
    longint records_before = records_accepted;
    longint from_cycle;
    b_delay_min = 0;
    b_delay_max = 4;
    stall_cycles = 0;
    ready_stall_cycles = 0;
    count_stalls = 1'b1;
    from_cycle = cycle;
    gen.open(16);
    for (int repetition = 0; repetition < 40; repetition++) begin
      gen.scalar(1, {$urandom(), $urandom()});
      for (int child = 0; child < 3; child++) begin
        gen.open(100 + j);
        gen.value(2, 8, 1'b1);
        j = (j == 62) ? 1 : j + 1;
      end
      for (int i = 0; i < 7; i++) begin
        gen.scalar(0, {$urandom(), $urandom()});
      end
    end
    gen.scalar(0, {$urandom(), $urandom()}, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0000, "burst message");
    wait_records_sent();
    count_stalls = 1'b0;
    wait_quiet("burst message");
    phase($sformatf("%0d records in %0d cycles, %0d held with the fabric ready, %0d held in all, %0d writes",
                    records_accepted - records_before, last_accept_cycle - from_cycle, ready_stall_cycles,
                    stall_cycles, writes_total - writes_before));
    if (ready_stall_cycles > 0) begin
      fail($sformatf("record stream held %0d cycles with the fabric ready", ready_stall_cycles));
    end
    b_delay_max = 0;
  endtask

  task automatic test_repeated();
    longint records;
    longint allocations;
    start_run();
    load_tables();
    chk_enable = 1'b1;

    next_phase("only element followed at once by the close");
    gen.open(ROOT_REPEATED);
    gen.scalar(1, 64'h1122_3344_5566_7788);
    gen.scalar(4, 64'h99, 1'b1, 1'b1);
    gen.open(ROOT_REPEATED);
    gen.open(3);
    gen.value(1, 5, 1'b1);
    gen.scalar(4, 64'h77, 1'b1, 1'b1);
    gen.open(ROOT_REPEATED);
    gen.open(3, 1'b1);
    gen.scalar(4, 64'h66, 1'b1, 1'b1);
    gen.open(ROOT_GENERAL);
    gen.open(GENERAL_CHILD);
    gen.scalar(4, 64'hBEEF);
    gen.scalar(1, 64'hDEAD_0001, 1'b1);
    gen.scalar(GENERAL_BYTE, 64'h31, 1'b1, 1'b1);

    next_phase("close mark on the element's own record");
    gen.open(ROOT_REPEATED);
    gen.scalar(1, 64'hCAFE_F00D, 1'b1, 1'b1);
    gen.open(ROOT_GENERAL);
    gen.open(GENERAL_CHILD);
    gen.scalar(4, 64'h1234, 1'b1);
    gen.scalar(GENERAL_BYTE, 64'h32, 1'b1, 1'b1);
    gen.open(ROOT_GENERAL);
    gen.scalar(GENERAL_BYTE, 64'h33);
    gen.scalar(GENERAL_LIST, 64'h0BAD_F00D, 1'b1, 1'b1);

    next_phase("two runs of one field");
    gen.open(ROOT_REPEATED);
    for (int i = 0; i < 3; i++) begin
      gen.scalar(1, {$urandom(), $urandom()});
    end
    gen.scalar(2, {$urandom(), $urandom()});
    gen.scalar(2, {$urandom(), $urandom()});
    for (int i = 0; i < 4; i++) begin
      gen.scalar(1, {$urandom(), $urandom()});
    end
    gen.scalar(4, 64'h5, 1'b1, 1'b1);

    next_phase("runs that span children");
    gen.open(ROOT_REPEATED);
    gen.open(3);
    gen.value(1, 7);
    gen.scalar(3, {$urandom(), $urandom()}, 1'b1);
    gen.open(3);
    gen.open(2);
    gen.value(1, 3, 1'b1);
    gen.scalar(3, {$urandom(), $urandom()}, 1'b1);
    gen.open(3, 1'b1);
    gen.open(8);
    gen.scalar(1, {$urandom(), $urandom()});
    gen.scalar(1, {$urandom(), $urandom()});
    gen.scalar(6, {$urandom(), $urandom()});
    gen.scalar(4, {$urandom(), $urandom()}, 1'b1);
    gen.open(8);
    gen.scalar(7, {$urandom(), $urandom()}, 1'b1);
    gen.scalar(1, {$urandom(), $urandom()});
    gen.scalar(1, {$urandom(), $urandom()});
    gen.scalar(4, 64'h6, 1'b1, 1'b1);

    next_phase("a run open at every stack level under deeper runs");
    for (int deepest = 16; deepest >= 14; deepest--) begin
      gen.nested_runs_message(deepest);
      expect_status(last_message(), 16'h0000, $sformatf("runs at %0d levels", deepest));
    end

    next_phase("close with pending runs followed at once by an open");
    gen.open(ROOT_GENERAL);
    gen.open(GENERAL_SELF);
    for (int i = 0; i < 3; i++) begin
      gen.scalar(GENERAL_LIST, {$urandom(), $urandom()});
    end
    gen.scalar(GENERAL_LIST_WIDE, {$urandom(), $urandom()});
    gen.scalar(GENERAL_LIST_WIDE, {$urandom(), $urandom()}, 1'b1);
    gen.open(GENERAL_CHILD);
    gen.scalar(4, {$urandom(), $urandom()});
    gen.scalar(1, {$urandom(), $urandom()}, 1'b1);
    gen.scalar(GENERAL_LIST, {$urandom(), $urandom()});
    gen.scalar(GENERAL_BYTE, 64'h44, 1'b1, 1'b1);
    gen.open(ROOT_REPEATED);
    gen.scalar(6, {$urandom(), $urandom()});
    gen.scalar(4, 64'h7, 1'b1, 1'b1);
    gen.filler_message();

    next_phase("256 elements in one run, and 256 runs");
    gen.open(ROOT_REPEATED);
    for (int i = 0; i < 256; i++) begin
      gen.scalar(1, {$urandom(), $urandom()}, i == 255, i == 255);
    end
    gen.open(ROOT_REPEATED);
    for (int i = 0; i < 256; i++) begin
      gen.scalar((i % 2 == 0) ? 1 : 6, {$urandom(), $urandom()}, i == 255, i == 255);
    end
    expect_status(last_message(), 16'h0000, "256 runs");
    wait_quiet("element limits");

    next_phase("random messages with runs");
    gen.max_run = 20;
    for (int m = 0; m < 30; m++) begin
      gen.message(($urandom_range(0, 1) == 0) ? ROOT_REPEATED : ROOT_GENERAL);
    end
    wait_quiet("random runs");

    next_phase("sustained repeated fields");
    for (int m = 0; m < 100; m++) begin
      gen.open(ROOT_REPEATED);
      for (int i = 0; i < 20; i++) begin
        gen.scalar(1, {$urandom(), $urandom()});
      end
      for (int i = 0; i < 10; i++) begin
        gen.scalar(2, {$urandom(), $urandom()});
      end
      for (int i = 0; i < 10; i++) begin
        gen.scalar(6, {$urandom(), $urandom()});
      end
      for (int i = 0; i < 8; i++) begin
        gen.scalar(7, {$urandom(), $urandom()});
      end
      gen.scalar(4, {$urandom(), $urandom()}, 1'b1, 1'b1);
    end
    measure_window(records_accepted + 1000, 2000, records, allocations);
    $display("FIGURE repeated_fields_per_kcycle %0d", records / 2);
    wait_quiet("repeated stream");
  endtask

  task automatic test_lookup();
    start_run();
    load_tables();
    chk_enable = 1'b1;
    wait_cycles(100);

    next_phase("context after opens and closes at full rate");
    gen.open(ROOT_GENERAL);
    gen.open(GENERAL_CHILD);
    gen.scalar(1, {$urandom(), $urandom()});
    gen.scalar(5, {$urandom(), $urandom()}, 1'b1);
    gen.scalar(GENERAL_BYTE, {$urandom(), $urandom()});
    gen.scalar(GENERAL_HALF, {$urandom(), $urandom()});
    gen.open(GENERAL_CHILDREN, 1'b1);
    gen.scalar(GENERAL_WORD, {$urandom(), $urandom()});
    gen.open(GENERAL_SELF, 1'b1);
    gen.scalar(GENERAL_BYTE_NEXT, {$urandom(), $urandom()});
    gen.open(GENERAL_SELVES);
    gen.open(GENERAL_CHILD);
    gen.scalar(1, {$urandom(), $urandom()});
    gen.scalar(5, {$urandom(), $urandom()}, 1'b1);
    gen.scalar(GENERAL_DOUBLE, {$urandom(), $urandom()}, 1'b1);
    gen.scalar(GENERAL_ODD_BYTE, {$urandom(), $urandom()});
    gen.open(GENERAL_CHILD);
    gen.open(3);
    gen.open(3);
    gen.scalar(1, {$urandom(), $urandom()}, 1'b1);
    gen.scalar(5, {$urandom(), $urandom()}, 1'b1);
    gen.scalar(1, {$urandom(), $urandom()}, 1'b1);
    gen.scalar(GENERAL_ODD_HALF, {$urandom(), $urandom()});
    gen.open(GENERAL_SELVES, 1'b1);
    gen.open(GENERAL_SELVES, 1'b1);
    gen.scalar(GENERAL_ODD_WORD, {$urandom(), $urandom()}, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0000, "context sequence");

    next_phase("objects that end with a close-only record");
    gen.open(ROOT_WIDE);
    gen.open(1);
    gen.scalar(3, {$urandom(), $urandom()}, 1'b1);
    gen.close_only(1'b1);
    expect_status(last_message(), 16'h0000, "root whose last field is a child");
    gen.open(ROOT_WIDE);
    gen.open(4);
    gen.scalar(3, {$urandom(), $urandom()});
    gen.open(2);
    gen.open(2);
    gen.value(1, 20, 1'b1);
    gen.close_only();
    gen.close_only();
    gen.open(5);
    gen.close_only();
    gen.close_only(1'b1);
    expect_status(last_message(), 16'h0000, "levels that end together");
    gen.open(ROOT_GENERAL);
    gen.close_only(1'b1, GENERAL_STRING);
    expect_status(last_message(), 16'h0000, "empty root");
    gen.open(ROOT_GENERAL);
    gen.scalar(GENERAL_BYTE, {$urandom(), $urandom()});
    gen.open(GENERAL_SELF);
    gen.scalar(GENERAL_HALF, {$urandom(), $urandom()});
    gen.open(GENERAL_CHILD);
    gen.close_only(1'b0, 4);
    gen.open(GENERAL_SELF);
    gen.close_only(1'b0, GENERAL_CHILD);
    gen.close_only(1'b0, GENERAL_STRING);
    gen.value(GENERAL_STRING, 24);
    gen.open(GENERAL_SELVES);
    gen.close_only(1'b0, GENERAL_SELVES);
    gen.open(GENERAL_CHILD);
    gen.close_only(1'b0, 0);
    gen.scalar(GENERAL_WORD, {$urandom(), $urandom()});
    gen.close_only(1'b1, 4095);
    expect_status(last_message(), 16'h0000, "field numbers of every kind on close-only records");
    gen.open(ROOT_REPEATED);
    gen.scalar(1, {$urandom(), $urandom()});
    gen.scalar(1, {$urandom(), $urandom()});
    gen.open(3);
    gen.scalar(3, {$urandom(), $urandom()});
    gen.close_only(1'b0, 1);
    gen.open(3);
    gen.close_only(1'b0, 3);
    gen.open(8);
    gen.scalar(6, {$urandom(), $urandom()});
    gen.scalar(6, {$urandom(), $urandom()});
    gen.close_only();
    gen.scalar(2, {$urandom(), $urandom()});
    gen.close_only(1'b1, 2);
    expect_status(last_message(), 16'h0000, "runs that a close-only record ends");
    gen.general_message(2);
    wait_quiet("close-only records");

    next_phase("presence words around a subtree that evicts the parent's lines");
    gen.open(ROOT_GENERAL);
    gen.scalar(GENERAL_BYTE, {$urandom(), $urandom()});
    gen.scalar(GENERAL_HALF, {$urandom(), $urandom()});
    gen.open(GENERAL_SELF);
    gen.value(GENERAL_STRING, 300);
    for (int i = 0; i < 6; i++) begin
      gen.open(GENERAL_CHILDREN);
      gen.value(2, 40);
      gen.scalar(1, {$urandom(), $urandom()}, 1'b1);
    end
    gen.scalar(GENERAL_WORD, {$urandom(), $urandom()}, 1'b1);
    gen.scalar(GENERAL_DOUBLE, {$urandom(), $urandom()});
    gen.value(GENERAL_STRING_NEXT, 200);
    gen.scalar(GENERAL_ODD_HALF, {$urandom(), $urandom()});
    gen.scalar(GENERAL_WORD, {$urandom(), $urandom()}, 1'b1, 1'b1);

    next_phase("scalar widths, odd offsets and a scalar received twice");
    gen.open(ROOT_GENERAL);
    gen.scalar(GENERAL_BYTE, {$urandom(), $urandom()}, 1'b0, 1'b0, WIRE_FIXED32);
    gen.scalar(GENERAL_BYTE_NEXT, {$urandom(), $urandom()}, 1'b0, 1'b0, WIRE_FIXED64);
    gen.scalar(GENERAL_HALF, {$urandom(), $urandom()});
    gen.scalar(GENERAL_BYTE, {$urandom(), $urandom()});
    gen.scalar(GENERAL_ODD_BYTE, {$urandom(), $urandom()});
    gen.scalar(GENERAL_ODD_HALF, {$urandom(), $urandom()});
    gen.scalar(GENERAL_ODD_WORD, {$urandom(), $urandom()});
    gen.scalar(GENERAL_LAST, {$urandom(), $urandom()});
    gen.scalar(GENERAL_DOUBLE, {$urandom(), $urandom()});
    gen.scalar(GENERAL_DOUBLE, {$urandom(), $urandom()}, 1'b1, 1'b1);

    next_phase("different root types back to back");
    for (int i = 0; i < 3; i++) begin
      gen.general_message(3);
      gen.open(ROOT_GRANDCHILD);
      gen.scalar(1, {$urandom(), $urandom()});
      gen.value(2, 20, 1'b1, 1'b1);
      gen.strings_message();
      gen.open(ROOT_HIGH);
      gen.scalar(GENERAL_WORD, {$urandom(), $urandom()}, 1'b1, 1'b1);
      gen.open(ROOT_NARROW);
      gen.scalar(6, {$urandom(), $urandom()}, 1'b1, 1'b1);
      gen.open(ROOT_FULL);
      gen.scalar(1023, {$urandom(), $urandom()});
      gen.scalar(2, {$urandom(), $urandom()}, 1'b1, 1'b1);
      gen.wide_message();
    end
    expect_status(last_message(), 16'h0000, "back-to-back roots");
    wait_quiet("context");

    next_phase("least recently used line closes first");
    begin
      ogm_message message;
      int key;
      gen.filler_message();
      gen.open(ROOT_GENERAL);
      gen.open(GENERAL_SELF, 1'b1);
      gen.value(GENERAL_STRING, 16);
      gen.scalar(GENERAL_BYTE, {$urandom(), $urandom()});
      gen.open(GENERAL_CHILD, 1'b1);
      gen.value(GENERAL_STRING_NEXT, 16);
      gen.open(GENERAL_CHILDREN);
      gen.value(2, 16, 1'b1);
      gen.scalar(GENERAL_WORD, {$urandom(), $urandom()}, 1'b1, 1'b1);
      message = last_message();
      key = message_key(epoch, message.id);
      expect_status(message, 16'h0000, "line order");
      wait_quiet("line order");

      // The fifth line evicts the line of the first child's pointer, which no
      // later record touched
      if (!first_write.exists(key) || first_write[key] != message.root + 48'd64) begin
        fail($sformatf("first write of message %0d went to 0x%012h, expected the least recently used line 0x%012h",
                       message.id, first_write.exists(key) ? first_write[key] : 48'd0, message.root + 48'd64));
      end
    end

    next_phase("unknown fields");
    gen.open(ROOT_NARROW);
    gen.scalar(1, 64'h11);
    gen.scalar(2, 64'h22);
    gen.scalar(7, 64'h77);
    gen.scalar(3, 64'h33);
    gen.scalar(4, 64'h44, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0003, "field at the count");
    gen.general_message(2);
    gen.open(ROOT_NARROW);
    gen.scalar(6, 64'h66);
    gen.scalar(1023, 64'h99);
    gen.scalar(3, 64'h33, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0003, "field 1023 in a narrow type");
    gen.open(ROOT_FULL);
    gen.scalar(1023, 64'h5A);
    gen.scalar(1024, 64'hA5);
    gen.scalar(2, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0003, "field 1024");
    gen.open(ROOT_FULL);
    gen.scalar(2, 64'h2);
    gen.scalar(4095, 64'hA5, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0003, "field 4095");
    gen.open(1024);
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0003, "root field 1024");
    gen.open(4095);
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    gen.open(ROOT_ABSENT);
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    gen.open(ROOT_GENERAL);
    gen.scalar(GENERAL_BYTE, 64'h1);
    gen.scalar(GENERAL_ABSENT, 64'h1);
    gen.scalar(GENERAL_HALF, 64'h1, 1'b1, 1'b1);
    gen.open(ROOT_GENERAL);
    gen.open(GENERAL_CHILD);
    gen.scalar(1, 64'h1, 1'b1);
    gen.scalar(GENERAL_KIND_SIX, 64'h1);
    gen.scalar(GENERAL_HALF, 64'h1, 1'b1, 1'b1);
    gen.open(ROOT_GENERAL);
    gen.scalar(0, 64'h1, 1'b1, 1'b1);
    gen.general_message(1);
    wait_quiet("unknown fields");

    next_phase("random messages at full rate");
    for (int m = 0; m < 40; m++) begin
      gen.random_message();
    end
  endtask

  task automatic test_layout();
    start_run();
    load_tables();
    chk_enable = 1'b1;
    wait_cycles(100);

    next_phase("values at chunk ends");
    gen.filler_message();
    gen.open(ROOT_4080);
    gen.value(BIG_STRING, 40, 1'b1, 1'b1);
    gen.filler_message();
    gen.open(ROOT_4000);
    gen.value(BIG_STRING, 200, 1'b1, 1'b1);
    gen.filler_message();
    gen.open(ROOT_64);
    gen.value(BIG_STRING, 4096, 1'b1, 1'b1);
    gen.open(ROOT_64);
    gen.value(BIG_STRING, 4097, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0005, "4,097-byte value");
    gen.filler_message();
    gen.open(ROOT_4000);
    gen.value(BIG_STRING, 96, 1'b1, 1'b1);
    gen.open(ROOT_64);
    gen.value(BIG_STRING, 0, 1'b1, 1'b1);
    gen.open(ROOT_GENERAL);
    gen.value(GENERAL_STRING, 0);
    gen.value(GENERAL_STRING_NEXT, 17, 1'b1, 1'b1);

    next_phase("objects at chunk ends");
    gen.filler_message();
    gen.open(ROOT_64);
    gen.open(BIG_TO_4024);
    gen.value(BIG_STRING, 3, 1'b1);
    gen.value(BIG_STRING, 5, 1'b1, 1'b1);
    gen.filler_message();
    gen.open(ROOT_64);
    gen.open(BIG_TO_4029);
    gen.value(BIG_STRING, 3, 1'b1);
    gen.value(BIG_STRING, 5, 1'b1, 1'b1);
    gen.general_message(2);
    gen.filler_message();
    gen.open(ROOT_64);
    gen.open(BIG_TO_4040);
    gen.value(BIG_STRING, 3, 1'b1);
    gen.value(BIG_STRING, 5, 1'b1, 1'b1);
    gen.filler_message();
    gen.open(ROOT_64);
    gen.open(BIG_TO_4096);
    gen.value(BIG_STRING, 3, 1'b1);
    gen.value(BIG_STRING, 5, 1'b1, 1'b1);
    gen.open(ROOT_64);
    gen.open(BIG_TO_4097);
    gen.value(BIG_STRING, 3, 1'b1);
    gen.value(BIG_STRING, 5, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0005, "4,097-byte object");
    gen.filler_message();
    gen.filler_message();
    wait_quiet("chunk ends");

    next_phase("one short message, then idle");
    begin
      longint sent;
      gen.general_message(2);
      wait_records_sent();
      sent = cycle;
      while (completions_waiting() > 0) begin
        @(posedge core_clk);
        if (cycle > sent + 300) begin
          fail("short message not completed within 300 cycles of idle");
        end
      end
      $display("FIGURE idle_completion_cycles %0d", cycle - sent);
    end

    next_phase("small messages sharing chunks");
    for (int m = 0; m < 60; m++) begin
      if (m % 4 == 3) begin
        gen.open(ROOT_GRANDCHILD);
        gen.scalar(5, {$urandom(), $urandom()}, 1'b1, 1'b1);
      end else begin
        gen.general_message($urandom_range(0, 5));
      end
    end
    wait_quiet("small messages");

    next_phase("chunk size 1024");
    set_chunk_size(1024);
    gen.max_string = 100;
    gen.long_string_percent = 20;
    for (int m = 0; m < 30; m++) begin
      gen.random_message();
    end
    gen.open(ROOT_64);
    gen.value(BIG_STRING, 1024, 1'b1, 1'b1);
    gen.open(ROOT_64);
    gen.value(BIG_STRING, 1025, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0005, "value over the chunk size");
    gen.open(ROOT_2500, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0005, "object over the chunk size");
    gen.general_message(3);
    wait_quiet("chunk size 1024");

    next_phase("chunk size 64");
    set_chunk_size(64);
    gen.open(ROOT_64, 1'b1, 1'b1);
    gen.open(ROOT_GRANDCHILD);
    for (int i = 0; i < 8; i++) begin
      gen.scalar(4, {$urandom(), $urandom()});
    end
    gen.scalar(1, {$urandom(), $urandom()}, 1'b1, 1'b1);
    gen.open(ROOT_GRANDCHILD);
    for (int i = 0; i < 9; i++) begin
      gen.scalar(4, {$urandom(), $urandom()});
    end
    gen.scalar(1, {$urandom(), $urandom()}, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0005, "array over the chunk size");
    gen.open(ROOT_GENERAL, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0005, "root over the chunk size");
    gen.open(ROOT_GRANDCHILD);
    gen.value(2, 48);
    gen.scalar(5, 64'h12, 1'b1, 1'b1);
    wait_quiet("chunk size 64");

    next_phase("chunk size 4032");
    set_chunk_size(4032);
    gen.max_string = 48;
    gen.long_string_percent = 10;
    for (int m = 0; m < 20; m++) begin
      gen.random_message();
    end
    gen.filler_message();
    expect_status(last_message(), 16'h0005, "4,096-byte root with 4,032-byte chunks");
    gen.open(ROOT_3840);
    gen.value(BIG_STRING, 192, 1'b1, 1'b1);
    wait_quiet("chunk size 4032");
    set_chunk_size(4096);
    gen.general_message(2);
  endtask

  task automatic test_alloc();
    longint stall_start;
    int held;
    start_run();
    load_tables();

    next_phase("chunk count");
    chunk_limit = 5;
    chk_enable = 1'b1;
    wait_cycles(50);
    check_status("five chunks");

    next_phase("chunk queue full");
    chunk_limit = 1 << 30;
    begin
      int low = 0;
      int waited = 0;
      while (low < 64) begin
        @(posedge core_clk);
        low = (chk_valid && !chk_ready) ? low + 1 : 0;
        waited++;
        if (waited > 5000) begin
          fail("chk_ready never stayed low");
        end
      end
    end
    if (chunk_handed - epoch_first_chunk != CHUNK_STORE) begin
      fail($sformatf("chunk queue full after %0d chunks, %0d expected", chunk_handed - epoch_first_chunk,
                     CHUNK_STORE));
    end
    check_status("full chunk queue");
    phase($sformatf("block holds %0d chunks", chunk_handed));

    next_phase("consecutive chunk-sized objects");
    for (int i = 0; i < 4; i++) begin
      gen.filler_message();
    end
    for (int i = 0; i < 3; i++) begin
      gen.open(ROOT_2500);
      gen.value(BIG_STRING, 20, 1'b1, 1'b1);
    end
    gen.general_message(1);
    gen.open(ROOT_2500, 1'b1, 1'b1);
    gen.open(ROOT_2500, 1'b1, 1'b1);
    gen.open(ROOT_64);
    gen.open(BIG_TO_2500);
    gen.open(BIG_TO_2500);
    gen.open(BIG_TO_2500);
    gen.value(BIG_STRING, 2000, 1'b1);
    gen.value(BIG_STRING, 1000, 1'b1);
    gen.value(BIG_STRING, 3000, 1'b1);
    gen.value(BIG_STRING, 2, 1'b1, 1'b1);
    wait_quiet("chunk-sized objects");

    next_phase("runs built at a message end, then a root in a new chunk");
    gen.open(ROOT_4000);
    for (int i = 0; i < 12; i++) begin
      gen.scalar(BIG_LIST, {$urandom(), $urandom()});
    end
    gen.value(BIG_STRING, 8, 1'b1, 1'b1);
    gen.filler_message();
    gen.open(ROOT_REPEATED);
    for (int i = 0; i < 100; i++) begin
      gen.scalar(1 + (i / 25) % 2, {$urandom(), $urandom()});
    end
    gen.scalar(4, 64'h1, 1'b1, 1'b1);
    gen.open(ROOT_4096, 1'b1, 1'b1);
    wait_quiet("runs then a new chunk");

    next_phase("chunk queue runs empty mid-message");
    chunk_limit = chunk_handed;
    wait_cycles(20);
    held = chunk_handed - epoch_first_chunk - model.chunks_used;
    for (int i = 0; i < held - 2; i++) begin
      gen.filler_message();
    end
    wait_quiet("draining chunks");
    check_status("two chunks left");
    gen.open(ROOT_64);
    gen.value(BIG_STRING, 1800);
    gen.open(BIG_TO_2500);
    gen.value(BIG_STRING, 1800);
    gen.open(BIG_TO_2500);
    gen.value(BIG_STRING, 1800);
    gen.open(BIG_TO_2500);
    gen.value(BIG_STRING, 30, 1'b1);
    gen.value(BIG_STRING, 40, 1'b1);
    gen.value(BIG_STRING, 50, 1'b1);
    gen.scalar(BIG_LIST, 64'h1);
    gen.scalar(BIG_LIST, 64'h2, 1'b1, 1'b1);
    gen.general_message(4);
    stall_start = cycle;
    while (cycle < last_accept_cycle + 300 && records_waiting() > 0) begin
      @(posedge core_clk);
      if (cycle > stall_start + 20000) begin
        fail("stream never held with the chunk queue empty");
      end
    end
    if (records_waiting() == 0) begin
      fail("records all taken with no chunk to hold them");
    end
    phase($sformatf("stream held with %0d records waiting", records_waiting()));
    chk_gap_percent = 85;
    chunk_limit = 1 << 30;
    wait_quiet("refilled chunk queue");

    next_phase("throttled chunk supply");
    for (int m = 0; m < 60; m++) begin
      if (m % 10 == 0) begin
        gen.filler_message();
      end else begin
        gen.random_message();
      end
    end
    wait_quiet("throttled supply");
    chk_gap_percent = 0;

    next_phase("chunks and one-record messages every cycle from a core reset");
    core_reset_pulse(8, "chunk store refill");
    for (int m = 0; m < 2000; m++) begin
      gen.open(ROOT_64, 1'b1, 1'b1);
      extend_chunk_plan();
    end
    begin
      int taken = 1;
      int stalls = 0;
      longint start = cycle;
      while (records_waiting() > 0) begin
        @(posedge core_clk);
        if (chk_valid && !chk_ready && taken < CHUNK_STORE) begin
          fail($sformatf("chk_ready low %0d cycles after the core left reset with %0d chunks taken",
                         cycle - core_release_cycle, taken));
        end
        taken += (chk_valid && chk_ready);
        stalls += (fld_valid && !fld_ready);
      end
      phase($sformatf("2,003 records in %0d cycles with %0d stalls, %0d chunks taken", cycle - start, stalls,
                      taken));
    end

    next_phase("chunk-sized roots from a full chunk store");
    set_chunk_size(64);
    begin
      int low = 0;
      while (low < 64) begin
        @(posedge core_clk);
        low = (chk_valid && !chk_ready) ? low + 1 : 0;
      end
    end
    held = chunk_handed - epoch_first_chunk - model.chunks_used;
    if (held != CHUNK_STORE) begin
      fail($sformatf("chunk store full with %0d chunks, %0d expected", held, CHUNK_STORE));
    end
    for (int m = 0; m < 2000; m++) begin
      gen.open(ROOT_64, 1'b1, 1'b1);
      extend_chunk_plan();
    end
    begin
      longint records;
      longint allocations;
      measure_window(records_accepted + 100, 1000, records, allocations);
      phase($sformatf("%0d records and %0d chunks taken in 1,000 cycles", records, window_chunks));
      if (records != 1000 || window_chunks != 1000) begin
        fail($sformatf("%0d records and %0d chunks taken in 1,000 cycles, one a cycle expected", records,
                       window_chunks));
      end
    end
    wait_quiet("chunk-sized roots");
    set_chunk_size(4096);

    // Hand single chunks to a stream in which every record starts a new
    // chunk, so that each chunk is taken by the first record and the next
    // record must wait in stage 3.
    next_phase("chunk-sized roots with chunks handed one at a time");
    chk_enable = 1'b0;
    core_reset_pulse(8, "single chunks", 1'b0);
    set_chunk_size(64);
    for (int m = 0; m < 200; m++) begin
      gen.open(ROOT_64, 1'b1, 1'b1);
    end
    chk_gap_percent = 90;
    chk_enable = 1'b1;
    wait_quiet("single chunks");
    phase($sformatf("%0d messages in %0d chunks handed", messages_done, chunk_handed - epoch_first_chunk));
    chk_gap_percent = 0;

    next_phase("three chunks recycled on completion");
    chk_enable = 1'b0;
    core_reset_pulse(8, "recycled chunks", 1'b0);
    set_chunk_size(256);
    for (int i = chk_owned; i < 40; i++) begin
      chunk_plan.bases[chunk_handed + i] = chunk_plan.bases[chunk_handed + i % chk_owned];
    end
    chk_recycle = 1'b1;
    chk_enable = 1'b1;
    last_accept_cycle = cycle;
    for (int m = 0; m < 96; m++) begin
      while (records_waiting() >= 8) begin
        @(posedge core_clk);
        if (cycle > last_accept_cycle + 500) begin
          fail($sformatf("stream stopped after %0d completions with %0d chunks handed and %0d taken by allocations",
                         messages_done, chunk_handed - epoch_first_chunk, model.chunks_used));
        end
      end
      gen.open(ROOT_GRANDCHILD);
      gen.scalar(1, {$urandom(), $urandom()});
      gen.scalar(5, {$urandom(), $urandom()});
      gen.scalar(1, {$urandom(), $urandom()}, 1'b1, 1'b1);
    end
    wait_quiet("recycled chunks");
    phase($sformatf("%0d messages in %0d chunks handed", messages_done, chunk_handed - epoch_first_chunk));
    chk_recycle = 1'b0;
    chk_enable = 1'b0;
  endtask

  task automatic test_slowpath();
    start_run();
    load_tables();
    chk_enable = 1'b1;
    wait_cycles(300);

    next_phase("saturated 8,292-byte value at chunk offset 3,840");
    gen.filler_message();
    wait_quiet("before the saturated value");
    gen.open(ROOT_3840);
    wait_records_sent();
    wait_cycles(20);
    stall_cycles = 0;
    count_stalls = 1'b1;
    gen.value(BIG_STRING, 8292, 1'b1, 1'b1, WIRE_DELIMITED, -1, 8191);
    expect_status(last_message(), 16'h0005, "8,292-byte value");
    wait_records_sent();
    count_stalls = 1'b0;
    phase($sformatf("519 beats consumed with %0d stall cycles", stall_cycles));
    if (stall_cycles > 16) begin
      fail($sformatf("slow-path beats not consumed at full rate: %0d stall cycles", stall_cycles));
    end
    gen.general_message(2);
    wait_quiet("saturated value");

    next_phase("writes before the slow path are completed");
    gen.open(ROOT_GENERAL);
    gen.scalar(GENERAL_BYTE, 64'h12);
    gen.open(GENERAL_CHILD);
    gen.scalar(1, 64'h3456_789A);
    gen.value(2, 33, 1'b1);
    gen.value(GENERAL_STRING, 30);
    gen.scalar(GENERAL_ABSENT, 64'h1);
    gen.open(GENERAL_SELF);
    gen.value(GENERAL_STRING, 200);
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1);
    gen.scalar(GENERAL_HALF, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0003, "unknown after writes");
    gen.open(ROOT_64);
    gen.open(BIG_TO_4097);
    gen.open(BIG_TO_4096, 1'b1);
    gen.open(BIG_TO_4096, 1'b1);
    gen.value(BIG_STRING, 4000, 1'b1);
    gen.value(BIG_STRING, 4000, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0005, "nothing allocated after the slow path");
    gen.general_message(2);

    next_phase("objects too large");
    gen.open(ROOT_8191, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0005, "8,191-byte root");
    gen.open(ROOT_ZERO, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0005, "zero-size root");
    gen.open(ROOT_64);
    gen.open(BIG_TO_ZERO, 1'b1);
    gen.value(BIG_STRING, 4, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0005, "zero-size child");
    gen.general_message(1);

    next_phase("nesting of 16 levels and beyond");
    gen.open(ROOT_GENERAL);
    for (int i = 0; i < 15; i++) begin
      gen.open(GENERAL_SELF);
    end
    for (int i = 0; i < 15; i++) begin
      gen.scalar(GENERAL_BYTE, {$urandom(), $urandom()}, 1'b1);
    end
    gen.scalar(GENERAL_BYTE, 64'h16, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0000, "16 levels");
    gen.open(ROOT_GENERAL);
    for (int i = 0; i < 16; i++) begin
      gen.open(GENERAL_SELF);
    end
    for (int i = 0; i < 16; i++) begin
      gen.scalar(GENERAL_BYTE, {$urandom(), $urandom()}, 1'b1);
    end
    gen.scalar(GENERAL_BYTE, 64'h17, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0009, "17 levels");
    gen.general_message(1);

    next_phase("257 elements and 257 runs");
    gen.open(ROOT_REPEATED);
    for (int i = 0; i < 257; i++) begin
      gen.scalar(1, {$urandom(), $urandom()});
    end
    gen.scalar(4, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0009, "257 elements");
    gen.open(ROOT_REPEATED);
    for (int i = 0; i < 257; i++) begin
      gen.scalar((i % 2 == 0) ? 1 : 6, {$urandom(), $urandom()});
    end
    gen.scalar(4, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0009, "257 runs");
    gen.open(ROOT_REPEATED);
    for (int i = 0; i < 200; i++) begin
      gen.scalar(1, {$urandom(), $urandom()});
    end
    for (int i = 0; i < 57; i++) begin
      gen.open(3, 1'b1);
    end
    gen.scalar(4, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0009, "257th element a child");
    gen.general_message(1);
    wait_quiet("overflow");

    next_phase("malformed records");
    gen.open(ROOT_GENERAL);
    gen.scalar(GENERAL_BYTE, 64'h1);
    gen.open(GENERAL_HALF);
    gen.scalar(GENERAL_WORD, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "open on a scalar");
    gen.open(ROOT_GENERAL);
    gen.scalar(GENERAL_CHILD, 64'h1);
    gen.scalar(GENERAL_WORD, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "field on a message");
    gen.open(ROOT_GENERAL);
    gen.value(GENERAL_STRING, 5, 1'b0, 1'b0, WIRE_VARINT);
    gen.scalar(GENERAL_WORD, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "string on wire kind 0");
    gen.open(ROOT_GENERAL);
    gen.scalar(GENERAL_WORD, 64'h1, 1'b0, 1'b0, WIRE_DELIMITED);
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "scalar on wire kind 2");
    gen.open(ROOT_GENERAL);
    gen.scalar(GENERAL_WORD, 64'h1, 1'b0, 1'b0, 3);
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "scalar on wire kind 3");
    gen.open(ROOT_GENERAL);
    gen.open(GENERAL_CHILD, 1'b0, 1'b0, WIRE_VARINT);
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "open on wire kind 0");
    gen.open(ROOT_SCALAR, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "root open on a scalar");
    gen.general_message(1);
    gen.scalar(GENERAL_BYTE, 64'h1);
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "first record not an open");
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "close with no open object");
    gen.open(ROOT_REPEATED);
    gen.scalar(1, 64'h1, 1'b1);
    gen.scalar(4, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "record after the root closed");
    gen.open(ROOT_GENERAL);
    gen.open(GENERAL_SELF);
    gen.scalar(GENERAL_LIST, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "eom without the close of the root");
    gen.open(ROOT_GENERAL);
    gen.open(GENERAL_SELF);
    gen.scalar(GENERAL_BYTE, 64'h1);
    gen.close_only(1'b1);
    expect_status(last_message(), 16'h0011, "eom on a close-only record below the root");
    gen.close_only(1'b1);
    expect_status(last_message(), 16'h0011, "close-only record with no open object");
    gen.open(ROOT_GENERAL);
    gen.scalar(GENERAL_WORD, 64'h1, 1'b0, 1'b0, WIRE_END_GROUP);
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "wire kind 4 without the close mark");
    gen.open(ROOT_GENERAL);
    gen.open(GENERAL_CHILD, 1'b1, 1'b0, WIRE_END_GROUP);
    gen.close_only(1'b1);
    expect_status(last_message(), 16'h0011, "open on wire kind 4");
    gen.filler_message();
    gen.open(ROOT_GENERAL);
    gen.value(GENERAL_STRING, 20, 1'b0, 1'b0, WIRE_DELIMITED, 3);
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "beat beyond the value");
    gen.filler_message();
    gen.open(ROOT_GENERAL);
    gen.value(GENERAL_STRING, 40, 1'b0, 1'b0, WIRE_DELIMITED, 2);
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "last mark before all bytes");
    gen.filler_message();
    gen.open(ROOT_GENERAL);
    gen.value(GENERAL_STRING, 40, 1'b0, 1'b0, WIRE_DELIMITED, 1);
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "last mark on the first of three beats");
    gen.filler_message();
    gen.open(ROOT_GENERAL);
    gen.emit(make_record(random_payload(), 40, WIRE_DELIMITED, 1'b0, 1'b1, 1'b0, 1'b0, GENERAL_STRING));
    gen.emit(make_record(random_payload(), 16, WIRE_DELIMITED, 1'b0, 1'b0, 1'b0, 1'b0, 0));
    gen.emit(make_record(random_payload(), 8, WIRE_DELIMITED, 1'b0, 1'b0, 1'b0, 1'b1, 0));
    gen.scalar(GENERAL_BYTE, 64'h1, 1'b1, 1'b1);
    expect_status(last_message(), 16'h0011, "close on the first of three beats");
    gen.filler_message();
    gen.general_message(2);
    wait_quiet("malformed");
  endtask

  task automatic test_axi();
    start_run();
    load_tables();
    chk_enable = 1'b1;
    wait_cycles(100);

    next_phase("random ready and response delays");
    awready_percent = 60;
    wready_percent = 60;
    b_delay_max = 30;
    cpl_ready_percent = 50;
    fld_gap_percent = 10;
    for (int m = 0; m < 60; m++) begin
      gen.random_message();
    end
    wait_quiet("random delays");

    next_phase("write errors");
    slverr_percent = 10;
    for (int m = 0; m < 50; m++) begin
      gen.random_message();
    end
    wait_quiet("write errors");
    slverr_percent = 0;
    phase($sformatf("%0d error responses given", slverr_total));
    if (slverr_total == 0) begin
      fail("no error response given");
    end

    // Hold every response long enough that the messages waiting for their
    // last response fill the completion queue, so that an error response is
    // matched to its message deep in the queue.
    next_phase("write errors with a full queue of messages waiting for responses");
    begin
      longint errors_before = slverr_total;
      longint done_before = messages_done;
      int ends_taken = 0;
      int deepest = 0;
      awready_percent = 100;
      wready_percent = 100;
      b_delay_min = 300;
      b_delay_max = 300;
      cpl_ready_percent = 100;
      fld_gap_percent = 0;
      slverr_percent = 20;
      for (int m = 0; m < 60; m++) begin
        gen.general_message(m % 4);
      end
      while (records_waiting() > 0 || completions_waiting() > 0) begin
        @(posedge core_clk);
        ends_taken += (fld_valid && fld_ready && fld_data[146]);
        if (ends_taken - int'(messages_done - done_before) > deepest) begin
          deepest = ends_taken - int'(messages_done - done_before);
        end
      end
      wait_quiet("responses held");
      phase($sformatf("up to %0d messages waiting for completion, %0d error responses given", deepest,
                      slverr_total - errors_before));
      if (deepest < 8) begin
        fail($sformatf("only %0d messages waited for responses at once", deepest));
      end
      if (slverr_total == errors_before) begin
        fail("no error response given with responses held");
      end
      awready_percent = 60;
      wready_percent = 60;
      b_delay_min = 0;
      b_delay_max = 30;
      cpl_ready_percent = 50;
      fld_gap_percent = 10;
      slverr_percent = 0;
    end

    next_phase("W ahead of AW, and AW ahead of W");
    awready_percent = 100;
    wready_percent = 15;
    for (int m = 0; m < 20; m++) begin
      gen.random_message();
    end
    wait_quiet("AW ahead");
    awready_percent = 15;
    wready_percent = 100;
    for (int m = 0; m < 20; m++) begin
      gen.random_message();
    end
    wait_quiet("W ahead");

    next_phase("fabric stalled under a full-rate stream");
    awready_percent = 100;
    wready_percent = 100;
    b_delay_max = 0;
    cpl_ready_percent = 100;
    fld_gap_percent = 0;
    axi_hold_aw = 1'b1;
    axi_hold_w = 1'b1;
    for (int m = 0; m < 60; m++) begin
      gen.wide_message();
    end
    wait_cycles(3000);
    if (records_waiting() == 0) begin
      fail("stream never held by a stalled fabric");
    end
    phase($sformatf("stream held with %0d records waiting", records_waiting()));
    axi_hold_aw = 1'b0;
    wait_cycles(50);
    axi_hold_w = 1'b0;
    wait_quiet("stalled fabric");

    next_phase("array build held by a stalled fabric");
    axi_hold_aw = 1'b1;
    axi_hold_w = 1'b1;
    for (int m = 0; m < 4; m++) begin
      gen.wide_message();
    end
    gen.open(ROOT_GENERAL);
    for (int i = 0; i < 250; i++) begin
      gen.scalar(GENERAL_LIST_WIDE, {$urandom(), $urandom()});
    end
    gen.scalar(GENERAL_BYTE, {$urandom(), $urandom()}, 1'b1, 1'b1);
    gen.wide_message();
    wait_cycles(1500);
    axi_hold_aw = 1'b0;
    axi_hold_w = 1'b0;
    wait_quiet("build under a stalled fabric");

    next_phase("completion queue full");
    cpl_hold = 1'b1;
    for (int m = 0; m < 200; m++) begin
      gen.general_message(0);
    end
    wait_cycles(2000);
    if (records_waiting() == 0) begin
      fail("stream never held by a full completion queue");
    end
    phase($sformatf("stream held with %0d completions waiting", completions_waiting()));
    cpl_hold = 1'b0;
    wait_quiet("completion queue");
  endtask

  // Keep random traffic going under random throttles
  task automatic random_traffic(int messages);
    fld_gap_percent = $urandom_range(0, 30);
    awready_percent = $urandom_range(40, 100);
    wready_percent = $urandom_range(40, 100);
    b_delay_max = $urandom_range(0, 40);
    cpl_ready_percent = $urandom_range(40, 100);
    chk_gap_percent = $urandom_range(0, 50);
    for (int m = 0; m < messages; m++) begin
      gen.random_message();
    end
  endtask

  task automatic calm_traffic();
    fld_gap_percent = 0;
    awready_percent = 100;
    wready_percent = 100;
    b_delay_min = 0;
    b_delay_max = 0;
    cpl_ready_percent = 100;
    chk_gap_percent = 0;
    axi_hold_aw = 1'b0;
    axi_hold_w = 1'b0;
    cpl_hold = 1'b0;
  endtask

  // Stop just before an edge at which a record, chunk or completion would transfer
  task automatic wait_before_handshake(int port);
    for (int tries = 0; tries < 2000; tries++) begin
      @(posedge core_clk);
      #(core_period - 0.1);
      case (port)
        0: if (fld_valid && fld_ready) return;
        1: if (chk_valid && chk_ready) return;
        default: if (cpl_valid && cpl_ready) return;
      endcase
    end
    fail($sformatf("no handshake on port %0d to reset against", port));
  endtask

  // Release a held fabric while the core is in reset, AW first, W first or both
  task automatic release_fabric_later(int cycles, int order);
    fork
      begin
        wait_cycles(cycles);
        case (order)
          1: begin
            axi_hold_aw = 1'b0;
            wait_cycles(10);
            axi_hold_w = 1'b0;
          end
          2: begin
            axi_hold_w = 1'b0;
            wait_cycles(10);
            axi_hold_aw = 1'b0;
          end
          default: begin
            axi_hold_aw = 1'b0;
            axi_hold_w = 1'b0;
          end
        endcase
      end
    join_none
  endtask

  task automatic after_core_reset(string where);
    gen.general_message(3);
    wait_quiet(where);
    check_status(where);
  endtask

  task automatic test_core_reset();
    start_run();
    load_tables();
    chk_enable = 1'b1;
    wait_cycles(100);

    next_phase("core reset of minimum length in mid-traffic");
    random_traffic(20);
    wait_cycles($urandom_range(50, 300));
    core_reset_pulse(8, "minimum core reset");
    calm_traffic();
    after_core_reset("minimum core reset");

    next_phase("core reset with AW offered and not accepted");
    axi_hold_aw = 1'b1;
    axi_hold_w = 1'b1;
    gen.wide_message();
    while (axi_awvalid !== 1'b1) begin
      @(posedge core_clk);
    end
    wait_cycles(3);
    release_fabric_later(20, 0);
    core_reset_pulse(8, "AW waiting");
    after_core_reset("AW waiting");

    next_phase("core reset with a W accepted before its AW");
    axi_hold_aw = 1'b1;
    gen.wide_message();
    while (w_data_queue.size() == 0) begin
      @(posedge core_clk);
    end
    axi_hold_w = 1'b1;
    release_fabric_later(30, 2);
    core_reset_pulse(8, "W ahead of AW");
    after_core_reset("W ahead of AW");

    next_phase("core reset with an AW accepted and its W owed");
    axi_hold_w = 1'b1;
    gen.wide_message();
    while (aw_queue.size() == 0) begin
      @(posedge core_clk);
    end
    axi_hold_aw = 1'b1;
    release_fabric_later(30, 1);
    core_reset_pulse(8, "W owed");
    after_core_reset("W owed");

    next_phase("core reset with write responses outstanding");
    b_delay_min = 150;
    b_delay_max = 250;
    for (int m = 0; m < 6; m++) begin
      gen.wide_message();
    end
    while (b_queue.size() < 4) begin
      @(posedge core_clk);
    end
    core_reset_pulse(8, "responses outstanding");
    b_delay_min = 0;
    b_delay_max = 0;
    after_core_reset("responses outstanding");

    next_phase("core reset in the cycle of a record handshake");
    for (int m = 0; m < 10; m++) begin
      gen.wide_message();
    end
    wait_before_handshake(0);
    assert_core_reset();
    #(0.05);
    if (fld_ready !== 1'b0) begin
      fail("fld_ready high after the core reset fell");
    end
    prime_first_access();
    #(8 * core_period);
    core_rst_n = 1'b1;
    wait_core_out_of_reset("record handshake");
    after_core_reset("record handshake");

    next_phase("core reset in the cycle of a chunk handshake");
    chk_enable = 1'b0;
    for (int i = 0; i < 4; i++) begin
      gen.filler_message();
    end
    wait_quiet("chunks used");
    chk_enable = 1'b1;
    wait_before_handshake(1);
    assert_core_reset();
    #(0.05);
    if (chk_ready !== 1'b0) begin
      fail("chk_ready high after the core reset fell");
    end
    prime_first_access();
    #(8 * core_period);
    core_rst_n = 1'b1;
    wait_core_out_of_reset("chunk handshake");
    after_core_reset("chunk handshake");

    next_phase("core reset in the cycle of a completion handshake");
    cpl_hold = 1'b1;
    for (int m = 0; m < 4; m++) begin
      gen.general_message(2);
    end
    while (cpl_valid !== 1'b1) begin
      @(posedge core_clk);
    end
    cpl_hold = 1'b0;
    wait_before_handshake(2);
    assert_core_reset();
    #(0.05);
    if (cpl_valid !== 1'b0) begin
      fail("cpl_valid high after the core reset fell");
    end
    prime_first_access();
    #(8 * core_period);
    core_rst_n = 1'b1;
    wait_core_out_of_reset("completion handshake");
    after_core_reset("completion handshake");

    next_phase("core reset restores CHUNK_SIZE and keeps the tables");
    set_chunk_size(512);
    gen.general_message(3);
    wait_quiet("chunk size 512");
    core_reset_pulse(8, "chunk size");
    for (int m = 0; m < 10; m++) begin
      gen.open(ROOT_4000);
      gen.value(BIG_STRING, 60, 1'b1, 1'b1);
    end
    after_core_reset("chunk size after reset");

    next_phase("core resets at random points of random traffic");
    for (int i = 0; i < 12; i++) begin
      random_traffic(15);
      wait_cycles($urandom_range(10, 600));
      ring_stretch = core_period * $urandom_range(0, 700) / 100.0;
      core_reset_pulse(8 + $urandom_range(0, 3) * $urandom_range(0, 12), $sformatf("random reset %0d", i));
      calm_traffic();
    end
    after_core_reset("random resets");
    for (int m = 0; m < 20; m++) begin
      gen.random_message();
    end
  endtask

  // Status reads across a carry into bit 16
  // The bench cannot see the status loop, so it finds the loop's period and
  // phase from the values that reads return while MESSAGES counts every cycle,
  // then places reads so that every snapshot update falls between W1 and W2.
  bit carry_capture = 1'b0;
  bit [15:0] carry_words [$];
  longint count_cycle [longint];
  longint count_seen = -1;
  longint carry_previous = 0;

  always @(posedge ring_clk) begin
    if (carry_capture && ring_out_frame === 1'b1) begin
      carry_words.push_back(ring_out_data);
    end
  end

  always @(posedge core_clk) begin
    if (carry_capture && messages_done != count_seen) begin
      count_seen = messages_done;
      count_cycle[messages_done] = cycle;
    end
  end

  // Send reads of MESSAGES with their W0 at first_edge + k * period, and return the core cycle of each value
  task automatic carry_reads(longint first_edge, int period, int reads, output longint sampled [$]);
    bit [47:0] value;
    @(negedge ring_clk);
    if (ring_tx.size() != 0 || first_edge <= ring_edge) begin
      fail("status reads across a carry not scheduled");
    end
    carry_words.delete();
    for (longint slot = ring_edge + 1; slot < first_edge; slot++) begin
      ring_tx.push_back({1'b0, 16'($urandom())});
      ring_tx_position.push_back(-1);
    end
    for (int k = 0; k < reads; k++) begin
      ring_tx.push_back({1'b1, 3'd0, 3'd3, 10'd0});
      ring_tx_position.push_back(-1);
      for (int i = 1; i < period; i++) begin
        ring_tx.push_back({i < 4, 16'($urandom())});
        ring_tx_position.push_back(-1);
      end
    end
    sampled.delete();
    for (int k = 0; k < reads; k++) begin
      while (carry_words.size() < 4 * (k + 1)) begin
        @(posedge ring_clk);
        if (ring_edge > first_edge + period * reads + 20) begin
          fail("status read across a carry never came back");
        end
      end
      value = {carry_words[4 * k + 3], carry_words[4 * k + 2], carry_words[4 * k + 1]};
      if (carry_words[4 * k] !== {3'd7, 3'd3, 10'd0}) begin
        fail($sformatf("status read across a carry answered 0x%04h", carry_words[4 * k]));
      end
      if (value > messages_done || value < carry_previous) begin
        fail($sformatf("MESSAGES read 0x%012h after 0x%012h, with 0x%0h completions seen", value, carry_previous,
                       messages_done));
      end
      if (!count_cycle.exists(value)) begin
        fail($sformatf("MESSAGES read 0x%012h, a count the bench did not see", value));
      end
      carry_previous = value;
      sampled.push_back(count_cycle[value]);
    end
  endtask

  task automatic carry_phase();
    longint sampled [$];
    longint start;
    longint shortest = 1 << 30;
    int period = 0;
    int residue = -1;
    int learn_messages = 2500;

    // Count to 2,500 below the carry
    carry_capture = 1'b1;
    carry_previous = 0;
    for (longint i = messages_done; i < 64'h0FFFF - learn_messages; i++) begin
      gen.open(ROOT_SCALAR, 1'b1, 1'b1);
    end
    wait_quiet("count to the carry", 200000);

    // Measure the loop period with reads closer than it
    for (int i = 0; i < learn_messages; i++) begin
      gen.open(ROOT_SCALAR, 1'b1, 1'b1);
    end
    wait_cycles(100);
    carry_reads(ring_edge + 3, 5, 10, sampled);
    for (int k = 1; k < sampled.size(); k++) begin
      if (sampled[k] - sampled[k - 1] >= 16 && sampled[k] - sampled[k - 1] < shortest) begin
        shortest = sampled[k] - sampled[k - 1];
      end
    end
    period = int'((shortest + 4) / 8);

    // Find the phase where two updates fall between reads one cycle longer than it
    if (period >= 5 && period <= 12) begin
      start = ring_edge + 3;
      carry_reads(start, period + 1, 2 * period + 1, sampled);
      for (int k = 1; k < sampled.size() && residue < 0; k++) begin
        if ((sampled[k] - sampled[k - 1] + 4 * period) / (8 * period) == 2) begin
          residue = int'((start + (k - 1) * (period + 1)) % period);
        end
      end
    end
    if (residue < 0) begin
      fail($sformatf("status loop phase not found (period %0d ring cycles)", period));
    end
    phase($sformatf("status loop of %0d ring cycles, updates between W1 and W2 of reads sent at phase %0d", period,
                    residue));

    // Hold MESSAGES at 0xFFFF, then let it carry while every update splits a read
    wait_quiet("below the carry");
    for (longint i = messages_done; i < 64'h0FFFF; i++) begin
      gen.open(ROOT_SCALAR, 1'b1, 1'b1);
    end
    wait_quiet("below the carry");
    cpl_hold = 1'b1;
    for (int i = 0; i < 20; i++) begin
      gen.open(ROOT_SCALAR, 1'b1, 1'b1);
    end
    wait_cycles(100);
    start = ring_edge + 3 + period;
    start = start - (start % period) + residue;
    fork
      carry_reads(start, period, 12, sampled);
      begin
        while (ring_edge < start + 4 * period) begin
          @(posedge ring_clk);
        end
        cpl_hold = 1'b0;
      end
    join
    wait_quiet("carry");
    if (messages_done <= 64'h0FFFF || carry_previous <= 64'h0FFFF) begin
      fail($sformatf("MESSAGES did not carry into bit 16 during the reads (0x%0h read)", carry_previous));
    end
    carry_capture = 1'b0;
    count_cycle.delete();
    phase($sformatf("MESSAGES read across its carry, last 0x%0h", carry_previous));
  endtask

  task automatic test_ring();
    bit lost;
    bit [16:0] response [4];
    start_run();
    load_tables();
    chk_enable = 1'b1;
    wait_cycles(100);

    next_phase("status reads");
    check_status("start");

    next_phase("status reads across a carry into bit 16");
    carry_phase();

    next_phase("packets for other nodes pass unchanged");
    for (int hop = 1; hop <= 7; hop++) begin
      ring_packet({3'(hop), 3'd0, 10'(BASE_GENERAL + GENERAL_BYTE)}, 48'h0000_0000_0000, 4, lost, response);
      if (lost || response[0] !== {1'b1, 3'(hop == 7 ? 7 : hop - 1), 3'd0, 10'(BASE_GENERAL + GENERAL_BYTE)}) begin
        fail($sformatf("hop %0d packet came back as 0x%05h", hop, response[0]));
      end
    end
    for (int op = 4; op <= 7; op++) begin
      ring_packet({3'd0, 3'(op), 10'(BASE_GENERAL + GENERAL_BYTE)}, 48'h0000_0000_0000, 4, lost, response);
      if (lost || response[0] !== {1'b1, 3'd7, 3'(op), 10'(BASE_GENERAL + GENERAL_BYTE)}) begin
        fail($sformatf("op %0d packet came back as 0x%05h", op, response[0]));
      end
    end

    next_phase("truncated packets apply nothing");
    ring_packet({3'd0, 3'd0, 10'(BASE_GENERAL + GENERAL_BYTE)}, 48'h0, 3, lost, response);
    repeat (12) @(posedge ring_clk);
    ring_packet({3'd0, 3'd0, 10'(BASE_GENERAL + GENERAL_HALF)}, 48'h0, 2, lost, response);
    repeat (12) @(posedge ring_clk);
    ring_packet({3'd0, 3'd2, 10'd0}, 48'd128, 3, lost, response);
    repeat (12) @(posedge ring_clk);
    ring_write(2, 5, 48'd64);
    repeat (12) @(posedge ring_clk);
    gen.general_message(3);
    gen.open(ROOT_4000);
    gen.value(BIG_STRING, 60, 1'b1, 1'b1);
    wait_quiet("truncated packets");

    next_phase("back-to-back writes, the second one possibly busy");
    begin
      int busy_seen = 0;
      for (int i = 0; i < 8; i++) begin
        bit [33:0] first;
        bit [33:0] second;
        bit [33:0] final_entry;
        first = make_scalar_descriptor((i % 2 == 0) ? 81 : 80, 0, 0);
        second = make_scalar_descriptor((i % 2 == 0) ? 80 : 81, 0, 0);
        final_entry = tables.descriptor[BASE_GENERAL + GENERAL_ODD_BYTE];
        repeat (12) @(posedge ring_clk);
        ring_call(RING_PAIR, {3'd0, 3'd0, 10'(BASE_GENERAL + GENERAL_ODD_BYTE)}, {14'h0, first}, 4, {14'h0, second});
        if (ring_response_lost) begin
          fail("back-to-back writes lost");
        end
        for (int w = 0; w < 2; w++) begin
          if (ring_response[4 * w] !== {1'b1, 3'd7, 3'd4, 10'(BASE_GENERAL + GENERAL_ODD_BYTE)} &&
              ring_response[4 * w] !== {1'b1, 3'd7, 3'd5, 10'(BASE_GENERAL + GENERAL_ODD_BYTE)}) begin
            fail($sformatf("back-to-back write %0d answered 0x%05h", w, ring_response[4 * w]));
          end
        end
        if (ring_response[0][12:10] == 3'd4) begin
          final_entry = first;
        end
        if (ring_response[4][12:10] == 3'd4) begin
          final_entry = second;
        end else begin
          busy_seen++;
        end

        // Check that a busy write changed nothing
        repeat (12) @(posedge ring_clk);
        tables.set_descriptor(BASE_GENERAL + GENERAL_ODD_BYTE, final_entry);
        tables.copy_to(model);
        gen.use_tables(tables);
        gen.open(ROOT_GENERAL);
        gen.scalar(GENERAL_ODD_BYTE, {$urandom(), $urandom()}, 1'b1, 1'b1);
        wait_quiet("back-to-back writes");
      end
      ring_busy_count += busy_seen;
      phase($sformatf("second of two back-to-back writes answered busy %0d times in 8", busy_seen));
    end

    next_phase("table writes during traffic to entries not in use");
    random_traffic(30);
    for (int i = 0; i < 20; i++) begin
      ring_write(0, 900 + i, {14'h0, make_scalar_descriptor(8, 0, i)});
      ring_write(1, 200 + i, {16'h0, make_type_header(64, 0, 4)});
    end
    wait_quiet("writes in traffic");
    calm_traffic();

    next_phase("ring reset while a table write waits in the core");
    begin
      bit [33:0] first = make_scalar_descriptor(16, 0, 2);
      bit [33:0] second = make_scalar_descriptor(20, 0, 3);
      bit second_done;
      bit [7:0] first_value = 8'($urandom_range(1, 255));
      bit [7:0] second_value = 8'($urandom_range(1, 255));

      // Fill the completion queue so that the lookup holds the next table write
      cpl_hold = 1'b1;
      for (int i = 0; i < 200; i++) begin
        gen.open(ROOT_SCALAR, 1'b1, 1'b1);
      end
      wait_cycles(400);
      if (fld_ready !== 1'b0 || records_waiting() == 0) begin
        fail("record stream not held by a full completion queue");
      end
      write_descriptor(BASE_NARROW + 2, first);

      // Reset the ring alone, then write while the first write still waits
      wait_cycles($urandom_range(10, 200));
      ring_reset_pulse(4);
      wait_cycles($urandom_range(40, 100));
      ring_packet({3'd0, 3'd0, 10'(BASE_NARROW + 3)}, {14'h0, second}, 4, lost, response);
      if (lost || !write_answer_valid({3'd0, 3'd0, 10'(BASE_NARROW + 3)}, {14'h0, second})) begin
        fail($sformatf("write after a ring reset answered 0x%05h", response[0]));
      end
      second_done = (response[0][12:10] == 3'd4);
      cpl_hold = 1'b0;
      wait_quiet("held table write");

      // Repeat a busy write, then check that both writes reached the table
      if (!second_done) begin
        ring_write(0, BASE_NARROW + 3, {14'h0, second});
      end
      tables.set_descriptor(BASE_NARROW + 3, second);
      tables.copy_to(model);
      gen.use_tables(tables);
      gen.open(ROOT_NARROW);
      gen.scalar(2, {56'h0, first_value});
      gen.scalar(3, {56'h0, second_value}, 1'b1, 1'b1);
      wait_quiet("writes after a ring reset");
      if (second_done) begin
        fail("write while a table write waited in the core answered done");
      end
      phase("write after a ring reset answered busy while the previous table write waited, applied on repeat");
    end

    next_phase("a write sent in ring reset applies nothing");
    begin
      bit [15:0] w0 = {3'd0, 3'd0, 10'(BASE_GENERAL + GENERAL_ODD_BYTE)};
      bit [47:0] data = 48'h0;

      // Send an absent-kind descriptor entirely inside the reset
      repeat (12) @(posedge ring_clk);
      #(ring_period * $urandom_range(1, 99) / 100.0);
      ring_rst_n = 1'b0;
      repeat (2) @(posedge ring_clk);
      ring_tx.push_back({1'b1, w0});
      ring_tx_position.push_back(-1);
      for (int i = 1; i < 4; i++) begin
        ring_tx.push_back({1'b1, data[16*(i-1) +: 16]});
        ring_tx_position.push_back(-1);
      end
      ring_tx.push_back({1'b0, 16'($urandom())});
      ring_tx_position.push_back(-1);
      repeat (8) @(posedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (16) @(posedge ring_clk);

      // Check that the field still writes its slot
      gen.open(ROOT_GENERAL);
      gen.scalar(GENERAL_ODD_BYTE, {$urandom(), $urandom()}, 1'b1, 1'b1);
      expect_status(last_message(), 16'h0000, "the field written in ring reset");
      wait_quiet("write in ring reset");
    end

    next_phase("ring reset of minimum length in mid-traffic");
    for (int i = 0; i < 6; i++) begin
      random_traffic(10);
      wait_cycles($urandom_range(20, 200));
      ring_stretch = core_period * $urandom_range(0, 700) / 100.0;
      fork
        ring_reset_pulse(4);
        begin
          if (i % 2 == 1) begin
            bit [47:0] ignored;
            ring_read(0, ignored);
          end
        end
      join
      ring_first_access();
      wait_quiet("ring reset");
      calm_traffic();
      check_status("after ring reset");
    end

    next_phase("status after traffic");
    random_traffic(20);
    wait_quiet("status");
    calm_traffic();
    check_status("end");
  endtask

  // Read ID with the packet's first word in the first ring cycle after the reset ends
  task automatic ring_first_access();
    bit lost;
    bit [16:0] response [4];
    bit [47:0] value;
    ring_packet({3'd0, 3'd3, 10'd3}, 48'h0, 4, lost, response);
    if (!lost) begin
      if (response[0] !== {1'b1, 3'd7, 3'd3, 10'd3} ||
          {response[3][15:0], response[2][15:0], response[1][15:0]} !== 48'h0000_004F_474D) begin
        if (!ring_response_grace) begin
          fail($sformatf("first ring access after reset answered 0x%05h", response[0]));
        end
      end
    end
    ring_read(3, value);
    if (value !== 48'h0000_004F_474D) begin
      fail("ID wrong after ring reset");
    end
  endtask

  // Cut one ring write with a reset, then probe whether it applied
  int sweep_applied = 0;
  int sweep_dropped = 0;
  int probe_offset = 8;

  task automatic sweep_step(int kind, realtime delay);
    bit lost;
    bit [16:0] response [4];
    int next_offset = (probe_offset == 8) ? 16 : 8;
    bit [7:0] value = 8'($urandom_range(1, 255));
    ogm_message probe;
    bit [7:0] at_old;
    bit [7:0] at_new;
    ring_stretch = core_period * $urandom_range(0, 790) / 100.0;
    repeat (2) @(posedge ring_clk);
    fork
      ring_packet({3'd0, 3'd0, 10'(BASE_NARROW + 1)}, {14'h0, make_scalar_descriptor(next_offset, 0, 1)}, 4, lost,
                  response);
      begin
        #(delay + 0.013);
        case (kind)
          0: ring_reset_pulse(4);
          1: begin
            assert_core_reset();
            #(8 * core_period + 0.01);
            core_rst_n = 1'b1;
          end
          default: begin
            fabric_rst = 1'b1;
            ring_rst_n = 1'b0;
            assert_core_reset();
            #(4 * ring_period + 0.01);
            fabric_rst = 1'b0;
            ring_rst_n = 1'b1;
            core_rst_n = 1'b1;
          end
        endcase
      end
    join
    if (kind != 0) begin
      wait_core_out_of_reset("sweep", 1'b0);
    end
    repeat (12) @(posedge ring_clk);

    // Probe the entry
    gen.open(ROOT_NARROW);
    gen.scalar(1, {56'h0, value}, 1'b1, 1'b1);
    probe = last_message();
    mark_unchecked_last();
    wait_quiet("sweep probe");
    at_old = host.exists(probe.root + probe_offset) ? host[probe.root + probe_offset] : 8'h00;
    at_new = host.exists(probe.root + next_offset) ? host[probe.root + next_offset] : 8'h00;
    if (at_old == value && at_new == 8'h00) begin
      sweep_dropped++;
    end else if (at_new == value && at_old == 8'h00) begin
      sweep_applied++;
      probe_offset = next_offset;
      tables.set_descriptor(BASE_NARROW + 1, make_scalar_descriptor(next_offset, 0, 1));
      tables.copy_to(model);
      gen.use_tables(tables);
    end else begin
      fail($sformatf("write cut by a reset left the entry neither old nor new (%02h at %0d, %02h at %0d)", at_old,
                     probe_offset, at_new, next_offset));
    end

    // Rewrite the entry as seen, which must be done
    write_descriptor(BASE_NARROW + 1, make_scalar_descriptor(probe_offset, 0, 1));
  endtask

  // Overlap a core reset and a ring reset by less than the reset of both domains
  task automatic short_overlap(bit ring_first, realtime overlap, string where);
    #(core_period * $urandom_range(1, 99) / 100.0);
    if (ring_first) begin
      ring_rst_n = 1'b0;
      #(4 * ring_period);
      assert_core_reset();
      #(overlap);
      ring_rst_n = 1'b1;
      #(8 * core_period);
      core_rst_n = 1'b1;
    end else begin
      assert_core_reset();
      #(8 * core_period);
      ring_rst_n = 1'b0;
      #(overlap);
      core_rst_n = 1'b1;
      #(4 * ring_period);
      ring_rst_n = 1'b1;
    end
    wait_core_out_of_reset(where, 1'b0);
  endtask

  // Leave an AW (0) or a W (1) offered, or B responses owed (2), just before a reset
  task automatic leave_write_owed(int kind);
    if (kind == 2) begin
      b_delay_min = 150;
      b_delay_max = 250;
      for (int m = 0; m < 4; m++) begin
        gen.wide_message();
      end
      while (b_queue.size() < 3) begin
        @(posedge core_clk);
      end
    end else begin
      axi_hold_aw = (kind == 0);
      axi_hold_w = (kind == 1);
      gen.open(ROOT_GENERAL);
      gen.scalar(GENERAL_BYTE, {$urandom(), $urandom()}, 1'b1, 1'b1);
      while ((kind == 0) ? (axi_awvalid !== 1'b1) : (axi_wvalid !== 1'b1)) begin
        @(posedge core_clk);
      end
      wait_cycles(3);
      release_fabric_later(80, 0);
    end
  endtask

  task automatic test_reset_sweep();
    string kinds [3] = '{"ring", "core", "both"};
    string owed [3] = '{"AW offered", "W offered", "responses owed"};
    realtime overlaps [6] = '{0.6, 1.0, 1.3, 1.6, 1.8, 1.95};
    start_run();
    load_tables();
    chk_enable = 1'b1;
    wait_cycles(100);

    next_phase("both resets of minimum length from random traffic");
    for (int i = 0; i < 6; i++) begin
      random_traffic(12);
      wait_cycles($urandom_range(10, 500));
      ring_stretch = core_period * $urandom_range(0, 790) / 100.0;
      both_reset_pulse(4, $sformatf("both resets %0d", i));
      calm_traffic();
    end
    after_core_reset("both resets");

    next_phase("ring reset overlapping a core reset by one ring cycle, W offered");
    leave_write_owed(1);
    short_overlap(1'b1, ring_period, "one ring cycle of overlap");
    after_core_reset("one ring cycle of overlap");

    next_phase("overlaps of 0.6 to 1.95 ring cycles with writes owed");
    for (int i = 0; i < 6; i++) begin
      string where = $sformatf("overlap of %0.2f ring cycles, %s", overlaps[i], owed[i % 3]);
      leave_write_owed(i % 3);
      short_overlap(i % 2 == 0, overlaps[i] * ring_period, where);
      calm_traffic();
      after_core_reset(where);
    end

    next_phase("ring reset from the rise of a core reset, responses owed");
    leave_write_owed(2);
    short_overlap(1'b0, 0.0, "ring reset as the core reset rises");
    calm_traffic();
    after_core_reset("ring reset as the core reset rises");

    next_phase("both resets of minimum length with W offered");
    leave_write_owed(1);
    both_reset_pulse(4, "both resets with W offered");
    calm_traffic();
    after_core_reset("both resets with W offered");

    chk_gap_percent = 90;
    for (int kind = 0; kind < 3; kind++) begin
      int steps = (kind == 1) ? 72 : 24;
      realtime step = (kind == 1) ? core_period : ring_period / 2.0;
      phase($sformatf("%s reset swept across a ring write", kinds[kind]));
      sweep_applied = 0;
      sweep_dropped = 0;
      for (int i = 0; i < steps; i++) begin
        sweep_step(kind, i * step);
      end
      phase($sformatf("%s reset: write applied %0d times, dropped %0d times", kinds[kind], sweep_applied,
                      sweep_dropped));
    end
    after_core_reset("sweeps");
  endtask

  task automatic test_random();
    start_run();
    tables.random_types(64, 8, 20, 600);
    load_tables();
    chk_enable = 1'b1;
    wait_cycles(100);
    gen.error_percent = 8;
    gen.max_depth = 5;
    gen.long_string_percent = 8;

    for (int round = 0; round < 8; round++) begin
      phase($sformatf("random round %0d", round));
      fld_gap_percent = $urandom_range(0, 30);
      awready_percent = $urandom_range(30, 100);
      wready_percent = $urandom_range(30, 100);
      b_delay_max = $urandom_range(0, 60);
      cpl_ready_percent = $urandom_range(30, 100);
      chk_gap_percent = $urandom_range(0, 80);
      slverr_percent = ($urandom_range(0, 3) == 0) ? 3 : 0;
      for (int m = 0; m < 25; m++) begin
        if ($urandom_range(0, 2) == 0) begin
          gen.random_message();
        end else begin
          gen.message(20 + $urandom_range(0, 7));
        end
      end
      case (round)
        2: begin
          wait_cycles($urandom_range(50, 800));
          core_reset_pulse(8 + $urandom_range(0, 20), "random core reset");
        end
        4: begin
          wait_cycles($urandom_range(50, 800));
          ring_reset_pulse(4 + $urandom_range(0, 4));
          ring_first_access();
        end
        5: begin
          int sizes [4] = '{4096, 2048, 1024, 512};
          wait_quiet("chunk size change");
          set_chunk_size(sizes[$urandom_range(0, 3)]);
        end
        default: ;
      endcase
      if (round % 2 == 1) begin
        wait_quiet("random round");
        check_status("random round");
      end
    end
    calm_traffic();
    slverr_percent = 0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ring_phase = 3.71 + ring_period * $urandom_range(0, 97) / 100.0;
    ring_phase_set = 1'b1;
    $display("[0] %s: seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "repeated": test_repeated();
      "lookup": test_lookup();
      "layout": test_layout();
      "alloc": test_alloc();
      "slowpath": test_slowpath();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "ring": test_ring();
      "reset_sweep": test_reset_sweep();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
