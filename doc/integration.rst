Farmington-OGM integration notes
================================

Farmington-OGM is one of the eight object-graph materializer slices of the
RPC offload chip. It takes field records from the RPC decoder, builds each
message as a graph of objects in arena chunks that you supply, writes the
objects to host memory over its own AXI4 write port and sends one completion
a message to the queue manager. Firmware loads its tables and reads its
status over the register ring. The DMA engine's 576-bit read-return bus
crosses the block north to south through two flop stages inside it.

The block is a hard macro, closed flat in ASAP7 at 800 MHz (SS, 0.63 V,
100 C). What the ports do is specified in *Farmington-OGM interface
specification*, and the pipeline, floorplan and clocking are in
*Farmington-OGM implementation plan*.

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Neighbour
     - Pins
     - Clock
     - Input / output delay (ns)
   * - Record stream
     - RPC decoder
     - west edge, middle
     - ``core_clk``
     - 0.45 / 0.55 (ECO 0.65 input)
   * - Register ring
     - previous and next ring node
     - west edge, south part
     - ``ring_clk``
     - 4.0 / 4.0
   * - AXI4 write
     - write fabric
     - east edge
     - ``core_clk``
     - 0.55 / 0.55 (ECO 0.675 output)
   * - Completion
     - queue manager
     - north edge, east third
     - ``core_clk``
     - 0.55 / 0.55
   * - Chunk refill
     - chunk supplier
     - north edge, west third
     - ``core_clk``
     - 0.50 / 0.50
   * - Pass-through in
     - DMA engine
     - north edge, middle third
     - ``core_clk``
     - 0.60 input
   * - Pass-through out
     - receiving neighbour
     - south edge, middle third (ECO: east third)
     - ``core_clk``
     - 0.60 output
   * - Clocks and resets
     - clock and reset controller
     - west edge
     -
     -
   * - Scan and test
     - tester
     - south edge, west third
     -
     - set in the block's SDC

The delays are the share of the cycle that the top level takes outside the
block. The base revision is closed with the ECO budgets as its targets, so
the block meets the tighter field input (0.65 ns) and AXI output (0.675 ns)
delays in both revisions. You can therefore move the top level to the ECO
budgets with either revision. Between the two revisions only the
pass-through exit moves.

Every input goes straight into a flop and every output comes from a flop.
The exceptions are ``fld_ready``, ``chk_ready`` and ``cpl_valid``, which are
gated by the asynchronously asserted core reset, and ``ring_out_frame``,
which is gated by the ring reset.

Clocks
------

``core_clk`` runs at 800 MHz and ``ring_clk`` at 100 MHz. The two are
asynchronous, and all crossings between them are synchronized inside the
block, so you need no phase relation between them. The block's constraints
use a setup uncertainty of 3% of each period (37.5 ps on ``core_clk``,
300 ps on ``ring_clk``) and a hold uncertainty of 8 ps, so the jitter of your
clock sources must fit in those figures. The clock insertion delay of each
clock is in the timing model. Balance it against the neighbours' flops on
each interface.

Both clocks must run while their resets are asserted, because all flops
but the reset synchronizers is reset synchronously.

In scan shift, ``scan_en`` and ``test_mode`` are 1 and the tester drives both
clock ports at 100 MHz. The block has 16 chains, 15 on ``core_clk`` and one
on ``ring_clk``. In functional operation hold ``scan_en`` and ``test_mode``
at 0, and ``scan_out`` is then 0. In ``test_mode`` the reset synchronizers
are bypassed, so the tester controls both resets directly.

Record stream
-------------

The decoder drives the record format of the interface specification (section
Record stream). The block relies on the following, which the decoder must
guarantee:

- The length field of the first beat of a length-delimited value carries the
  value's total length, saturated at 8,191. A longer value must be sent with
  8,191, never with its length wrapped to 13 bits, because a wrapped length
  passes the 4,096-byte check and the value then overruns its chunk.
