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

Revisions
---------

The block is delivered in two revisions of the same RTL. The ECO revision
is the base's routed database changed by a script, and it differs from the
base only in where ``pt_out`` leaves the block.

.. list-table::
   :header-rows: 1

   * - Revision
     - Configuration
     - ``pt_out`` exit
     - Built by
   * - base
     - ``signoff/ogm.toml``
     - south edge, middle third
     - ``make views``
   * - ECO revision
     - ``signoff/ogm_eco.toml``
     - south edge, east third
     - ``make revision_views``

Both revisions keep the RTL, the SRAM placement, the clock tree and every
other pin, so a top level built around one takes the other with only the
``pt_out`` route changed. The south east third carries no pin in the base.

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Neighbour
     - Pins
     - Clock
   * - Record stream
     - RPC decoder
     - west edge, middle
     - ``core_clk``
   * - Register ring
     - previous and next ring node
     - west edge, south part
     - ``ring_clk``
   * - AXI4 write
     - write fabric
     - east edge
     - ``core_clk``
   * - Completion
     - queue manager
     - north edge, east third
     - ``core_clk``
   * - Chunk refill
     - chunk supplier
     - north edge, west third
     - ``core_clk``
   * - Pass-through in
     - DMA engine
     - north edge, middle third
     - ``core_clk``
   * - Pass-through out
     - receiving neighbour
     - south edge, middle third (ECO revision: east third)
     - ``core_clk``
   * - Clocks and resets
     - clock and reset controller
     - west edge
     -
   * - Scan and test
     - tester
     - south edge, west third
     -

Port budgets and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are the share of the cycle that the top level takes outside
the block, counted from the mean clock arrival at the block's registers.
Every input goes straight into a flop and every output comes from a flop,
so each budget covers one wire and the port buffer inside the block. The
exceptions are ``fld_ready``, ``chk_ready`` and ``cpl_valid``, which are
gated by the asynchronously asserted core reset, and ``ring_out_frame``,
which is gated by the ring reset.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base input / output (ns)
     - ECO revision input / output (ns)
     - Registers behind the ports
   * - ``fld_valid``, ``fld_data``
     - 0.45 in
     - 0.65 in
     - ``u_field_in/u_slice``: ``out_data``, ``skid_data`` (160 each),
       ``out_valid``, ``skid_valid``, ``in_ready``
   * - ``fld_ready``
     - 0.55 out
     - 0.55 out
     - ``u_field_in/u_slice/in_ready``
   * - ``axi_awvalid``, ``axi_awaddr``, ``axi_wvalid``, ``axi_wdata``,
       ``axi_wstrb``, ``axi_bready``
     - 0.55 out
     - 0.675 out
     - ``u_axi_wr``: ``axi_awvalid``, ``axi_awaddr`` (42, bits 47:6),
       ``axi_wvalid``, ``axi_wdata`` (512), ``axi_wstrb`` (64),
       ``axi_bready``
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``
     - 0.55 in
     - 0.55 in
     - ``u_axi_wr``: ``axi_awvalid``, ``axi_wvalid``, ``skid_valid``,
       ``response_seen``, ``response_bad``, and the enable of the clock
       gate ``u_out_gate``
   * - ``cpl_valid``, ``cpl_data``
     - 0.55 out
     - 0.55 out
     - ``u_complete``: ``cpl_valid``, ``cpl_data`` (96; bits 111:80 are
       tied to 0)
   * - ``cpl_ready``
     - 0.55 in
     - 0.55 in
     - ``u_complete``: ``cpl_valid``, ``skid_valid``, ``sent``,
       ``sent_slow``, and the enable of the clock gate ``u_out_gate``
   * - ``chk_valid``, ``chk_data``
     - 0.50 in
     - 0.50 in
     - ``u_alloc``: ``slice_base`` (2 x 36), ``slice_full``,
       ``slice_write_ptr``, ``held_q``, ``chk_ready``
   * - ``chk_ready``
     - 0.50 out
     - 0.50 out
     - ``u_alloc/chk_ready``
   * - ``pt_in``
     - 0.60 in
     - 0.60 in
     - ``u_passthru_in/q`` (576)
   * - ``pt_out``
     - 0.60 out
     - 0.60 out
     - ``u_passthru_out/q`` (576)
   * - ``ring_in_data``, ``ring_in_frame``
     - 4.0 in
     - 4.0 in
     - ``u_ring``: ``in_data`` (16), ``in_frame``
   * - ``ring_out_data``, ``ring_out_frame``
     - 4.0 out
     - 4.0 out
     - ``u_ring``: ``ring_out_data`` (16), ``out_frame``

The base is built with the ECO budgets as its flow targets, so once closed
it meets the field input delay of 0.65 ns and the AXI output delay of
0.675 ns too, and you can move the top level to the ECO budgets with either
revision.
The base's sign-off holds it to the base budgets, and the ECO revision's
sign-off to its own. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and
outputs drive 4 fF in both. The registers are those that the timer finds
on the port paths of the routed database of run r8 (the RTL is the same
since 7d9483d).

Pin order
---------

