Farmington-OGM interface specification
======================================

Farmington-OGM takes decoded field records from the RPC decoder and builds
each message as a graph of objects in host memory. Objects, out-of-line
values and arrays are carved from 4 KB arena chunks that the chip supplies,
field bytes are merged into 64-byte lines, and every line leaves as one
AXI4 write. When the last write of a message has its response, a
completion with the root pointer goes to the queue manager. The tables
that describe the message types are loaded over the register ring.

This document is the reference for verification. It states what is seen at
the ports and in host memory, and the outcome wherever two requests meet on
one address or resource. The implementation plan is in *Farmington-OGM
implementation plan*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 800 MHz (1.25 ns). Every port except the ring is on this clock.
   * - ``ring_clk``
     - in
     - 100 MHz (10 ns), asynchronous to ``core_clk``. Register ring.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released
       synchronously inside the block.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asserted asynchronously, released
       synchronously inside the block.
   * - ``scan_en``, ``test_mode``
     - in
     - Both 0 in functional operation. In scan shift both are 1 and the
       tester drives both clock ports at 100 MHz.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chains. ``scan_out`` is 0 in functional operation.

Record stream
-------------

``fld_valid``, ``fld_data[159:0]`` and ``fld_ready`` form a valid/ready
interface. A record is transferred at a rising edge of ``core_clk`` where
``fld_valid`` and ``fld_ready`` are both 1. The block accepts one record
per cycle when nothing holds it (see `Throughput and back-pressure`_).
Where this specification counts edges, edge 0 is the ``core_clk`` edge at
which a record is transferred, and "at edge N" is the Nth ``core_clk`` edge
after it, counted the same way: the edge at which a signal is sampled and a
transfer can take place.

.. list-table:: Record format
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 127:0
     - payload
     - Field bytes, byte 0 in bits 7:0. A scalar carries its value
       little-endian in the low bytes.
   * - 140:128
     - length
     - On the first beat of a length-delimited value, the value's total
       length in bytes, which the decoder saturates at 8,191. On every
       other beat of a value, the number of valid payload bytes (1 to 16).
       Not used by other records.
   * - 143:141
     - wire kind
     - The protocol wire type: 0 varint, 1 64-bit, 2 length-delimited,
       4 end group (close-only record), 5 32-bit.
   * - 144
     - open
     - The record opens a submessage.
   * - 145
     - close
     - The current object closes after the record's own action.
   * - 146
     - eom
     - Last record of the message.
   * - 147
     - last
     - Last beat of a length-delimited value.
   * - 159:148
     - field number
     - Saturated at 4,095 by the decoder.

A message is the sequence of records from its root open to the record that
carries eom. The records of one message never interleave with another's.

Tables
------

The descriptor table has 1,024 entries of 34 bits and the type table 256
entries of 32 bits. Both are loaded over the ring and are not cleared by
any reset. Their contents after power-up are unknown, so firmware loads
every entry that a message can reach before it sends traffic.

