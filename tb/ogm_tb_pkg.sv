// Farmington-OGM testbench tables and stimulus

package ogm_tb_pkg;

  import ogm_model_pkg::*;

  // Type indices of the standard tables
  localparam int TYPE_GENERAL = 0;
  localparam int TYPE_CHILD = 1;
  localparam int TYPE_WIDE = 2;
  localparam int TYPE_STRINGS = 3;
  localparam int TYPE_REPEATED = 4;
  localparam int TYPE_GRANDCHILD = 5;
  localparam int TYPE_NARROW = 6;
  localparam int TYPE_FULL = 7;
  localparam int TYPE_SIZE_4080 = 10;
  localparam int TYPE_SIZE_4000 = 11;
  localparam int TYPE_SIZE_64 = 12;
  localparam int TYPE_SIZE_4096 = 13;
  localparam int TYPE_SIZE_3840 = 14;
  localparam int TYPE_SIZE_2500 = 15;
  localparam int TYPE_SIZE_4024 = 17;
  localparam int TYPE_SIZE_4029 = 18;
  localparam int TYPE_SIZE_4040 = 19;
  localparam int TYPE_SIZE_4097 = 21;
  localparam int TYPE_SIZE_8191 = 22;
  localparam int TYPE_SIZE_0 = 23;

  // Root descriptor indices of the standard tables
  localparam int ROOT_GENERAL = 0;
  localparam int ROOT_WIDE = 1;
  localparam int ROOT_STRINGS = 2;
  localparam int ROOT_REPEATED = 3;
  localparam int ROOT_GRANDCHILD = 4;
  localparam int ROOT_4080 = 5;
  localparam int ROOT_4000 = 6;
  localparam int ROOT_64 = 7;
  localparam int ROOT_4096 = 8;
  localparam int ROOT_3840 = 9;
  localparam int ROOT_2500 = 10;
  localparam int ROOT_NARROW = 11;
  localparam int ROOT_FULL = 12;
  localparam int ROOT_ABSENT = 13;
  localparam int ROOT_SCALAR = 14;
  localparam int ROOT_8191 = 15;
  localparam int ROOT_ZERO = 16;
  localparam int ROOT_HIGH = 1023;

  // Descriptor bases of the standard tables
  localparam int BASE_GENERAL = 100;
  localparam int BASE_GRANDCHILD = 140;
  localparam int BASE_CHILD = 200;
  localparam int BASE_WIDE = 220;
  localparam int BASE_STRINGS = 240;
  localparam int BASE_REPEATED = 260;
  localparam int BASE_BIG = 300;
  localparam int BASE_NARROW = 400;
  localparam int BASE_FULL = 500;

  // Fields of the general type
  localparam int GENERAL_BYTE = 1;
  localparam int GENERAL_BYTE_NEXT = 2;
  localparam int GENERAL_HALF = 3;
  localparam int GENERAL_WORD = 4;
  localparam int GENERAL_DOUBLE = 5;
  localparam int GENERAL_STRING = 6;
  localparam int GENERAL_CHILD = 7;
  localparam int GENERAL_LIST = 8;
  localparam int GENERAL_CHILDREN = 9;
  localparam int GENERAL_STRING_NEXT = 10;
  localparam int GENERAL_SELF = 11;
  localparam int GENERAL_LIST_WIDE = 12;
  localparam int GENERAL_ABSENT = 13;
  localparam int GENERAL_KIND_SIX = 14;
  localparam int GENERAL_ODD_BYTE = 15;
  localparam int GENERAL_ODD_HALF = 16;
  localparam int GENERAL_ODD_WORD = 17;
  localparam int GENERAL_LAST = 18;
  localparam int GENERAL_SELVES = 19;

  // Fields of the big types
  localparam int BIG_STRING = 1;
  localparam int BIG_TO_4024 = 2;
  localparam int BIG_TO_4029 = 3;
  localparam int BIG_TO_4040 = 4;
  localparam int BIG_TO_4096 = 5;
  localparam int BIG_TO_4097 = 6;
  localparam int BIG_TO_ZERO = 7;
  localparam int BIG_TO_2500 = 8;
  localparam int BIG_LIST = 9;

  // Table contents and which entries firmware loads
  class ogm_tables;
    bit [33:0] descriptor [1024];
    bit [31:0] type_header [256];
    bit descriptor_set [1024];
    bit type_set [256];

    function new();
      foreach (descriptor[i]) begin
        descriptor[i] = '0;
        descriptor_set[i] = 1'b0;
      end
      foreach (type_header[i]) begin
        type_header[i] = '0;
        type_set[i] = 1'b0;
      end
    endfunction

    function void set_descriptor(int index, bit [33:0] value);
      descriptor[index % 1024] = value;
      descriptor_set[index % 1024] = 1'b1;
    endfunction

    function void set_type(int index, bit [31:0] value);
      type_header[index] = value;
      type_set[index] = 1'b1;
    endfunction

    function void copy_to(ogm_model model);
      foreach (descriptor[i]) begin
        model.descriptor[i] = descriptor[i];
      end
      foreach (type_header[i]) begin
        model.type_header[i] = type_header[i];
      end
    endfunction

    function void standard();
      // Roots
      set_descriptor(ROOT_GENERAL, make_message_descriptor(KIND_MESSAGE, 0, TYPE_GENERAL, BASE_GENERAL));
      set_descriptor(ROOT_WIDE, make_message_descriptor(KIND_MESSAGE, 0, TYPE_WIDE, BASE_WIDE));
      set_descriptor(ROOT_STRINGS, make_message_descriptor(KIND_MESSAGE, 0, TYPE_STRINGS, BASE_STRINGS));
      set_descriptor(ROOT_REPEATED, make_message_descriptor(KIND_MESSAGE, 0, TYPE_REPEATED, BASE_REPEATED));
      set_descriptor(ROOT_GRANDCHILD, make_message_descriptor(KIND_MESSAGE, 0, TYPE_GRANDCHILD, BASE_GRANDCHILD));
      set_descriptor(ROOT_4080, make_message_descriptor(KIND_MESSAGE, 0, TYPE_SIZE_4080, BASE_BIG));
      set_descriptor(ROOT_4000, make_message_descriptor(KIND_MESSAGE, 0, TYPE_SIZE_4000, BASE_BIG));
      set_descriptor(ROOT_64, make_message_descriptor(KIND_MESSAGE, 0, TYPE_SIZE_64, BASE_BIG));
      set_descriptor(ROOT_4096, make_message_descriptor(KIND_MESSAGE, 0, TYPE_SIZE_4096, BASE_BIG));
      set_descriptor(ROOT_3840, make_message_descriptor(KIND_MESSAGE, 0, TYPE_SIZE_3840, BASE_BIG));
      set_descriptor(ROOT_2500, make_message_descriptor(KIND_MESSAGE, 0, TYPE_SIZE_2500, BASE_BIG));
      set_descriptor(ROOT_NARROW, make_message_descriptor(KIND_MESSAGE, 0, TYPE_NARROW, BASE_NARROW));
      set_descriptor(ROOT_FULL, make_message_descriptor(KIND_MESSAGE, 0, TYPE_FULL, BASE_FULL));
      set_descriptor(ROOT_ABSENT, '0);
      set_descriptor(ROOT_SCALAR, make_scalar_descriptor(8, 0, 0));
      set_descriptor(ROOT_8191, make_message_descriptor(KIND_MESSAGE, 0, TYPE_SIZE_8191, BASE_BIG));
      set_descriptor(ROOT_ZERO, make_message_descriptor(KIND_MESSAGE, 0, TYPE_SIZE_0, BASE_BIG));
      set_descriptor(ROOT_HIGH, make_message_descriptor(KIND_MESSAGE, 0, TYPE_GENERAL, BASE_GENERAL));

      // General type, scalars packed into shared words
      set_type(TYPE_GENERAL, make_type_header(104, 0, 20));
      set_descriptor(BASE_GENERAL + 0, '0);
      set_descriptor(BASE_GENERAL + GENERAL_BYTE, make_scalar_descriptor(8, 0, 1));
      set_descriptor(BASE_GENERAL + GENERAL_BYTE_NEXT, make_scalar_descriptor(9, 0, 2));
      set_descriptor(BASE_GENERAL + GENERAL_HALF, make_scalar_descriptor(10, 1, 3));
      set_descriptor(BASE_GENERAL + GENERAL_WORD, make_scalar_descriptor(12, 2, 4));
      set_descriptor(BASE_GENERAL + GENERAL_DOUBLE, make_scalar_descriptor(16, 3, 63));
      set_descriptor(BASE_GENERAL + GENERAL_STRING, make_bytes_descriptor(24));
      set_descriptor(BASE_GENERAL + GENERAL_CHILD,
                     make_message_descriptor(KIND_MESSAGE, 32, TYPE_GRANDCHILD, BASE_GRANDCHILD));
      set_descriptor(BASE_GENERAL + GENERAL_LIST, make_repeated_scalar_descriptor(40, 2));
      set_descriptor(BASE_GENERAL + GENERAL_CHILDREN,
                     make_message_descriptor(KIND_REPEATED_MESSAGE, 48, TYPE_GRANDCHILD, BASE_GRANDCHILD));
      set_descriptor(BASE_GENERAL + GENERAL_STRING_NEXT, make_bytes_descriptor(56));
      set_descriptor(BASE_GENERAL + GENERAL_SELF,
                     make_message_descriptor(KIND_MESSAGE, 64, TYPE_GENERAL, BASE_GENERAL));
      set_descriptor(BASE_GENERAL + GENERAL_LIST_WIDE, make_repeated_scalar_descriptor(72, 3));
      set_descriptor(BASE_GENERAL + GENERAL_ABSENT, '0);
      set_descriptor(BASE_GENERAL + GENERAL_KIND_SIX, {3'd6, 31'h1234_5678});
      set_descriptor(BASE_GENERAL + GENERAL_ODD_BYTE, make_scalar_descriptor(81, 0, 0));
      set_descriptor(BASE_GENERAL + GENERAL_ODD_HALF, make_scalar_descriptor(83, 1, 16));
      set_descriptor(BASE_GENERAL + GENERAL_ODD_WORD, make_scalar_descriptor(87, 2, 17));
      set_descriptor(BASE_GENERAL + GENERAL_LAST, make_scalar_descriptor(88, 3, 18));
      set_descriptor(BASE_GENERAL + GENERAL_SELVES,
                     make_message_descriptor(KIND_REPEATED_MESSAGE, 96, TYPE_GENERAL, BASE_GENERAL));

      // Grandchild, 16-byte aligned
      set_type(TYPE_GRANDCHILD, make_type_header(36, 1, 6));
      set_descriptor(BASE_GRANDCHILD + 0, '0);
      set_descriptor(BASE_GRANDCHILD + 1, make_scalar_descriptor(8, 2, 0));
      set_descriptor(BASE_GRANDCHILD + 2, make_bytes_descriptor(16));
      set_descriptor(BASE_GRANDCHILD + 3,
                     make_message_descriptor(KIND_MESSAGE, 24, TYPE_GRANDCHILD, BASE_GRANDCHILD));
      set_descriptor(BASE_GRANDCHILD + 4, make_repeated_scalar_descriptor(32, 1));
      set_descriptor(BASE_GRANDCHILD + 5, make_scalar_descriptor(12, 0, 5));

      // Child of the wide root, one string and one nested child
      set_type(TYPE_CHILD, make_type_header(32, 0, 4));
      set_descriptor(BASE_CHILD + 0, '0);
      set_descriptor(BASE_CHILD + 1, make_bytes_descriptor(8));
      set_descriptor(BASE_CHILD + 2, make_message_descriptor(KIND_MESSAGE, 16, TYPE_CHILD, BASE_CHILD));
      set_descriptor(BASE_CHILD + 3, make_scalar_descriptor(24, 3, 5));

      // Wide root, twelve child fields and a string
      set_type(TYPE_WIDE, make_type_header(112, 3, 16));
      set_descriptor(BASE_WIDE + 0, '0);
      for (int i = 1; i <= 12; i++) begin
        set_descriptor(BASE_WIDE + i, make_message_descriptor(KIND_MESSAGE, 8 * i, TYPE_CHILD, BASE_CHILD));
      end
      set_descriptor(BASE_WIDE + 13, make_bytes_descriptor(104));
      set_descriptor(BASE_WIDE + 14, '0);
      set_descriptor(BASE_WIDE + 15, '0);

      // Root of four strings
      set_type(TYPE_STRINGS, make_type_header(40, 2, 5));
      set_descriptor(BASE_STRINGS + 0, '0);
      for (int i = 1; i <= 4; i++) begin
        set_descriptor(BASE_STRINGS + i, make_bytes_descriptor(8 * i));
      end

      // Repeated root
      set_type(TYPE_REPEATED, make_type_header(64, 0, 9));
      set_descriptor(BASE_REPEATED + 0, '0);
      set_descriptor(BASE_REPEATED + 1, make_repeated_scalar_descriptor(8, 2));
      set_descriptor(BASE_REPEATED + 2, make_repeated_scalar_descriptor(16, 3));
      set_descriptor(BASE_REPEATED + 3,
                     make_message_descriptor(KIND_REPEATED_MESSAGE, 24, TYPE_CHILD, BASE_CHILD));
      set_descriptor(BASE_REPEATED + 4, make_scalar_descriptor(32, 2, 0));
      set_descriptor(BASE_REPEATED + 5, make_bytes_descriptor(40));
      set_descriptor(BASE_REPEATED + 6, make_repeated_scalar_descriptor(48, 0));
      set_descriptor(BASE_REPEATED + 7, make_repeated_scalar_descriptor(56, 1));
      set_descriptor(BASE_REPEATED + 8,
                     make_message_descriptor(KIND_REPEATED_MESSAGE, 36, TYPE_REPEATED, BASE_REPEATED));

      // Big types share one descriptor block
      set_type(TYPE_SIZE_4080, make_type_header(4080, 0, 10));
      set_type(TYPE_SIZE_4000, make_type_header(4000, 0, 10));
      set_type(TYPE_SIZE_64, make_type_header(64, 3, 10));
      set_type(TYPE_SIZE_4096, make_type_header(4096, 0, 10));
      set_type(TYPE_SIZE_3840, make_type_header(3840, 0, 10));
      set_type(TYPE_SIZE_2500, make_type_header(2500, 2, 10));
      set_type(TYPE_SIZE_4024, make_type_header(4024, 0, 10));
      set_type(TYPE_SIZE_4029, make_type_header(4029, 0, 10));
      set_type(TYPE_SIZE_4040, make_type_header(4040, 0, 10));
      set_type(TYPE_SIZE_4097, make_type_header(4097, 0, 10));
      set_type(TYPE_SIZE_8191, make_type_header(8191, 0, 10));
      set_type(TYPE_SIZE_0, make_type_header(0, 0, 10));
      set_descriptor(BASE_BIG + 0, '0);
      set_descriptor(BASE_BIG + BIG_STRING, make_bytes_descriptor(8));
      set_descriptor(BASE_BIG + BIG_TO_4024, make_message_descriptor(KIND_MESSAGE, 16, TYPE_SIZE_4024, BASE_BIG));
      set_descriptor(BASE_BIG + BIG_TO_4029, make_message_descriptor(KIND_MESSAGE, 16, TYPE_SIZE_4029, BASE_BIG));
      set_descriptor(BASE_BIG + BIG_TO_4040, make_message_descriptor(KIND_MESSAGE, 16, TYPE_SIZE_4040, BASE_BIG));
      set_descriptor(BASE_BIG + BIG_TO_4096, make_message_descriptor(KIND_MESSAGE, 16, TYPE_SIZE_4096, BASE_BIG));
      set_descriptor(BASE_BIG + BIG_TO_4097, make_message_descriptor(KIND_MESSAGE, 16, TYPE_SIZE_4097, BASE_BIG));
      set_descriptor(BASE_BIG + BIG_TO_ZERO, make_message_descriptor(KIND_MESSAGE, 16, TYPE_SIZE_0, BASE_BIG));
      set_descriptor(BASE_BIG + BIG_TO_2500, make_message_descriptor(KIND_MESSAGE, 16, TYPE_SIZE_2500, BASE_BIG));
      set_descriptor(BASE_BIG + BIG_LIST, make_repeated_scalar_descriptor(24, 3));

      // Narrow type, fields 1 to 6; entries past the count are traps
      set_type(TYPE_NARROW, make_type_header(24, 0, 7));
      set_descriptor(BASE_NARROW + 0, '0);
      for (int i = 1; i <= 6; i++) begin
        set_descriptor(BASE_NARROW + i, make_scalar_descriptor(7 + i, 0, i));
      end
      set_descriptor(BASE_NARROW + 7, make_scalar_descriptor(14, 0, 7));
      set_descriptor(BASE_NARROW + 1023, make_scalar_descriptor(15, 0, 8));

      // Full type, 1,024 fields, so field numbers wrap the descriptor index
      set_type(TYPE_FULL, make_type_header(24, 0, 1024));
      set_descriptor(BASE_FULL + 1023, make_scalar_descriptor(8, 0, 1));
      set_descriptor(BASE_FULL + 1024, make_scalar_descriptor(9, 0, 2));
      set_descriptor(BASE_FULL + 2, make_scalar_descriptor(16, 3, 3));
    endfunction

    // Random types for the random runs, in entries that the standard tables leave free
    function void random_types(int first_type, int types, int first_root, int first_base);
      int base = first_base;
      int bases [$];
      int counts [$];
      for (int t = 0; t < types; t++) begin
        bases.push_back(base);
        counts.push_back(3 + $urandom_range(0, 10));
        base += counts[t] + $urandom_range(0, 4);
      end
      for (int t = 0; t < types; t++) begin
        int offset = 8;
        int presence = 0;
        bit has_closer = 1'b0;
        set_descriptor(first_root + t,
                       make_message_descriptor(KIND_MESSAGE, 0, first_type + t, bases[t] % 1024));
        for (int f = 0; f < counts[t]; f++) begin
          int pick = $urandom_range(0, 99);
          int width = $urandom_range(0, 3);
          int child = $urandom_range(0, types - 1);
          int index = bases[t] + f;
          if (f == counts[t] - 1 && !has_closer) begin
            pick = 10;
          end
          if (pick < 8 && f != 0) begin
            set_descriptor(index, '0);
          end else if (pick < 40) begin
            offset = round_up(offset, 1 << width);
            set_descriptor(index, make_scalar_descriptor(offset, width, presence));
            offset += 1 << width;
            presence = (presence + 1 + $urandom_range(0, 5)) % 64;
            has_closer = 1'b1;
          end else if (pick < 58) begin
            offset = round_up(offset, 8);
            set_descriptor(index, make_bytes_descriptor(offset));
            offset += 8;
            has_closer = 1'b1;
          end else if (pick < 76) begin
            offset = round_up(offset, 8);
            set_descriptor(index, make_message_descriptor(KIND_MESSAGE, offset, first_type + child,
                                                          bases[child] % 1024));
            offset += 8;
          end else if (pick < 90) begin
            offset = round_up(offset, 8);
            set_descriptor(index, make_repeated_scalar_descriptor(offset, width));
            offset += 8;
            has_closer = 1'b1;
          end else begin
            offset = round_up(offset, 8);
            set_descriptor(index, make_message_descriptor(KIND_REPEATED_MESSAGE, offset, first_type + child,
                                                          bases[child] % 1024));
            offset += 8;
          end
        end
        set_type(first_type + t, make_type_header(offset + $urandom_range(0, 24), $urandom_range(0, 3), counts[t]));
      end
    endfunction
  endclass

  // Random bytes
  function automatic bit [127:0] random_payload();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Records of one message, pushed through the model as they are made
  class ogm_generator;
    ogm_model model;
    bit [159:0] records [$];
    int allocations [$];
    bit [33:0] descriptor [1024];
    bit [31:0] type_header [256];

    // Shape limits
    int max_depth = 4;
    int max_items = 6;
    int max_run = 12;
    int max_string = 48;
    int long_string_percent = 5;
    int empty_child_percent = 10;
    int close_only_percent = 15;
    int error_percent = 0;
    int elements_left = 200;
    bit error_made = 1'b0;

    function void use_tables(ogm_tables tables);
      foreach (descriptor[i]) begin
        descriptor[i] = tables.descriptor[i];
      end
      foreach (type_header[i]) begin
        type_header[i] = tables.type_header[i];
      end
    endfunction

    function void emit(bit [159:0] record);
      records.push_back(record);
      allocations.push_back(model.push(record));
    endfunction

    function void open(int field, bit close = 1'b0, bit eom = 1'b0, int wire_kind = WIRE_DELIMITED);
      emit(make_record(random_payload(), $urandom_range(0, 8191), wire_kind, 1'b1, close, eom, 1'b0, field));
    endfunction

    function void scalar(int field, bit [63:0] value, bit close = 1'b0, bit eom = 1'b0,
                         int wire_kind = WIRE_VARINT);
      bit [127:0] payload = random_payload();
      payload[63:0] = value;
      emit(make_record(payload, $urandom_range(0, 8191), wire_kind, 1'b0, close, eom, 1'b0, field));
    endfunction

    // Close the current object with a record of its own, on any field number
    function void close_only(bit eom = 1'b0, int field = -1, bit last = 1'b0);
      emit(make_record(random_payload(), $urandom_range(0, 8191), WIRE_END_GROUP, 1'b0, 1'b1, eom, last,
                       (field >= 0) ? field : $urandom_range(0, 4095)));
    endfunction

    // Value beats: the first carries the total length, later ones their byte count
    function void value(int field, int length, bit close = 1'b0, bit eom = 1'b0, int wire_kind = WIRE_DELIMITED,
                        int beats = -1, int header_length = -1);
      int count = (beats >= 0) ? beats : ((length == 0) ? 1 : (length + 15) / 16);
      for (int i = 0; i < count; i++) begin
        bit last = (i == count - 1);
        int bytes = length - 16 * i;
        int field_length;
        if (bytes > 16) begin
          bytes = 16;
        end
        if (bytes < 1) begin
          bytes = 16;
        end
        field_length = (i == 0) ? ((header_length >= 0) ? header_length : length) : bytes;
        emit(make_record(random_payload(), field_length, (i == 0) ? wire_kind : $urandom_range(0, 7), 1'b0,
                         last && close, last && eom, last, (i == 0) ? field : $urandom_range(0, 4095)));
      end
    endfunction

    function int kind_of(int base, int field);
      return int'(descriptor[(base + field) % 1024][33:31]);
    endfunction

    // Length of a value that the model can place without an ambiguous zero-length case
    function int value_length();
      int length;
      if ($urandom_range(0, 99) < long_string_percent) begin
        length = $urandom_range(17, 600);
      end else begin
        length = $urandom_range(0, max_string);
      end
      if (length > model.chunk_size) begin
        length = model.chunk_size;
      end
      if (length == 0 && (model.chunk_offset % 16 != 0 || model.chunk_offset >= model.chunk_size)) begin
        length = 1;
      end
      return length;
    endfunction

    // One random item that breaks the message
    function void error_item(int base, int count, bit close, bit eom);
      int pick = $urandom_range(0, 3);
      error_made = 1'b1;
      case (pick)
        0: scalar(count, $urandom(), close, eom);
        1: begin
          int field = -1;
          for (int f = 0; f < count; f++) begin
            if (kind_of(base, f) == KIND_SCALAR) begin
              field = f;
            end
          end
          if (field < 0) begin
            scalar(count + 1, $urandom(), close, eom);
          end else begin
            emit(make_record(random_payload(), 0, WIRE_DELIMITED, 1'b0, close, eom, 1'b1, field));
          end
        end
        2: begin
          int field = -1;
          for (int f = 0; f < count; f++) begin
            if (kind_of(base, f) == KIND_SCALAR) begin
              field = f;
            end
          end
          if (field < 0) begin
            scalar(4095, $urandom(), close, eom);
          end else begin
            open(field, close, eom);
          end
        end
        default: scalar(4095, $urandom(), close, eom);
      endcase
    endfunction

    // Body of an object, ending with the record that closes it
    function void body(int base, int count, int depth, bit root);
      int items = $urandom_range(1, max_items);
      bit close_alone = ($urandom_range(0, 99) < close_only_percent);
      bit used [int];
      int closers [$];
      for (int f = 0; f < count; f++) begin
        int kind = kind_of(base, f);
        if (kind == KIND_SCALAR || kind == KIND_BYTES || kind == KIND_REPEATED_SCALAR) begin
          closers.push_back(f);
        end
      end
      for (int item = 0; item < items; item++) begin
        bit final_item = (item == items - 1) && !close_alone;
        int field = $urandom_range(0, count - 1);
        int kind = kind_of(base, field);
        if (final_item) begin
          field = closers[$urandom_range(0, closers.size() - 1)];
          kind = kind_of(base, field);
        end
        if (used.exists(field) && kind != KIND_SCALAR) begin
          if (!final_item) begin
            continue;
          end
          field = -1;
          foreach (closers[i]) begin
            if (kind_of(base, closers[i]) == KIND_SCALAR || !used.exists(closers[i])) begin
              field = closers[i];
            end
          end
          if (field < 0) begin
            error_item(base, count, 1'b1, root);
            return;
          end
          kind = kind_of(base, field);
        end
        if (error_percent > 0 && !error_made && $urandom_range(0, 999) < error_percent) begin
          error_item(base, count, final_item, final_item && root);
          if (final_item) begin
            return;
          end
          continue;
        end
        used[field] = 1'b1;
        case (kind)
          KIND_SCALAR: begin
            int wires [3] = '{WIRE_VARINT, WIRE_FIXED64, WIRE_FIXED32};
            scalar(field, {$urandom(), $urandom()}, final_item, final_item && root, wires[$urandom_range(0, 2)]);
          end
          KIND_BYTES: value(field, value_length(), final_item, final_item && root);
          KIND_REPEATED_SCALAR: begin
            int run = $urandom_range(1, max_run);
            if (run > elements_left) begin
              run = elements_left;
            end
            if (run == 0) begin
              if (final_item) begin
                scalar(count, $urandom(), 1'b1, root);
                error_made = 1'b1;
              end
              continue;
            end
            elements_left -= run;
            for (int e = 0; e < run; e++) begin
              bit last = final_item && (e == run - 1);
              scalar(field, {$urandom(), $urandom()}, last, last && root);
            end
          end
          KIND_MESSAGE: child(base, field, depth);
          KIND_REPEATED_MESSAGE: begin
            int run = $urandom_range(1, 4);
            if (depth + 1 >= max_depth || run > elements_left) begin
              continue;
            end
            elements_left -= run;
            for (int e = 0; e < run; e++) begin
              child(base, field, depth);
            end
          end
          default: ;
        endcase
      end
      if (close_alone) begin
        close_only(root, -1, 1'($urandom_range(0, 1)));
      end
    endfunction

    function void child(int base, int field, int depth);
      bit [33:0] entry = descriptor[(base + field) % 1024];
      bit [31:0] header = type_header[entry[17:10]];
      if (depth + 1 >= max_depth || $urandom_range(0, 99) < empty_child_percent) begin
        open(field, 1'b1);
        return;
      end
      open(field);
      body(int'(entry[9:0]), int'(header[25:15]), depth + 1, 1'b0);
    endfunction

    // A whole random message under one root descriptor
    function void message(int root_field);
      bit [33:0] entry = descriptor[root_field];
      bit [31:0] header = type_header[entry[17:10]];
      elements_left = 200;
      error_made = 1'b0;
      open(root_field);
      body(int'(entry[9:0]), int'(header[25:15]), 1, 1'b1);
    endfunction

    // Open a child, then a short string that closes it, twelve times
    function void wide_message();
      open(ROOT_WIDE);
      for (int i = 1; i <= 12; i++) begin
        open(i);
        value(1, $urandom_range(1, 16), 1'b1);
      end
      value(13, $urandom_range(1, 16), 1'b1, 1'b1);
    endfunction

    // Three levels of children, closed back to back
    function void nested_message();
      open(ROOT_WIDE);
      for (int i = 1; i <= 4; i++) begin
        open(i);
        open(2);
        open(2);
        value(1, $urandom_range(1, 16), 1'b1);
        value(1, $urandom_range(1, 16), 1'b1);
        value(1, $urandom_range(1, 16), 1'b1);
      end
      value(13, $urandom_range(1, 16), 1'b1, 1'b1);
    endfunction

    // Keep a run open at every level while the levels below write runs of their own
    function void nested_runs(int level, int deepest, bit root);
      scalar(GENERAL_LIST, {$urandom(), $urandom()});
      scalar(GENERAL_LIST, {$urandom(), $urandom()});
      if (level < deepest) begin
        open(GENERAL_SELVES);
        nested_runs(level + 1, deepest, 1'b0);
        open(GENERAL_SELVES);
        scalar(GENERAL_BYTE, {$urandom(), $urandom()}, 1'b1);
        scalar(GENERAL_LIST, {$urandom(), $urandom()});
      end
      scalar(GENERAL_WORD, {$urandom(), $urandom()}, 1'b1, root);
    endfunction

    function void nested_runs_message(int deepest);
      open(ROOT_GENERAL);
      nested_runs(1, deepest, 1'b1);
    endfunction

    // A root open and four 16-byte strings
    function void strings_message();
      open(ROOT_STRINGS);
      for (int i = 1; i <= 4; i++) begin
        value(i, 16, i == 4, i == 4);
      end
    endfunction

    function void general_message(int fields);
      open(ROOT_GENERAL);
      for (int i = 0; i < fields; i++) begin
        scalar(GENERAL_BYTE + (i % 5), {$urandom(), $urandom()});
      end
      scalar(GENERAL_LAST, {$urandom(), $urandom()}, 1'b1, 1'b1);
    endfunction

    function void random_message();
      int roots [5] = '{ROOT_GENERAL, ROOT_WIDE, ROOT_STRINGS, ROOT_REPEATED, ROOT_GRANDCHILD};
      message(roots[$urandom_range(0, 4)]);
    endfunction

    // An empty root of 4,096 bytes, which fills a chunk
    function void filler_message();
      open(ROOT_4096, 1'b1, 1'b1);
    endfunction
  endclass

endpackage
