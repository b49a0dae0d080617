// Farmington-OGM reference model

package ogm_model_pkg;

  // Descriptor kinds
  localparam int KIND_ABSENT = 0;
  localparam int KIND_SCALAR = 1;
  localparam int KIND_MESSAGE = 2;
  localparam int KIND_BYTES = 3;
  localparam int KIND_REPEATED_SCALAR = 4;
  localparam int KIND_REPEATED_MESSAGE = 5;

  // Wire kinds
  localparam int WIRE_VARINT = 0;
  localparam int WIRE_FIXED64 = 1;
  localparam int WIRE_DELIMITED = 2;
  localparam int WIRE_END_GROUP = 4;
  localparam int WIRE_FIXED32 = 5;

  // Completion status bits
  localparam int STATUS_SLOW = 0;
  localparam int STATUS_UNKNOWN = 1;
  localparam int STATUS_TOO_LARGE = 2;
  localparam int STATUS_OVERFLOW = 3;
  localparam int STATUS_MALFORMED = 4;
  localparam int STATUS_WRITE_ERROR = 5;

  localparam int MAX_DEPTH = 16;
  localparam int MAX_ELEMENTS = 256;
  localparam int MAX_RUNS = 256;
  localparam int MAX_OBJECT = 4096;

  // Pack a record
  function automatic bit [159:0] make_record(bit [127:0] payload, int length, int wire_kind, bit open,
                                             bit close, bit eom, bit last, int field);
    bit [159:0] record;
    record[127:0] = payload;
    record[140:128] = length[12:0];
    record[143:141] = wire_kind[2:0];
    record[144] = open;
    record[145] = close;
    record[146] = eom;
    record[147] = last;
    record[159:148] = (field > 4095) ? 12'hFFF : field[11:0];
    return record;
  endfunction

  // Pack descriptors
  function automatic bit [33:0] make_scalar_descriptor(int offset, int width_code, int presence_bit);
    bit [33:0] descriptor = '0;
    descriptor[33:31] = KIND_SCALAR;
    descriptor[30:19] = offset[11:0];
    descriptor[18:17] = width_code[1:0];
    descriptor[5:0] = presence_bit[5:0];
    return descriptor;
  endfunction

  function automatic bit [33:0] make_message_descriptor(int kind, int offset, int child_type, int child_base);
    bit [33:0] descriptor = '0;
    descriptor[33:31] = kind[2:0];
    descriptor[30:19] = offset[11:0];
    descriptor[17:10] = child_type[7:0];
    descriptor[9:0] = child_base[9:0];
    return descriptor;
  endfunction

  function automatic bit [33:0] make_bytes_descriptor(int offset);
    bit [33:0] descriptor = '0;
    descriptor[33:31] = KIND_BYTES;
    descriptor[30:19] = offset[11:0];
    return descriptor;
  endfunction

  function automatic bit [33:0] make_repeated_scalar_descriptor(int offset, int width_code);
    bit [33:0] descriptor = '0;
    descriptor[33:31] = KIND_REPEATED_SCALAR;
    descriptor[30:19] = offset[11:0];
    descriptor[18:17] = width_code[1:0];
    return descriptor;
  endfunction

  // Pack a type header
  function automatic bit [31:0] make_type_header(int size, int align_code, int field_count);
    bit [31:0] header = '0;
    header[12:0] = size[12:0];
    header[14:13] = align_code[1:0];
    header[25:15] = field_count[10:0];
    return header;
  endfunction

  function automatic int round_up(int value, int unit);
    return ((value + unit - 1) / unit) * unit;
  endfunction

  // One message as the model sees it
  class ogm_message;
    int id;
    bit [47:0] root = '0;
    int length = 0;
    bit [15:0] status = '0;
    int allocations = 0;
    bit ended = 1'b0;
    bit slow = 1'b0;

    // Allocated span per chunk, keyed by address bits 47:12
    int span_start [bit [35:0]];
    int span_end [bit [35:0]];

    // Bytes that the message writes, last value kept
    bit [7:0] bytes [bit [47:0]];

    // Records as received
    bit [159:0] log [$];

    function new(int id);
      this.id = id;
    endfunction

    function bit [127:0] completion();
      bit [127:0] data = '0;
      data[47:0] = root;
      data[79:48] = length;
      data[127:112] = status;
      return data;
    endfunction

    function void add_span(bit [47:0] address, int size);
      bit [35:0] chunk = address[47:12];
      int start = int'(address[11:0]);
      if (size == 0) begin
        return;
      end
      if (!span_start.exists(chunk)) begin
        span_start[chunk] = start;
        span_end[chunk] = start + size;
      end else begin
        if (start < span_start[chunk]) begin
          span_start[chunk] = start;
        end
        if (start + size > span_end[chunk]) begin
          span_end[chunk] = start + size;
        end
      end
    endfunction

    // Records in readable form
    function string describe();
      string text = "";
      foreach (log[i]) begin
        text = {text, $sformatf("\n    %0d: field %0d open %0b close %0b eom %0b last %0b wire %0d length %0d payload 0x%016h",
                                i, log[i][159:148], log[i][144], log[i][145], log[i][146], log[i][147], log[i][143:141],
                                log[i][140:128], log[i][63:0])};
      end
      return text;
    endfunction

    function bit covers(bit [47:0] address);
      bit [35:0] chunk = address[47:12];
      int offset = int'(address[11:0]);
      if (!span_start.exists(chunk)) begin
        return 1'b0;
      end
      return offset >= span_start[chunk] && offset < span_end[chunk];
    endfunction
  endclass

  // A run of repeated elements
  class ogm_run;
    bit [47:0] slot;
    bit [63:0] elements [$];
  endclass

  // Chunk bases in the order that the block receives them
  class ogm_chunk_list;
    bit [47:0] bases [$];
  endclass

  // Open object
  typedef struct {
    bit [47:0] address;
    int base;
    int field_count;
    bit [63:0] presence;
    int run;
    int run_field;
  } ogm_frame_t;

  class ogm_model;
    bit [33:0] descriptor [1024];
    bit [31:0] type_header [256];
    int chunk_size = 4096;

    // Chunk supply, shared with whoever feeds the block
    ogm_chunk_list chunks = new();
    int chunk_next = 0;
    bit have_chunk = 1'b0;
    bit [47:0] chunk_base = '0;
    int chunk_offset = 0;
    int chunks_used = 0;

    // Expected host memory, written bytes only
    bit [7:0] memory [bit [47:0]];

    ogm_message messages [$];
    ogm_message current;
    string error = "";

    // Message state
    ogm_frame_t frames [MAX_DEPTH + 1];
    int depth = 0;
    ogm_run runs [$];
    int ended_runs [$];
    int element_total = 0;

    // Value in flight
    bit in_value = 1'b0;
    bit [47:0] value_address = '0;
    bit [47:0] value_slot = '0;
    int value_length = 0;
    int value_beats = 0;
    int value_beat = 0;

    function new();
      foreach (descriptor[i]) begin
        descriptor[i] = '0;
      end
      foreach (type_header[i]) begin
        type_header[i] = '0;
      end
    endfunction

    function void add_chunk(bit [47:0] base);
      chunks.bases.push_back({base[47:12], 12'h000});
    endfunction

    function int chunks_left();
      return chunks.bases.size() - chunk_next;
    endfunction

    function bit [7:0] expected_byte(bit [47:0] address);
      if (memory.exists(address)) begin
        return memory[address];
      end
      return 8'h00;
    endfunction

    // Whether an object, value or array of this size can never fit
    function bit too_large(int size);
      return size > chunk_size || size > MAX_OBJECT;
    endfunction

    // Carve an allocation from the current chunk or the next one
    function bit [47:0] place(int size, int align);
      int aligned;
      bit [47:0] address;
      if (have_chunk) begin
        aligned = round_up(chunk_offset, align);
      end
      if (!have_chunk || aligned + size > chunk_size) begin
        if (chunk_next >= chunks.bases.size()) begin
          error = "model ran out of chunks";
          return '0;
        end
        chunk_base = chunks.bases[chunk_next];
        chunk_next++;
        chunks_used++;
        have_chunk = 1'b1;
        aligned = 0;
      end
      address = chunk_base + aligned;
      chunk_offset = aligned + size;
      current.add_span(address, size);
      current.allocations++;
      return address;
    endfunction

    function void write_byte(bit [47:0] address, bit [7:0] data);
      memory[address] = data;
      current.bytes[address] = data;
    endfunction

    function void write_word(bit [47:0] address, bit [63:0] word);
      for (int i = 0; i < 8; i++) begin
        write_byte(address + i, word[8*i +: 8]);
      end
    endfunction

    function void fail(int cause);
      current.slow = 1'b1;
      current.status[STATUS_SLOW] = 1'b1;
      current.status[cause] = 1'b1;
      in_value = 1'b0;
    endfunction

    // End the open run of the object at a level
    function void end_run(int level);
      if (frames[level].run >= 0) begin
        ended_runs.push_back(frames[level].run);
        frames[level].run = -1;
      end
    endfunction

    function void close_object();
      if (frames[depth].presence != 0) begin
        write_word(frames[depth].address, frames[depth].presence);
      end
      end_run(depth);
      depth--;
    endfunction

    // Append one element to the object's run of a field, or start a run
    function bit append_element(int field, bit [47:0] slot, bit [63:0] element);
      ogm_run run;
      if (frames[depth].run < 0 || frames[depth].run_field != field) begin
        if (runs.size() >= MAX_RUNS) begin
          fail(STATUS_OVERFLOW);
          return 1'b0;
        end
      end
      if (element_total >= MAX_ELEMENTS) begin
        fail(STATUS_OVERFLOW);
        return 1'b0;
      end
      if (frames[depth].run < 0 || frames[depth].run_field != field) begin
        end_run(depth);
        run = new();
        run.slot = slot;
        runs.push_back(run);
        frames[depth].run = runs.size() - 1;
        frames[depth].run_field = field;
      end
      runs[frames[depth].run].elements.push_back(element);
      element_total++;
      return 1'b1;
    endfunction

    // Allocate, copy and patch every ended run
    function void build_runs();
      foreach (ended_runs[i]) begin
        ogm_run run = runs[ended_runs[i]];
        int count = run.elements.size();
        bit [47:0] address;
        if (too_large(8 * count)) begin
          fail(STATUS_TOO_LARGE);
          return;
        end
        address = place(8 * count, 16);
        current.length += 8 * count;
        foreach (run.elements[j]) begin
          write_word(address + 8 * j, run.elements[j]);
        end
        write_word(run.slot, {count[15:0], address});
      end
    endfunction

    function void finish_message();
      if (!current.slow) begin
        build_runs();
      end
      current.ended = 1'b1;
      current = null;
    endfunction

    // Take one value beat
    function void value_beat_record(bit [159:0] record);
      int count = (value_beat == 0) ? value_length : int'(record[140:128]);
      bit last = record[147];
      bit close = record[145];
      bit eom = record[146];
      if (value_beat >= value_beats || (last && value_beat != value_beats - 1) ||
          (!last && (close || eom))) begin
        fail(STATUS_MALFORMED);
        return;
      end
      if (eom && !(close && depth == 1)) begin
        fail(STATUS_MALFORMED);
        return;
      end
      if (count > 16) begin
        count = 16;
      end
      for (int i = 0; i < count; i++) begin
        write_byte(value_address + 16 * value_beat + i, record[8*i +: 8]);
      end
      value_beat++;
      if (last) begin
        finish_value();
        if (close) begin
          close_object();
        end
      end
    endfunction

    function void finish_value();
      write_word(value_slot, {value_length[15:0], value_address});
      in_value = 1'b0;
    endfunction

    // Take one record; return the allocations that it made
    function int push(bit [159:0] record);
      ogm_message message;
      int allocations_before;
      if (current == null) begin
        current = new(messages.size());
        messages.push_back(current);
        depth = 0;
        runs.delete();
        ended_runs.delete();
        element_total = 0;
        in_value = 1'b0;
      end
      message = current;
      message.log.push_back(record);
      allocations_before = message.allocations;
      take(record);
      return message.allocations - allocations_before;
    endfunction

    function void take(bit [159:0] record);
      bit open = record[144];
      bit close = record[145];
      bit eom = record[146];
      bit last = record[147];
      int wire_kind = int'(record[143:141]);
      int field = int'(record[159:148]);
      int length = int'(record[140:128]);
      int base;
      int field_count;
      int index;
      bit [33:0] entry;
      int kind;
      int depth_after;
      bit [47:0] slot;

      if (current.slow) begin
        if (eom) begin
          finish_message();
        end
        return;
      end

      if (in_value) begin
        value_beat_record(record);
        if (eom) begin
          finish_message();
        end
        return;
      end

      // Root context or current object
      if (depth == 0) begin
        base = 0;
        field_count = 1024;
      end else begin
        base = frames[depth].base;
        field_count = frames[depth].field_count;
      end
      depth_after = depth + (open ? 1 : 0);

      // Record outside any object
      if (depth == 0 && !open) begin
        fail(STATUS_MALFORMED);
        if (eom) begin
          finish_message();
        end
        return;
      end

      // Close-only record
      if (!open && close && wire_kind == WIRE_END_GROUP) begin
        if (eom && depth != 1) begin
          fail(STATUS_MALFORMED);
        end else begin
          close_object();
        end
        if (eom) begin
          finish_message();
        end
        return;
      end

      // Lookup
      index = (base + field) % 1024;
      entry = descriptor[index];
      kind = int'(entry[33:31]);
      if (field >= field_count || kind == KIND_ABSENT || kind > KIND_REPEATED_MESSAGE) begin
        fail(STATUS_UNKNOWN);
        if (eom) begin
          finish_message();
        end
        return;
      end

      // Record and wire_kind kind against the descriptor
      if (open) begin
        if ((kind != KIND_MESSAGE && kind != KIND_REPEATED_MESSAGE) || wire_kind != WIRE_DELIMITED) begin
          fail(STATUS_MALFORMED);
        end
      end else begin
        if (kind == KIND_MESSAGE || kind == KIND_REPEATED_MESSAGE) begin
          fail(STATUS_MALFORMED);
        end else if (kind == KIND_BYTES && wire_kind != WIRE_DELIMITED) begin
          fail(STATUS_MALFORMED);
        end else if (kind != KIND_BYTES && wire_kind != WIRE_VARINT && wire_kind != WIRE_FIXED64 &&
                     wire_kind != WIRE_FIXED32) begin
          fail(STATUS_MALFORMED);
        end
      end

      // Close and eom marks
      if (!current.slow) begin
        if (kind == KIND_BYTES && !open && !last && (close || eom)) begin
          fail(STATUS_MALFORMED);
        end else if (eom && !(close && depth_after == 1)) begin
          fail(STATUS_MALFORMED);
        end
      end
      if (current.slow) begin
        if (eom) begin
          finish_message();
        end
        return;
      end

      slot = (depth > 0) ? frames[depth].address + (entry[30:19] & 12'hFF8) : '0;

      if (open) begin
        bit [31:0] header = type_header[entry[17:10]];
        int size = round_up(int'(header[12:0]), 8);
        int align = 8 << header[14:13];
        bit [47:0] child;
        if (depth == 0) begin
          align = 64;
        end
        if (depth_after > MAX_DEPTH) begin
          fail(STATUS_OVERFLOW);
        end else if (size == 0 || too_large(size)) begin
          fail(STATUS_TOO_LARGE);
        end else if (kind == KIND_REPEATED_MESSAGE && depth > 0) begin
          if (frames[depth].run < 0 || frames[depth].run_field != field) begin
            if (runs.size() >= MAX_RUNS || element_total >= MAX_ELEMENTS) begin
              fail(STATUS_OVERFLOW);
            end
          end else if (element_total >= MAX_ELEMENTS) begin
            fail(STATUS_OVERFLOW);
          end
        end
        if (current.slow) begin
          if (eom) begin
            finish_message();
          end
          return;
        end
        child = place(size, align);
        current.length += size;
        if (depth == 0) begin
          current.root = child;
        end else if (kind == KIND_MESSAGE) begin
          end_run(depth);
          write_word(slot, {16'h0000, child});
        end else begin
          void'(append_element(field, slot, {16'h0000, child}));
        end
        depth++;
        frames[depth].address = child;
        frames[depth].base = int'(entry[9:0]);
        frames[depth].field_count = int'(header[25:15]);
        frames[depth].presence = '0;
        frames[depth].run = -1;
        frames[depth].run_field = -1;
      end else if (kind == KIND_SCALAR) begin
        int width = 1 << entry[18:17];
        bit [47:0] address = frames[depth].address + (entry[30:19] & ~(width - 1));
        end_run(depth);
        for (int i = 0; i < width; i++) begin
          write_byte(address + i, record[8*i +: 8]);
        end
        frames[depth].presence[entry[5:0]] = 1'b1;
      end else if (kind == KIND_REPEATED_SCALAR) begin
        int width = 1 << entry[18:17];
        bit [63:0] element = '0;
        for (int i = 0; i < width; i++) begin
          element[8*i +: 8] = record[8*i +: 8];
        end
        if (!append_element(field, slot, element)) begin
          if (eom) begin
            finish_message();
          end
          return;
        end
      end else begin
        end_run(depth);
        if (length > MAX_OBJECT || length > chunk_size) begin
          fail(STATUS_TOO_LARGE);
          if (eom) begin
            finish_message();
          end
          return;
        end
        value_length = length;
        value_beats = (length == 0) ? 1 : (length + 15) / 16;
        value_beat = 0;
        value_slot = slot;

        // A first beat with an early last mark allocates nothing
        if (last && value_beats != 1) begin
          fail(STATUS_MALFORMED);
          if (eom) begin
            finish_message();
          end
          return;
        end
        value_address = place(round_up(length, 16), 16);
        current.length += round_up(length, 16);
        in_value = 1'b1;
        value_beat_record(record);
        if (eom) begin
          finish_message();
        end
        return;
      end

      if (close) begin
        close_object();
      end
      if (eom) begin
        finish_message();
      end
    endfunction
  endclass

endpackage
