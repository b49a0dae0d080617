// Write combiner

module ogm_combine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Lane requests
  input  logic         data_valid,
  input  logic [47:4]  data_addr,
  input  logic [127:0] data_bytes,
  input  logic [15:0]  data_mask,
  input  logic         slot_valid,
  input  logic [47:3]  slot_addr,
  input  logic [63:0]  slot_word,
  input  logic         pres_valid,
  input  logic [47:3]  pres_addr,
  input  logic [63:0]  pres_word,
  input  logic         flush,
  output logic         comb_hold,

  // Closed lines
  output logic         line_valid,
  input  logic         line_ready,
  output logic         line_marker,
  output logic [47:6]  line_addr,
  output logic [511:0] line_data,
  output logic [63:0]  line_strb
);

  localparam int LANES = 3;
  localparam int LINES = 12;
  localparam int REG_BITS = $clog2(LINES);
  localparam int COUNT_BITS = $clog2(LINES + 1);
  localparam int WAYS = 4;
  localparam int GROUPS = 8;
  localparam int STAGE_ENTRIES = 64;
  localparam int SIDE_BITS = 42 + 64 + 1;

  typedef struct packed {
    logic         flush;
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
  } request_t;

  function automatic logic [LINES-1:0] lowest_bit(input logic [LINES-1:0] value);
    lowest_bit = value & (~value + LINES'(1));
  endfunction

  function automatic logic [REG_BITS-1:0] bit_index(input logic [LINES-1:0] onehot);
    bit_index = '0;
    for (int i = 0; i < LINES; i++) begin
      if (onehot[i]) begin
        bit_index = bit_index | REG_BITS'(i);
      end
    end
  endfunction

  function automatic logic [COUNT_BITS-1:0] bit_count(input logic [LINES-1:0] value);
    bit_count = '0;
    for (int i = 0; i < LINES; i++) begin
      bit_count = bit_count + COUNT_BITS'(value[i]);
    end
  endfunction

  // Age bits hold, for each pair of ways, whether the lower one is older
  function automatic logic [2:0] age_pair(input int first, input int second);
    age_pair = (first == 0) ? 3'(second - 1) : 3'(first + second);
  endfunction

  function automatic logic way_older(input logic [5:0] age, input int first, input int second);
    if (first < second) begin
      way_older = age[age_pair(first, second)];
    end else begin
      way_older = !age[age_pair(second, first)];
    end
  endfunction

  // Skid and stage 4
  request_t                   front;
  logic                       front_present;
  request_t                   skid_first;
  request_t                   skid_second;
  logic [1:0]                 skid_count;
  logic [1:0]                 skid_count_next;
  logic                       skid_pop;
  logic                       skid_push;
  logic                       skid_first_load;
  logic                       skid_second_load;
  logic                       skid_first_clk;
  logic                       skid_second_clk;
  request_t                   source;
  logic                       source_present;
  logic [LANES-1:0]           source_on;
  logic [41:0]                source_tag [LANES];
  logic [LANES-1:0][WAYS-1:0] source_hit_way;
  logic [LANES-1:0][2:0]      source_hit_prev;
  logic [2:0]                 source_same;
  logic                       advance;
  logic                       place_clk;

  // Stage 5
  logic                       place_valid;
  request_t                   place;
  logic [LANES-1:0][WAYS-1:0] place_hit_way;
  logic [LANES-1:0][2:0]      place_hit_prev;
  logic [2:0]                 place_same;
  logic [LANES-1:0]           place_on;
  logic [41:0]                place_tag [LANES];
  logic                       stall;
  logic                       proceed;

  // Open ways
  logic [WAYS-1:0]            way_valid;
  logic [REG_BITS-1:0]        way_reg [WAYS];
  logic [41:0]                way_tag [WAYS];
  logic [5:0]                 way_age;
  logic [WAYS-1:0]            way_changed;
  logic [1:0]                 prev_way [LANES];

  // Allocation
  logic [WAYS-1:0]            way_full;
  logic [WAYS-1:0]            way_keep;
  logic [LANES-1:0][WAYS-1:0] lane_hit_way;
  logic [LANES-1:0]           lane_hit;
  logic [1:0]                 lane_hit_index [LANES];
  logic [LANES-1:0]           lane_miss;
  logic [LANES-1:0]           lane_dup;
  logic [LANES-1:0]           lane_new;
  logic [1:0]                 lane_order [LANES];
  logic [1:0]                 lane_slot [LANES];
  logic [1:0]                 new_count;
  logic [41:0]                new_tag [LANES];
  logic [WAYS-1:0]            way_hit;
  logic [WAYS-1:0]            way_replace;
  logic [1:0]                 way_rank [WAYS];
  logic [WAYS-1:0]            way_gets;
  logic [WAYS-1:0]            way_evict;
  logic [1:0]                 new_way [LANES];
  logic [WAYS-1:0]            way_touch;
  logic [COUNT_BITS-1:0]      free_count;
  logic [LINES-1:0]           pick_mask;
  logic [LANES-1:0]           slot_taken;
  logic                       drain_line;
  logic [REG_BITS-1:0]        alloc_reg [LANES];
  logic                       regs_short;
  logic                       groups_short;
  logic                       needs_group;
  logic [REG_BITS-1:0]        target_reg [LANES];
  logic [1:0]                 target_way [LANES];
  logic [LINES-1:0]           close_mask;
  logic [LINES-1:0]           open_mask;
  logic [WAYS-1:0]            way_change;

  // Stage 6
  logic                       merge_valid;
  logic [LANES-1:0]           merge_on;
  logic [REG_BITS-1:0]        merge_reg [LANES];
  logic [1:0]                 merge_quarter;
  logic [127:0]               merge_bytes;
  logic [15:0]                merge_mask;
  logic [2:0]                 slot_position;
  logic [63:0]                slot_data;
  logic [2:0]                 pres_position;
  logic [63:0]                pres_data;
  logic                       close_push;
  logic [LINES-1:0]           close_old;
  logic [LINES-1:0]           close_new;
  logic                       close_marker;

  // Line registers
  logic [511:0]               line_store [LINES];
  logic [63:0]                line_strobe [LINES];
  logic [41:0]                line_tag [LINES];
  logic [LINES-1:0]           line_full;
  logic [LINES-1:0]           line_busy;
  logic                       lines_cleared;
  logic [41:0]                alloc_tag [LINES];

  // Close order
  logic [LINES-1:0]           group_old [GROUPS];
  logic [LINES-1:0]           group_new [GROUPS];
  logic [GROUPS-1:0]          group_marker;
  logic [2:0]                 group_head;
  logic [2:0]                 group_tail;
  logic [3:0]                 group_count;
  logic [LINES-1:0]           next_old;
  logic [LINES-1:0]           next_new;
  logic                       next_marker;
  logic                       next_valid;
  logic [LINES-1:0]           next_item;
  logic                       group_pop;
  logic                       group_store;
  logic                       current_valid;
  logic [LINES-1:0]           current_old;
  logic [LINES-1:0]           current_new;
  logic                       current_marker;
  logic                       current_done;
  logic                       current_load;
  logic                       item_exists;
  logic                       item_marker;
  logic [LINES-1:0]           item_onehot;
  logic [REG_BITS-1:0]        item_reg;
  logic [LINES-1:0]           drained;
  logic [LINES-1:0]           rest_old;
  logic [LINES-1:0]           rest_new;

  // Staging
  logic [6:0]                 stage_write;
  logic [6:0]                 stage_read;
  logic [6:0]                 stage_issue;
  logic [6:0]                 stage_issue_next;
  logic [STAGE_ENTRIES-1:0]   issue_select;
  logic [SIDE_BITS-1:0]       read_side_next;
  logic                       stage_empty;
  logic                       stage_full;
  logic                       bypass_go;
  logic                       write_go;
  logic                       read_go;
  logic                       drain_go;
  logic                       read_pending;
  logic                       write_pending;
  logic                       write_load;
  logic                       write_clk;
  logic [5:0]                 write_addr;
  logic [511:0]               write_data;
  logic [SIDE_BITS-1:0]       side_entry [STAGE_ENTRIES];
  logic [SIDE_BITS-1:0]       read_side;
  logic [255:0]               bank_lo_data;
  logic [255:0]               bank_hi_data;
  logic                       bank_enable;
  logic [5:0]                 bank_addr;

  // Gather the lane requests
  always_comb begin
    front.flush = flush;
    front.data_valid = data_valid;
    front.data_addr = data_addr;
    front.data_bytes = data_bytes;
    front.data_mask = data_mask;
    front.slot_valid = slot_valid;
    front.slot_addr = slot_addr;
    front.slot_word = slot_word;
    front.pres_valid = pres_valid;
    front.pres_addr = pres_addr;
    front.pres_word = pres_word;
  end

  assign front_present = front.flush || front.data_valid || front.slot_valid || front.pres_valid;

  // Park requests that arrive while stage 5 waits for a register. The hold is
  // registered and the stall is seen in its own cycle, so two requests can
  // still arrive after it.
  assign advance = !stall;
  assign skid_pop = advance && (skid_count != 2'd0);
  assign skid_push = front_present && ((skid_count != 2'd0) || !advance);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign skid_first_load = (skid_push && (skid_count == 2'd0)) || (skid_pop && ((skid_count == 2'd2) || skid_push));
  assign skid_second_load = skid_push && (((skid_count == 2'd1) && !skid_pop) || ((skid_count == 2'd2) && skid_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      comb_hold <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      comb_hold <= stall || (skid_count_next != 2'd0);
    end
  end

  ogm_clock_gate u_skid_first_gate (
    .clk       (clk),
    .enable    (skid_first_load),
    .scan_en   (scan_en),
    .gated_clk (skid_first_clk)
  );

  always_ff @(posedge skid_first_clk) begin
    skid_first <= (skid_count == 2'd2) ? skid_second : front;
  end

  ogm_clock_gate u_skid_second_gate (
    .clk       (clk),
    .enable    (skid_second_load),
    .scan_en   (scan_en),
    .gated_clk (skid_second_clk)
  );

  always_ff @(posedge skid_second_clk) begin
    skid_second <= front;
  end

  // Compare against the open ways and the request in stage 5
  assign source = (skid_count != 2'd0) ? skid_first : front;
  assign source_present = (skid_count != 2'd0) || front_present;
  // Drop a data beat that carries no byte, so that no line is opened for it
  assign source_on = {source.pres_valid, source.slot_valid, source.data_valid && (source.data_mask != 16'd0)};
  assign source_tag[0] = source.data_addr[47:6];
  assign source_tag[1] = source.slot_addr[47:6];
  assign source_tag[2] = source.pres_addr[47:6];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int way = 0; way < WAYS; way++) begin
        source_hit_way[lane][way] = source_on[lane] && way_valid[way] && (way_tag[way] == source_tag[lane]);
      end
      for (int prev = 0; prev < LANES; prev++) begin
        source_hit_prev[lane][prev] = source_on[lane] && place_valid && !place.flush && place_on[prev]
                                      && (place_tag[prev] == source_tag[lane]);
      end
    end
    source_same[0] = source_tag[0] == source_tag[1];
    source_same[1] = source_tag[0] == source_tag[2];
    source_same[2] = source_tag[1] == source_tag[2];
  end

  ogm_clock_gate u_place_gate (
    .clk       (clk),
    .enable    (advance && source_present),
    .scan_en   (scan_en),
    .gated_clk (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place <= source;
    place.data_valid <= source_on[0];
    place_hit_way <= source_hit_way;
    place_hit_prev <= source_hit_prev;
    place_same <= source_same;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else if (advance) begin
      place_valid <= source_present;
    end
  end

  assign place_on = {place.pres_valid, place.slot_valid, place.data_valid} & {LANES{place_valid}};
  assign place_tag[0] = place.data_addr[47:6];
  assign place_tag[1] = place.slot_addr[47:6];
  assign place_tag[2] = place.pres_addr[47:6];

  // Resolve hits, taking the previous request's ways where it matched. A full
  // line closes here, two cycles after the merge that filled it, and a request
  // routed to it before then still merges ahead of the drain.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_full[way] = way_valid[way] && line_full[way_reg[way]];
      way_keep[way] = way_valid[way] && !line_full[way_reg[way]];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int way = 0; way < WAYS; way++) begin
        lane_hit_way[lane][way] = place_hit_way[lane][way] && !way_changed[way];
        for (int prev = 0; prev < LANES; prev++) begin
          if (place_hit_prev[lane][prev] && (prev_way[prev] == 2'(way))) begin
            lane_hit_way[lane][way] = 1'b1;
          end
        end
        lane_hit_way[lane][way] = lane_hit_way[lane][way] && place_on[lane] && way_keep[way];
      end
      lane_hit[lane] = |lane_hit_way[lane];
      lane_hit_index[lane] = '0;
      for (int way = 0; way < WAYS; way++) begin
        if (lane_hit_way[lane][way]) begin
          lane_hit_index[lane] = lane_hit_index[lane] | 2'(way);
        end
      end
      lane_miss[lane] = place_on[lane] && !lane_hit[lane];
    end
  end

  // Give each new line one slot, shared by lanes of the same line
  always_comb begin
    lane_dup[0] = 1'b0;
    lane_dup[1] = lane_miss[1] && place_on[0] && place_same[0];
    lane_dup[2] = lane_miss[2] && ((place_on[0] && place_same[1]) || (place_on[1] && place_same[2]));
    lane_new = lane_miss & ~lane_dup;
    lane_order[0] = 2'd0;
    lane_order[1] = {1'b0, lane_new[0]};
    lane_order[2] = {1'b0, lane_new[0]} + {1'b0, lane_new[1]};
    new_count = lane_order[2] + {1'b0, lane_new[2]};
    lane_slot[0] = lane_order[0];
    lane_slot[1] = lane_dup[1] ? lane_order[0] : lane_order[1];
    lane_slot[2] = !lane_dup[2] ? lane_order[2] : ((place_on[0] && place_same[1]) ? lane_order[0] : lane_order[1]);
    for (int slot = 0; slot < LANES; slot++) begin
      new_tag[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_new[lane] && (lane_order[lane] == 2'(slot))) begin
          new_tag[slot] = new_tag[slot] | place_tag[lane];
        end
      end
    end
  end

  // Rank the ways that can take a new line, empty ones first, then least recently used
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way] = |{lane_hit_way[2][way], lane_hit_way[1][way], lane_hit_way[0][way]};
    end
    way_replace = ~way_keep | ~way_hit;
    for (int way = 0; way < WAYS; way++) begin
      way_rank[way] = '0;
      for (int other = 0; other < WAYS; other++) begin
        if ((other != way) && way_replace[other]) begin
          if (!way_keep[other] && way_keep[way]) begin
            way_rank[way] = way_rank[way] + 2'd1;
          end else if (!way_keep[other] && !way_keep[way] && (other < way)) begin
            way_rank[way] = way_rank[way] + 2'd1;
          end else if (way_keep[other] && way_keep[way] && way_older(way_age, other, way)) begin
            way_rank[way] = way_rank[way] + 2'd1;
          end
        end
      end
      way_gets[way] = way_replace[way] && (way_rank[way] < new_count);
      way_evict[way] = way_gets[way] && way_keep[way];
    end
    for (int slot = 0; slot < LANES; slot++) begin
      new_way[slot] = '0;
      for (int way = 0; way < WAYS; way++) begin
        if (way_gets[way] && (way_rank[way] == 2'(slot))) begin
          new_way[slot] = new_way[slot] | 2'(way);
        end
      end
    end
    way_touch = way_hit | way_gets;
  end

  // Take free registers, then the one that drains this cycle. The draining
  // register can be given out again because its first new byte lands two
  // edges after the allocation.
  always_comb begin
    logic [LINES-1:0] left;
    logic [LINES-1:0] pick;
    left = ~line_busy;
    free_count = bit_count(~line_busy);
    pick_mask = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      pick = lowest_bit(left);
      left = left & ~pick;
      alloc_reg[slot] = (COUNT_BITS'(slot) < free_count) ? bit_index(pick) : item_reg;
      slot_taken[slot] = (2'(slot) < new_count)
                         && ((COUNT_BITS'(slot) < free_count)
                             || ((COUNT_BITS'(slot) == free_count) && drain_line));
      if (slot_taken[slot]) begin
        pick_mask[alloc_reg[slot]] = 1'b1;
      end
    end
    regs_short = COUNT_BITS'(new_count) > (free_count + COUNT_BITS'(drain_line));
    for (int reg_index = 0; reg_index < LINES; reg_index++) begin
      alloc_tag[reg_index] = '0;
      for (int slot = 0; slot < LANES; slot++) begin
        if ((alloc_reg[slot] == REG_BITS'(reg_index)) && slot_taken[slot]) begin
          alloc_tag[reg_index] = alloc_tag[reg_index] | new_tag[slot];
        end
      end
    end
  end

  // Wait while registers or close-order entries are short
  assign needs_group = place.flush || (new_count != 2'd0) || (way_full != '0);
  assign groups_short = needs_group && ((group_count + {3'd0, close_push}) >= 4'(GROUPS));
  assign stall = place_valid && (regs_short || groups_short);
  assign proceed = place_valid && !stall;

  // Route each lane to its register
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_hit[lane]) begin
        target_reg[lane] = way_reg[lane_hit_index[lane]];
        target_way[lane] = lane_hit_index[lane];
      end else begin
        target_reg[lane] = alloc_reg[lane_slot[lane]];
        target_way[lane] = new_way[lane_slot[lane]];
      end
    end
    close_mask = '0;
    open_mask = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (way_evict[way] || way_full[way]) begin
        close_mask[way_reg[way]] = 1'b1;
      end
      if (way_valid[way]) begin
        open_mask[way_reg[way]] = 1'b1;
      end
    end
    way_change = way_gets | way_full | (way_valid & {WAYS{place.flush}});
  end

  // Update the open ways
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_valid <= '0;
    end else if (proceed) begin
      for (int way = 0; way < WAYS; way++) begin
        if (place.flush) begin
          way_valid[way] <= 1'b0;
        end else if (way_gets[way]) begin
          way_valid[way] <= 1'b1;
        end else if (way_full[way]) begin
          way_valid[way] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (proceed) begin
      for (int way = 0; way < WAYS; way++) begin
        if (way_gets[way]) begin
          way_reg[way] <= alloc_reg[way_rank[way]];
          way_tag[way] <= new_tag[way_rank[way]];
        end
      end
      for (int first = 0; first < WAYS; first++) begin
        for (int second = first + 1; second < WAYS; second++) begin
          if (way_touch[second]) begin
            way_age[age_pair(first, second)] <= 1'b1;
          end else if (way_touch[first]) begin
            way_age[age_pair(first, second)] <= 1'b0;
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        prev_way[lane] <= target_way[lane];
      end
    end
    if (advance) begin
      way_changed <= proceed ? way_change : '0;
    end
  end

  // Stage 6 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      close_push <= 1'b0;
    end else begin
      merge_valid <= proceed;
      close_push <= proceed && (place.flush || (close_mask != '0));
    end
  end

  always_ff @(posedge clk) begin
    merge_on <= place_on;
    for (int lane = 0; lane < LANES; lane++) begin
      merge_reg[lane] <= target_reg[lane];
    end
    merge_quarter <= place.data_addr[5:4];
    merge_bytes <= place.data_bytes;
    merge_mask <= place.data_mask;
    slot_position <= place.slot_addr[5:3];
    slot_data <= place.slot_word;
    pres_position <= place.pres_addr[5:3];
    pres_data <= place.pres_word;
    close_old <= place.flush ? open_mask : close_mask;
    close_new <= place.flush ? pick_mask : '0;
    close_marker <= place.flush;
  end

  // Merge bytes into the line registers
  for (genvar r = 0; r < LINES; r++) begin : g_line
    logic [LANES-1:0] lane_here;
    logic [63:0]      data_byte;
    logic [63:0]      slot_byte;
    logic [63:0]      pres_byte;
    logic [63:0]      write_byte;
    logic [511:0]     store_next;
    logic [63:0]      strobe_next;
    logic             clear;
    logic             allocate;
    logic             line_clk;
    logic [511:0]     store;
    logic [63:0]      strobe;
    logic [41:0]      tag;
    logic             full;

    // Clear the strobes as the line drains, and once after reset
    assign clear = drained[r] || !lines_cleared;
    assign allocate = pick_mask[r];

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_here[lane] = merge_valid && merge_on[lane] && (merge_reg[lane] == REG_BITS'(r));
      end
      for (int b = 0; b < 64; b++) begin
        data_byte[b] = lane_here[0] && (merge_quarter == 2'(b / 16)) && merge_mask[b % 16];
        slot_byte[b] = lane_here[1] && (slot_position == 3'(b / 8));
        pres_byte[b] = lane_here[2] && (pres_position == 3'(b / 8));
      end
      write_byte = data_byte | slot_byte | pres_byte;

      // Select with AND-OR, because the lanes of one cycle never share a byte
      for (int b = 0; b < 64; b++) begin
        store_next[8*b +: 8] = ({8{!write_byte[b]}} & store[8*b +: 8])
                             | ({8{data_byte[b]}} & merge_bytes[8*(b % 16) +: 8])
                             | ({8{slot_byte[b]}} & slot_data[8*(b % 8) +: 8])
                             | ({8{pres_byte[b]}} & pres_data[8*(b % 8) +: 8]);
      end
      strobe_next = strobe | write_byte;
    end

    ogm_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (clear || allocate || (lane_here != '0)),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      store <= store_next;
      strobe <= clear ? 64'd0 : strobe_next;
      if (allocate) begin
        tag <= alloc_tag[r];
      end
    end

    // Flag a full line from the stored strobes, a cycle after the last merge
    always_ff @(posedge clk) begin
      full <= !clear && (&strobe);
    end

    assign line_store[r] = store;
    assign line_strobe[r] = strobe;
    assign line_tag[r] = tag;
    assign line_full[r] = full;

    merge_after_close: assert property (@(posedge clk) disable iff (!rst_n)
      !((clear || allocate) && (lane_here != '0)));
  end

  // Track registers from allocation until they drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy <= '0;
      lines_cleared <= 1'b0;
    end else begin
      lines_cleared <= 1'b1;
      line_busy <= (line_busy & ~drained) | (pick_mask & {LINES{proceed}});
    end
  end

  // Queue closed lines and markers in closing order, one edge after the
  // decision, when the lanes of a flush have merged. Within a group, emit lines
  // closed from earlier requests first, then new ones, then the marker.
  always_comb begin
    rest_old = current_old & ~item_onehot;
    rest_new = (current_old != '0) ? current_new : (current_new & ~item_onehot);
    current_done = drain_go && (rest_old == '0) && (rest_new == '0) && (item_marker || !current_marker);
    drained = item_onehot & {LINES{drain_go}};
  end

  assign item_exists = current_valid;
  assign current_load = !current_valid || current_done;
  assign group_pop = current_load && (group_count != 4'd0);
  assign group_store = close_push && !(current_load && (group_count == 4'd0));

  // Pick the next group state and its first item ahead of the edge
  always_comb begin
    next_valid = 1'b1;
    next_old = current_old;
    next_new = current_new;
    next_marker = current_marker;
    if (current_load) begin
      if (group_count != 4'd0) begin
        next_old = group_old[group_head];
        next_new = group_new[group_head];
        next_marker = group_marker[group_head];
      end else begin
        next_valid = close_push;
        next_old = close_old;
        next_new = close_new;
        next_marker = close_marker;
      end
    end else if (drain_go) begin
      next_old = rest_old;
      next_new = rest_new;
    end
    next_item = lowest_bit((next_old != '0) ? next_old : next_new);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      group_head <= '0;
      group_tail <= '0;
      group_count <= '0;
    end else begin
      current_valid <= next_valid;
      group_head <= group_head + {2'd0, group_pop};
      group_tail <= group_tail + {2'd0, group_store};
      group_count <= group_count + {3'd0, group_store} - {3'd0, group_pop};
    end
  end

  always_ff @(posedge clk) begin
    current_old <= next_old;
    current_new <= next_new;
    current_marker <= next_marker;
    item_onehot <= next_item;
    item_reg <= bit_index(next_item);
    item_marker <= (next_old == '0) && (next_new == '0);
    if (group_store) begin
      group_old[group_tail] <= close_old;
      group_new[group_tail] <= close_new;
      group_marker[group_tail] <= close_marker;
    end
  end

  // Send straight to AXI, or write the staging banks, or read them back
  assign stage_empty = stage_write == stage_read;
  assign stage_full = (stage_write - stage_read) == 7'(STAGE_ENTRIES);
  assign bypass_go = stage_empty && line_ready && item_exists;
  assign write_go = !line_ready && item_exists && !stage_full;
  assign read_go = line_ready && !write_pending && (stage_issue != stage_write);
  assign stage_issue_next = (read_pending && !line_ready) ? stage_read : (stage_issue + {6'd0, read_go});
  assign drain_go = bypass_go || write_go;
  assign drain_line = drain_go && !item_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= '0;
      stage_read <= '0;
      stage_issue <= '0;
      issue_select <= 64'd1;
      read_pending <= 1'b0;
    end else begin
      stage_write <= stage_write + {6'd0, write_go};
      stage_read <= stage_read + {6'd0, read_pending && line_ready};
      stage_issue <= stage_issue_next;
      issue_select <= 64'd1 << stage_issue_next[5:0];
      read_pending <= read_go;
    end
  end

  // Write the banks one edge after the drain, from a register, so that the
  // bank write data comes straight from flops. A read waits for the write.
  assign write_load = write_go && !item_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_load;
    end
  end

  ogm_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= line_store[item_reg];
    write_addr <= stage_write[5:0];
  end

  assign bank_enable = read_go || write_pending;
  assign bank_addr = write_pending ? write_addr : stage_issue[5:0];

  ogm_sram_64x256 u_stage_bank_lo (
    .clk   (clk),
    .ce    (bank_enable),
    .we    (write_pending),
    .addr  (bank_addr),
    .wdata (write_data[255:0]),
    .rdata (bank_lo_data)
  );

  ogm_sram_64x256 u_stage_bank_hi (
    .clk   (clk),
    .ce    (bank_enable),
    .we    (write_pending),
    .addr  (bank_addr),
    .wdata (write_data[511:256]),
    .rdata (bank_hi_data)
  );

  // Keep address, strobes and marker of each staged entry in flops
  for (genvar e = 0; e < STAGE_ENTRIES; e++) begin : g_side
    logic                 side_clk;
    logic [SIDE_BITS-1:0] stored;

    ogm_clock_gate u_side_gate (
      .clk       (clk),
      .enable    (write_go && (stage_write[5:0] == 6'(e))),
      .scan_en   (scan_en),
      .gated_clk (side_clk)
    );

    always_ff @(posedge side_clk) begin
      stored <= {line_tag[item_reg], line_strobe[item_reg], item_marker};
    end

    assign side_entry[e] = stored;
  end

  // Read the side-band with a one-hot pointer, to keep the select fanout low
  always_comb begin
    read_side_next = '0;
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      read_side_next = read_side_next | ({SIDE_BITS{issue_select[e]}} & side_entry[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_side <= read_side_next;
    end
  end

  // Present a staged line or the head of the close order
  assign line_valid = read_pending || bypass_go;
  assign line_marker = read_pending ? read_side[0] : item_marker;
  assign line_addr = read_pending ? read_side[SIDE_BITS-1:65] : line_tag[item_reg];
  assign line_strb = read_pending ? read_side[64:1] : line_strobe[item_reg];
  assign line_data = read_pending ? {bank_hi_data, bank_lo_data} : line_store[item_reg];

  skid_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(skid_push && !skid_pop && (skid_count == 2'd2)));

  group_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(group_store && !group_pop && (group_count == 4'(GROUPS))));


endmodule