- Field numbers are saturated at 4,095.
- Every message starts with a root open. Its field number selects a root
  descriptor in the root context, whose base is 0, so a root open with field
  number F reads descriptor F. That descriptor must be of kind 2, and it gives
  the root type and the base of the root's fields.
- The last record of a message carries eom together with the close of the
  root, and only the last beat of a value may carry close or eom.
- The records of one message are never interleaved with those of another.
- The elements of one repeated field of one object are sent in one run.
  Elements sent in two runs are both built, and the slot keeps only the later
  array.

The block detects most breaches, such as a record outside any object, eom
without the close of the root or a value over 4,096 bytes, and sends the
message to the firmware slow path (interface specification, section Slow
path). Interleaved messages cannot be detected, and they are built wrong. A
record accepted at edge 0 has its bytes in the
block's line store by edge 7 when nothing holds the stream, which is the
latency that the decoder's credit window is built on. The stream is held at a
message end with arrays to build, at a table write, when no chunk is left,
when the write staging store or the completion queue is full, and in reset.

Chunks
------

The chunk supplier hands the block arena chunks on the chunk refill port
(``chk_data[47:12]`` is the chunk base). A chunk must be 4 KB aligned and
zero-filled over at least its first CHUNK_SIZE bytes when it is supplied,
because the block writes only field bytes, presence words, pointers and array
words, and all other bytes of an object are read as zero. The block uses only
the first CHUNK_SIZE bytes of a chunk.

Supply each chunk once. The block uses chunks in the order received, and
objects of consecutive messages share a chunk, so a chunk can be reused only
when all messages built in it have been released. A message can
also span several chunks. The block holds up to 256 chunks in its queue and a
few more in flops, and it lowers ``chk_ready`` when they are full. Keep the
queue supplied, because record acceptance stops when no chunk is left. The
status register CHUNKS gives the number held.

AXI4 write port
---------------

Every write is one 64-byte beat at a 64-byte aligned address, so the burst
signals and the ID are not ports. Drive the fabric side with the following
values.

.. list-table:: Values for the signals that are not ports
   :header-rows: 1

   * - Signal
     - Value
     - Meaning
   * - ``AWLEN``
     - 0
     - one beat
   * - ``AWSIZE``
     - 6
     - 64 bytes
   * - ``AWBURST``
     - 1
     - INCR
   * - ``WLAST``
     - 1
     - single beat
   * - ``AWID``, ``BID``
     - one ID (0)
     - B responses return in order
   * - ``AWLOCK``
     - 0
     - normal access
   * - ``AWCACHE``
     - 0b0010
     - normal, non-cacheable, non-bufferable
   * - ``AWPROT``
     - 0b010
     - unprivileged, non-secure, data
   * - ``AWQOS``, ``AWREGION``
     - 0
     -

``AWCACHE`` is non-bufferable so that each B response comes from the
destination. The block sends a message's completion only after the last B of
the message, and the queue manager may hand the message to software at once,
so a B from an intermediate buffer could let software read the message before
it is in memory. If host memory is in the secure space, set ``AWPROT[1]`` to
0.

The block offers AW and W of a line together, and each completes on its own
handshake, so the fabric may take W before AW. ``axi_wstrb`` is never zero.
Writes leave in the order in which their lines closed, and two writes can go
to the same line address (a scalar received twice is written again later), so
the fabric must keep the order of writes, which one ID and in-order B
responses give. ``axi_bready`` is 1 except in the reset of both domains.
A B response other than OKAY sets status bit 5 in the completion of the
message that the write belonged to.

The AXI port keeps running through a core reset alone (see Resets below), so
the write fabric must not be reset or stopped by ``core_rst_n``.

Completions
-----------