The floorplan script places every pin by interface, spread evenly over its
span in bus order on routing tracks, on M4 on the west and east edges and
on M5 on the north and south edges. The hand-off views list each pin as
placed in the routed database, in ``ogm_pins.csv``: port, direction, edge,
layer, and the position in um of the pin's centre along its edge (y on the
west and east edges, x on the north and south edges, from the die's lower
left corner). The file lists the pins edge by edge, west, north, east,
south, and along each edge by position.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Pins, in order along the edge
   * - west
     - 8.0 to 45.9, 49.9 to 59.9, 61.9 to 123.8
     - ring (34), clocks and resets (4), field stream (162)
   * - north
     - 4.0 to 88.3, 92.3 to 184.6, 188.6 to 272.9
     - chunk refill (66), ``pt_in`` (576), completion (130)
   * - east
     - 4.0 to 181.8
     - AXI write channels (632)
   * - south, base
     - 4.0 to 88.3, 92.3 to 184.6
     - test (34), ``pt_out`` (576)
   * - south, ECO revision
     - 4.0 to 88.3, 184.6 to 272.9
     - test (34), ``pt_out`` (576)

The die is a rectangle of 276.912 x 185.760 um, long side east-west. The
block's supply pins are its M7 straps, which are not in the list.

Clocks
------

``core_clk`` runs at 800 MHz and ``ring_clk`` at 100 MHz. The two are
asynchronous, and all crossings between them are synchronized inside the
block, so you need no phase relation between them. The block's constraints
use a setup uncertainty of 3% of each period (37.5 ps on ``core_clk``,
300 ps on ``ring_clk``) and a hold uncertainty of 8 ps, so the jitter of
your clock sources must fit in those figures. The clock insertion delay of
each clock is in the timing model. Balance it against the neighbours' flops
on each interface. On the layout of run r18 the port registers of
``core_clk`` see a mean insertion delay of 448.2 ps at SS (2,287 registers,
late arrivals) and those of ``ring_clk`` 102.7 ps (34 registers), from the
project's port skew script on its final views; each lies within 52.1 ps of
its clock's mean. Sign-off's mean over all registers of ``core_clk``, from
which the port budgets count, is 428.6 ps at SS. The ECO revision keeps the
clock tree of its base, so its insertion delays are those of the base up to
the wiring that the router moves.

Both clocks must run while their resets are asserted, because every flop
but the reset synchronizers is reset synchronously.

Scan
----

The block has full scan on 16 chains of SDFH flops, stitched by location.
Chains 0 to 14 shift on ``core_clk`` and hold 1,522 or 1,523 flops each,
and chain 15 shifts on ``ring_clk`` and holds 166, so no chain crosses a
domain. Each SDFH stores SI and drives QN, so a chain of odd length
inverts its data. The chain list of the base is in the report folder of
its build (``scan_chains.txt``), and the ECO revision keeps the chains
unchanged.

In shift, drive ``scan_en`` and ``test_mode`` to 1, hold both resets
deasserted, and drive both clock ports at 100 MHz. The constraints give the
tester 40% of the 10 ns period on each side of every port. In ``test_mode``
the reset synchronizers are bypassed, so the tester controls both resets
directly. In functional operation hold ``scan_en`` and ``test_mode`` at 0.
Each ``scan_out`` leaves through an AND with ``scan_en``, so it is 0 then.
``pt_out`` carries scan data in shift, because both pass-through ranks are
on the chains.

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
- The last record of an object carries the close mark. When an object ends
  right after a child closed (for example a message whose last field is a
  submessage), the decoder sends a close-only record for it: the close mark
  with wire kind 4, the protocol's end-group type, and no open mark. Levels
  that end together take one close-only record each. Wire kind 4 is sent on
  no other record.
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
when all messages built in it have been released. Once a completion's root
lies in a chunk, every chunk received before it holds only completed
messages. A root and a length alone do not tell which chunks a message used,
because the length leaves out alignment padding and chunk tails. A message can
also span several chunks. The block holds up to 518 chunks (512 in its queue
SRAM, the rest in flops), and it lowers ``chk_ready`` only while it holds 518.
The status register CHUNKS counts them. Keep the block supplied, because
record acceptance stops when no chunk is left (CHUNKS is 0). A supplier that
reuses a fixed set of chunks must circulate at least three: one being
filled, one that the next message may start, and one held so that acceptance
goes on until a completion frees the first.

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
     - Hold the write fabric in reset for the whole overlap and release it
       no later than ``core_rst_n``, because the AXI unit forgets its
       outstanding writes. Use it at power-up.
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - The write fabric keeps running, takes the AW and W that the block
       still offers and returns all B responses owed. ``fld_ready`` rises
       only after that, so the reset can last longer than you hold it.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - The ring controller sends its first packet no earlier than the
       interface specification allows (section Resets) and repeats any
       command that gets no response.

The block takes a reset of both domains from the time that both pins are
low together, so plan every overlap of the two resets:

- An overlap of 4 ``ring_clk`` cycles or more is a reset of both, and you
  must reset the write fabric with it.