.. list-table:: Descriptor (34 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 33:31
     - kind
     - 0 absent, 1 scalar, 2 message, 3 length-delimited (string, bytes or
       packed repeated), 4 repeated scalar, 5 repeated message. 6 and 7 are
       treated as absent.
   * - 30:19
     - slot offset
     - Byte offset of the field's slot in the object. For kinds 2 to 5 the
       low 3 bits are ignored (the slot is an 8-byte word). For kind 1 the
       offset must be a multiple of the width, and the low bits below the
       width are ignored.
   * - 18:17
     - width
     - Kinds 1 and 4: 0 one byte, 1 two, 2 four, 3 eight.
   * - 17:10
     - child type
     - Kinds 2 and 5: type table index of the submessage.
   * - 9:0
     - child base
     - Kinds 2 and 5: descriptor index of the submessage's field 0.
   * - 5:0
     - presence bit
     - Kind 1: bit of the object's presence word that the field sets.

The bit ranges of different kinds overlap, because each applies only to
its own kinds. Bits not listed for a kind are ignored.

.. list-table:: Type header (32 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - size
     - Object size in bytes, including the presence word. Rounded up to a
       multiple of 8 by the block. Valid sizes are 8 to 4,096.
   * - 14:13
     - alignment
     - 0 8 bytes, 1 16, 2 32, 3 64.
   * - 25:15
     - field count
     - Field numbers at or above this count are unknown (0 to 1,024).
   * - 31:26
     - reserved
     - Ignored.

The type's descriptor base is carried by the parent's descriptor (child
base), so the type header does not hold it.

Lookup
~~~~~~

Each record is looked up in the context of the current object, which is the
innermost open object. The descriptor index is ``(child base + field
number) mod 1024``, where the child base is the one from the descriptor
that opened the current object. Outside any object (at the start of a
message) the context is the root context, with base 0 and field count 1,024,
so a root open with field number F reads descriptor F. Firmware reserves
the low descriptor indices for root descriptors, which are of kind 2 and
give the root type and its base.

A field number at or above the current type's field count, or a descriptor
of an absent kind, is an unknown field.

Object layout
-------------

Every object begins with its 64-bit presence word at offset 0. Field slots
follow at the offsets that the descriptors give. Host memory holds the
following after a message completes without the slow path.

.. list-table:: Slot contents by kind
   :header-rows: 1

   * - Kind
     - Slot
     - Other memory
   * - 1 scalar
     - The low width bytes of the payload. The presence bit is set.
     - None.
   * - 2 message
     - 64-bit pointer to the child object (bits 63:48 zero).
     - The child object.
   * - 3 length-delimited
     - 64-bit word: bits 47:0 the value's address, bits 63:48 its length.
     - The value's bytes, from a 16-byte aligned address.
   * - 4 repeated scalar
     - 64-bit word: bits 47:0 the array's address, bits 63:48 the element
       count.
     - The array: one 64-bit word per element, the element's low width
       bytes zero-extended, in arrival order, from a 16-byte aligned
       address.
   * - 5 repeated message
     - As kind 4.
     - The array holds one 64-bit pointer per element, in arrival order,
       and each element is a child object.

The presence word of an object holds the presence bits of its scalar fields.
It is written when the object closes, and only if it is not zero, because
chunks arrive zero-filled. Bytes that no field writes keep the chunk's
zeros. A scalar field received twice keeps its last value.

Records
-------

.. list-table:: What each record does
   :header-rows: 1

   * - Record
     - Descriptor kind
     - Action
   * - open
     - 2
     - Allocates the child object, writes the pointer into the current
       object's slot, and makes the child the current object.
   * - open
     - 5
     - Allocates the child object, appends its pointer to the field's
       elements, and makes the child the current object.
   * - field
     - 1
     - Writes the scalar into the slot and sets its presence bit.
   * - field
     - 4
     - Appends the scalar to the field's elements.
   * - field
     - 3
     - First beat of a length-delimited value.
   * - value beat
     - any
     - Every record after a first beat, up to and including the one with
       the last mark, is a beat of that value. Its field number and kind
       are not used.
   * - close-only
     - none
     - Only the close. The record has the close mark and wire kind 4 and is
       neither an open nor a value beat. It is not looked up, and its field
       number, length, payload and last mark are not used.

A close mark closes the current object after the record's own action: its
presence word is written, and its parent becomes the current object. A
record can open and close (an empty submessage). A close-only record
closes an object after its last record, for example the root of a message
whose last field is a submessage, and levels that end together take one
each. The eom mark must come with the close of the root, which can be a
close-only record. Only the last beat of a value may carry close or eom.
A field record with wire kind 4 and no close mark is looked up as usual,
and because no descriptor kind takes wire kind 4, it is malformed.

Length-delimited values
~~~~~~~~~~~~~~~~~~~~~~~

A value of length L (0 to 4,096) arrives in max(1, ceil(L/16)) beats, and
beat i carries bytes 16i to 16i+15. It is allocated at its first beat,
16-byte aligned, with L rounded up to a multiple of 16. If it does not fit
in the rest of the current chunk it starts at the next chunk. Each beat is
written at the value's address plus 16i, with the number of bytes that its
length gives (for the first beat, the smaller of L and 16). The slot word is
written at the last beat. A value of length 0 has one beat, allocates no
bytes, and its slot holds the aligned address with length 0.

A value over 4,096 bytes, or over the chunk size, sends the message to the
slow path at its first beat, before any byte is written. A beat beyond the
value's rounded length, or a last mark before all its bytes, is malformed.

Repeated fields
~~~~~~~~~~~~~~~

The elements of a repeated field that arrive in one run form one array. A
run is a sequence of elements of one field of one object with no other
record of that object in between. For a repeated message the records of
each child belong to the child and do not end the run. Every run's elements
are held in the block until the message ends. The record with eom then
holds the stream while each run, in the order that the runs ended, is
allocated (16-byte aligned, 8 bytes an element), copied out one element a
cycle and patched into its slot.

The decoder sends the elements of one field in one run. If a field comes in
two runs of one object, both arrays are built and the slot ends up with the
later run's array, which is the outcome for the protocol's
last-one-wins rule too.

A message can hold at most 256 elements in all and 256 runs. The element or
run beyond that sends the message to the slow path.

Allocation
----------

Allocations are carved in order from the current chunk, at an offset that
starts at 0 for each new chunk. An allocation of size S and alignment A
takes the offset rounded up to A. If that plus S is at most the chunk size,
the allocation is placed there. Otherwise it is placed at offset 0 of the
next chunk, and the rest of the current chunk is left unused. A root object
is aligned to 64 bytes, so no 64-byte line holds bytes of two messages.
Objects, values and arrays share one sequence.

An object whose size is 0 or over the chunk size (or 4,096), and a value or
an array over the chunk size, sends the message to the slow path before
anything of it is written.

Chunk refill
~~~~~~~~~~~~

``chk_valid``, ``chk_data[63:0]`` and ``chk_ready`` form a valid/ready
interface. ``chk_data[47:12]`` is the base of a 4 KB aligned, zero-filled
chunk, and bits 63:48 and 11:0 are ignored. The block holds up to 518
chunks, which CHUNKS counts, and ``chk_ready`` is low only while it holds
518. It takes a chunk every cycle below that, also while every record starts
a new chunk. The block uses the first CHUNK_SIZE bytes of each chunk. Each
chunk is used once, in the order received, and consecutive messages share a
chunk, so a chunk can be reused only after the completion of every message
that allocated from it. Once a completion's root lies in a chunk, every
chunk received before it is free. CHUNKS does not count the chunk that
allocations are taking from. Only when no chunk is left (CHUNKS is 0) does
record acceptance stop, and the next record can be taken 3 cycles after
the next chunk's transfer. The input slice still takes two records after the stop.

Slow path
---------

An item that the block cannot build sends its message to the firmware slow
path. The item does nothing, and every later record of the message is
consumed at full rate with no allocation and no write. Writes already made
for the message are completed, and its runs are not built. The completion
carries the reason.

.. list-table:: Slow-path causes
   :header-rows: 1

   * - Cause
     - Status bit
   * - Unknown field (field number at or above the count, or absent descriptor)
     - 1
   * - Object, value or array too large
     - 2
   * - Object nesting beyond 16 levels, more than 256 elements or 256 runs
     - 3
   * - Malformed: an open on a descriptor that is not of kind 2 or 5, a
       field record on one of kind 2 or 5, a wire kind that does not match
       the descriptor (kind 3 and opens need wire kind 2, kinds 1 and 4 need
       0, 1 or 5), a record outside any object that is not an open, a
       close with no open object, eom without the close of the root, or a
       bad value beat
     - 4

Status bit 0 is set together with any of these. A record with several of
these faults reports one of them, and which one is not specified.

Host writes (AXI4)
------------------

Every write is one 64-byte beat at a 64-byte aligned address. AW and W of a
line are offered in the same cycle and each completes on its own handshake.
``axi_wstrb`` marks the bytes that the line holds, and is never zero. ``axi_bready`` is 1 except in the reset of both domains, so B responses
are taken through a core reset alone. Writes leave in the
order in which the lines closed. A line closes when all 64 bytes are
written, when the block needs its register for another line, or at the end
of its message. Two writes can go to the same line address, and they never
write the same byte, except a scalar received twice, where the later write
leaves later. The fabric must keep the order of writes, which one ID and
in-order B responses give.

A B response other than OKAY sets status bit 5 of the message that the
write belonged to and is otherwise ignored.

Completion
----------

``cpl_valid``, ``cpl_data[127:0]`` and ``cpl_ready`` form a valid/ready
interface. One completion is sent for each message, in message order, after
the B response of every write of the message has arrived.

.. list-table:: Completion format
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - Root object address (0 if the root open itself failed)
   * - 79:48
     - Length: bytes allocated for the message, objects and values at
       their rounded sizes and arrays at 8 bytes an element, without
       alignment padding or unused chunk tails
   * - 111:80
     - Reserved, 0
   * - 127:112
     - Status (bit 0 slow path, 1 unknown field, 2 too large, 3 overflow,
       4 malformed, 5 write error)

Register ring
-------------

The ring is a 16-bit daisy chain with a frame bit, on ``ring_clk``. A
packet is four words with ``ring_in_frame`` high. The node forwards every
word to ``ring_out_data`` and ``ring_out_frame`` two ``ring_clk`` cycles
later, changing only what the next table says.

.. list-table:: Ring packet
   :header-rows: 1

   * - Word
     - Bits
   * - W0
     - hop[15:13], op[12:10], index[9:0]
   * - W1, W2, W3
     - data[15:0], data[31:16], data[47:32]

.. list-table:: Node action on W0
   :header-rows: 1

   * - hop
     - Action
   * - 7
     - A response: forwarded unchanged.
   * - 1 to 6
     - Forwarded with hop minus 1.
   * - 0
     - Consumed and answered in place with hop 7, as the op table says.

.. list-table:: Ops
   :header-rows: 1

   * - Op
     - Command
     - Response
   * - 0
     - Write descriptor index[9:0] with data[33:0]
     - op 4 (done), or op 5 (busy) if the previous command is still
       crossing to ``core_clk`` or a table write still waits in the core,
       in which case nothing is written
   * - 1
     - Write type header index[7:0] with data[31:0]
     - as op 0
   * - 2
     - Write control register index[9:0] with data[12:0] (index 0 is
       CHUNK_SIZE)
     - as op 0; other indices are acknowledged and ignored
   * - 3
     - Read status register index[1:0]
     - op 3, W1 to W3 replaced by the register
   * - 4 to 7
     - None
     - forwarded with hop 7

Index and data bits that an op does not name are ignored.

A command applies only if all four words arrive with the frame high.
Packets are separated by at least one word with the frame low. A
write reaches ``core_clk`` through a four-phase handshake, about 3 ring
cycles and 4 core cycles, so a write whose W0 arrives within 8 ring cycles
of the previous write's W3 can be answered busy. A table write waits
in the core until the lookup takes it, which can last as long as the record
stream is held with records in the lookup. Every write to the node in that
time is answered busy, even after a ring reset alone. A table write takes up
to four cycles of record acceptance, so a record that meets a table write
on the same entry reads either the old or the new entry. To avoid that,
firmware loads tables with no message in flight.

.. list-table:: Control and status registers
   :header-rows: 1

   * - Register
     - Access
     - Reset
     - Description
   * - CHUNK_SIZE (control 0)
     - write
     - 4,096
     - Usable bytes of each chunk, 13 bits, a multiple of 64 from 64 to
       4,096. A write takes effect at the third ``core_clk`` edge after the
       ``ring_clk`` edge that follows the one sampling its W3, whatever
       record the block is working on, so firmware writes it with no
       message in flight, counting the array build after the last
       message's eom.
   * - 0 MESSAGES
     - read
     - 0
     - Completions sent, 32 bits
   * - 1 SLOW
     - read
     - 0
     - Completions with status bit 0, 32 bits
   * - 2 CHUNKS
     - read
     - 0
     - Chunks held, 10 bits
   * - 3 ID
     - read
     -
     - 0x4F474D

Status is copied to the ring side continuously through a handshake. A read
takes the register once, when its W0 enters the node, so W1 to W3 always come
from one value, and that value is at most 11 ring cycles old at that moment.
For up to 8 ring cycles after a ring reset ends, MESSAGES, SLOW and CHUNKS
can read 0. While the core is in reset, and for up to 8 ring cycles after it
leaves reset, they read the value from before the core reset or 0.

Pass-through
------------

``pt_out[575:0]`` is ``pt_in[575:0]`` delayed by exactly two ``core_clk``
cycles. It has no reset and no valid.

Throughput and back-pressure
----------------------------

With no back-pressure the block accepts one record per cycle, sustained,
including opens, so it makes one field write and one object allocation a
cycle. The stream is held (``fld_ready`` low) only for the following:

- a message end with runs to build: one cycle per run plus one per element,
  and 3 cycles more;
- a table write over the ring: up to four cycles;
- no chunk left, or the write staging store near full (the AXI fabric holds
  a ready low);
- a burst of records that closes lines faster than one a cycle, the rate at
  which closed lines leave. The line store holds twelve lines, at most four
  of them open, so a burst that closes up to six lines more than it has
  cycles passes with no hold, and a longer one is held until lines have
  left, even with the fabric ready;
- the completion queue full: the stream is held while 7 of the queue's 8
  entries wait for their last B response or for ``cpl_ready``, besides the
  2 completions in the port's output registers;
- reset.

A record accepted at edge 0 has its bytes in the block's line store by edge
7, with no back-pressure. The AW and W of a line that the record's own eom
closes are taken at edge 9 when the fabric is ready, the line has no runs to
build and no closed line waits ahead of it. The line store holds each line until it closes,
and a closed line is offered on AXI within 4 cycles when the fabric is
ready and no other closed line waits ahead of it. Closed lines leave one a
cycle in close order, so after a flush that closes several lines, or after
back-to-back flushes of short messages, a later line waits one cycle for
each line ahead of it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - Everything on ``core_clk`` but the AXI write unit and the tables
       returns to its reset state. Messages in flight are lost and send no
       completion. The AXI unit keeps its state: an AW or W already offered
       stays offered until its handshake, so that AW and W
       stay paired, and every outstanding B response is taken. The core then leaves reset. Until
       then ``fld_ready``, ``chk_ready`` and ``cpl_valid`` stay low, and
       chunks held are dropped. CHUNK_SIZE returns to 4,096. A control or
       table write answered done whose W3 the node samples after
       ``core_rst_n`` falls, or less than 1.5 ``ring_clk`` cycles before,
       is applied after the core leaves reset, so a core reset loses no
       write and CHUNK_SIZE keeps a value written in that window. Such a
       write can also have been applied before the reset, so a table write
       is applied once or twice with the same data. A write sampled 1.5 to
       3 ``ring_clk`` cycles before ``core_rst_n`` falls can be applied a
       second time in the same way.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - The ring node returns to reset, ``ring_out_frame`` is low, and a
       packet in flight is lost. A write in mid-crossing is applied once or
       not at all. Words that arrive at the first two ``ring_clk`` edges
       after ``ring_rst_n`` rises are ignored, and the word at the third
       edge can be too, because the release passes a synchronizer. The
       first packet's W0 therefore arrives at the fourth edge or later. A
       packet that starts earlier may be served or lost, and when its first
       words are lost its later words leave as a shorter frame, which can
       look like a response.
   * - both together
     - 4 ``ring_clk`` cycles with both low
     - Everything, the AXI write unit included, returns to reset. This
       must coincide with the reset of the write fabric. The AXI unit is
       reset within 30 ``core_clk`` cycles of the start of the overlap and
       stays in reset until the core leaves reset.

The overlap is the time during which ``core_rst_n`` and ``ring_rst_n`` are
both low at the pins, and it alone decides whether the AXI unit is reset.

.. list-table::
   :header-rows: 1

   * - Overlap
     - Effect
   * - none, or shorter than 2 ``ring_clk`` cycles
     - Each reset acts alone, and the AXI unit keeps its state.
   * - 4 ``ring_clk`` cycles or longer
     - Reset of both domains, which resets the AXI unit.
   * - from 2 to 4 ``ring_clk`` cycles
     - Not allowed. The AXI unit may or may not be reset.

A reset whose pin falls at or after the rise of the other pin does not
overlap it, even while the block still holds the other domain in reset (the
core's reset synchronizer, or the AXI drain of a core reset). The block
times the overlap on ``core_clk`` and switches between 21 and 24 cycles,
which the not-allowed window covers with margin.

No port accepts a transfer while the logic behind it is in reset.
``fld_ready``, ``chk_ready`` and ``cpl_valid`` are low from the moment that
``core_rst_n`` falls, without a clock edge, and stay low until the core has
left reset. The AXI valids are withdrawn, and ``axi_bready`` is low, only
in the reset of both domains. In the first cycle after the core leaves
reset, every port can transfer.