One completion is sent for each message, in message order, after the B
responses of all its writes have arrived. The format and the status bits are
in the interface specification (section Completion). The completion queue
holds back the record stream when it is nearly full, so a queue manager that
keeps ``cpl_ready`` low also stops the decoder.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
a synchronizer inside the block. ``fld_ready``, ``chk_ready`` and
``cpl_valid`` fall as soon as ``core_rst_n`` falls, without a clock edge. The
AXI valids are not gated by the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What you must provide
   * - both together
     - 4 ``ring_clk`` cycles with both low
     - The reset of both domains must coincide with the reset of the write
       fabric, because the AXI unit forgets its outstanding writes. Use it at
       power-up.
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - The write fabric keeps running, takes the AW and W that the block
       still offers and returns all B responses owed. ``fld_ready`` rises
       only after that, so the reset can last longer than you hold it.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - The ring controller repeats any command that gets no response.

Treat any overlap of the two resets as a reset of both, and reset the write
fabric with it.

A core reset alone loses the messages in flight, and they send no
completion. Restart the decoder at a message boundary and tell the queue
manager not to wait for those completions. The chunks that the block held are
dropped, and chunks used by the lost messages may hold written bytes, so the
supplier must take them back and zero them before supplying them again.
CHUNK_SIZE returns to 4,096, and firmware writes it again if it uses another
value. The tables keep their contents.

A ring reset alone drops the packet in flight and holds ``ring_out_frame``
low, so packets to the nodes downstream are lost too. A table or control
write that was crossing to ``core_clk`` is applied once or not at all, and
all commands are idempotent writes, so repeating one is safe.

Register ring
-------------

The ring is a daisy chain, 16 bits wide with a frame bit, on ``ring_clk``.
A packet is four words with the frame high. Leave at least one word with the
frame low between packets, because a node finds the first word of a packet
by the frame rising. Each node passes a word on two ``ring_clk`` cycles
later.

A node takes a packet whose hop field (W0 bits 15:13) is 0, answers it in
place with hop 7 and passes packets with hop 1 to 6 on with the hop reduced
by one. A packet with hop 7 is a response and passes the remaining nodes
unchanged back to the controller. You therefore address the slice k places
downstream of the controller with hop k - 1, and one chain reaches at most
seven slices. Connect the eight slices as two chains of four, each from its
own controller port, to reach all eight.

A write to a slice that follows the previous write to the same slice by fewer
than 8 ``ring_clk`` cycles can be answered busy (op 5), and nothing is then
written. Repeat it. Status reads return values at most about 10 ring cycles
old, and the ID register of each slice reads 0x4F474D.

Load the tables with no message in flight. A table write briefly stops
record acceptance, and a record that meets a write to the entry that it reads
gets either the old or the new entry. The tables are not cleared by any
reset and hold unknown values after power-up, so load all entries that a
message can reach before you send traffic, including the root descriptors at
the low descriptor indices.

Pass-through
------------

``pt_out[575:0]`` is ``pt_in[575:0]`` delayed by exactly two ``core_clk``
cycles, in both revisions. It has no valid and no reset, and it keeps
running through a core reset. Its two flop stages are in the scan chains, so
``pt_out`` carries scan data in shift mode and is unknown for the first two
cycles after ``core_clk`` starts. ``pt_in`` enters on the north edge in the
middle third. ``pt_out`` leaves on the south edge in the middle third in the
base revision and in the east third in the ECO revision, where the south east
third carries no pin in the base. The bus crosses the block on M5 and M7.

Physical data
-------------

The block is a rectangle at an aspect ratio of 1.5:1 with its long side
east-west. It routes signals on M1 to M7 and leaves M8 and M9 to the chip's
power grid. Its supply pins are M7 straps, to which you connect your M8 grid.
The block holds its own static IR drop to 3% per rail measured from those
pins, so the drop in your grid adds to it and must be budgeted at the chip
level.

For each revision you receive the routed database, GDS, LEF abstract, Liberty
timing model, netlist, SPEF, SDC and pin order, and for the ECO revision the
ECO script as well. The ECO revision keeps the RTL, the SRAM placement, the
clock tree and all pins but the pass-through exit, so it changes nothing at
the top level but that exit and the two tighter budgets, which the base
already meets.