- An overlap shorter than 2 ``ring_clk`` cycles, or none, leaves the AXI unit
  running, and the write fabric must not be reset. A reset that falls at or
  after the rise of the other does not overlap it, even while the core is
  still held in reset by its synchronizer or its AXI drain.
- An overlap from 2 to 4 ``ring_clk`` cycles is not allowed, because the
  block may take it either way.

A reset of one domain alone must therefore not fall while the other pin is
low, unless one of the two pins rises within 2 ``ring_clk`` cycles.

A core reset alone loses the messages in flight, and they send no
completion. Restart the decoder at a message boundary and tell the queue
manager not to wait for those completions. The chunks that the block held are
dropped, and chunks used by the lost messages may hold written bytes, so the
supplier must take them back and zero them before supplying them again.
CHUNK_SIZE returns to 4,096, and firmware writes it again if it uses another
value. A control or table write that was still crossing to ``core_clk`` when
the core reset began is applied after the core leaves reset, once more if it
was applied before, so a core reset loses no write and a CHUNK_SIZE written
then keeps its value. The interface specification (section Resets) gives the
window. The tables keep their contents.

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

A write to a slice that comes within 8 ``ring_clk`` cycles of the end of the
previous write to the same slice can be answered busy (op 5), and nothing is
then written. Every write is answered busy while a table write waits in the
slice's core, which it does while the record stream is held, for example by a
full completion queue, and a ring reset does not end the wait. Repeat a busy
write. A status read returns one value in W1 to W3, at most 11 ring cycles
old when its W0 reaches the slice, but MESSAGES, SLOW and CHUNKS can read 0
for up to 8 ring cycles after a ring reset. The ID register of each slice
reads 0x4F474D.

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
running through a core reset. Its flops are unknown for the first two
cycles after ``core_clk`` starts. The bus crosses the block on M5 and M7.
The second rank sits in a strip centred on the boundary of the middle and
east thirds at the south edge, so both exits lie within about 80 um of it.

Power and IR drop
-----------------

The block routes signals on M1 to M7 and leaves M8 and M9 to the chip's
power grid. Its supply pins are M7 straps, to which you connect your M8
grid. The static IR drop on each rail is held to 3% of the supply inside
the block, measured from those pins, and this 3% is the block's share of
the chip's limit. Because the drops of the levels add, the drop in your
grid down to the M7 straps must fit in what remains of the chip's limit.

For the analysis a feed point is taken every 43.2 um along each M7 strap,
as M8 rails at that pitch would give, and every SRAM counts 1.5 mW at full
rate. On the layout of run r18 the sign-off run measured 63.7 mW and a drop
of 1.22% (8.55 mV) on VDD. If your M8 rails land at another pitch,
the block's drop changes and must be measured again.

Estimates
---------

The SRAMs have only a typical timing view, which serves at every corner
with a derate of 10% in place of 5%. Every figure that rests on an SRAM is
therefore an estimate:

- the setup and hold slack of paths that start or end at an SRAM, at both
  corners, in both revisions,
- the SRAM power, which is the specification's 1.5 mW per macro and not
  taken from a view, and so the block's power and IR drop.

No port path passes through an SRAM, since every port is registered, so
the port arcs of the timing models do not rest on the SRAM views.

Hand-off
--------

For each revision you receive the routed database, GDS, LEF abstract,
Liberty timing models for the slow and the fast corner, netlist, SPEF, the
constraints of each mode and the pin order, in the ``views`` folder of its
build. Each timing model is written in a session of its own with only its
corner loaded, from a copy of the constraints without the input driver
(``set_driving_cell``), so that the chip's own drivers apply; that copy is
handed over beside the models. The constraints of each mode are written flat
from the block's SDC, each in a session of its own. The kit's extraction
rules have one corner, so one SPEF serves both timing corners. The ECO
revision's views also hold its ECO script. ``make views`` builds them for
the base in ``build/ogm``, and ``make revision_views`` for the ECO revision
in ``build/ogm_eco``, from the base's routed database.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - abstract
     - ``ogm.lef``
   * - timing models
     - ``ogm_slow.lib``, ``ogm_fast.lib``, with their constraints
       ``model_ogm.sdc``
   * - netlist, parasitics
     - ``ogm.v``, ``ogm.spef``
   * - constraints by mode
     - ``ogm_func.sdc``, ``ogm_shift.sdc``
   * - layout
     - ``ogm.gds``
   * - pin order
     - ``ogm_pins.csv`` (port, direction, edge, layer, position along the
       edge in um)
   * - ECO script (ECO revision only)
     - ``ogm_eco.tcl``

The view sessions last ran on r18's final database (``make do-views
BUILD_DIR=build/ogm_r18``): 2,215 pins in the pin order, and at the
smallest load the clock-to-output (rise) of ``axi_wdata[0]`` reads 545.0 ps
in the slow model and 322.3 ps in the fast one (r9's views: 684.3 and
415.6 ps). The views were not read back into another tool.

Neither revision is signed off. The base's figures above come from run r18,
which leaves the clock slew at 19 clock pins and the slew at the clock-gate
copies' test enable open. The ECO revision has not been routed on a closed
base; its own sign-off figures come from ``make revision_signoff``.
