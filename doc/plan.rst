Farmington-OGM implementation plan
==================================

Farmington-OGM is built flat as one level, ``ogm``, in ASAP7 at 800 MHz
(SS, 0.63 V, 100 C). What the ports and host memory see is specified in
*Farmington-OGM interface specification*. This plan gives the pipeline, the
units and their interfaces, the memories, the floorplan and the clocking.

Pipeline
--------

A record is accepted at edge 0 into the field slice. Edges are counted from
there with no back-pressure.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
     - Work
   * - 0
     - in
     - ``ogm_field_in``
     - record captured in the two-entry slice
   * - 1
     - desc
     - ``ogm_lookup``
     - context select (top of the lookup stack, or the bypass from the
       previous record), ``child base + field number`` drives the four bank
       addresses
   * - 2
     - type
     - ``ogm_lookup``
     - descriptor out of the banks, bank select, decode; an open sends the
       child type to the type table; field count check
   * - 3
     - alloc
     - ``ogm_stack``, ``ogm_alloc``, ``ogm_pending``
     - type header out; allocation commit; object stack update; slot
       address add; run tracking; slow-path decision; lane requests formed
   * - 4
     - line
     - ``ogm_combine``
     - lane requests registered; tag compare against the open lines, line
       allocation
   * - 5
     - place
     - ``ogm_combine``
     - bytes rotated into lane positions, byte masks
   * - 6
     - merge
     - ``ogm_combine``
     - bytes merged into the open-line registers
   * - 7
     - staged
     - ``ogm_combine``
     - merged line visible to the next record and to the flush logic

Holds
~~~~~

Stages 1 to 3 advance together on one enable, ``advance``. It is the
inverse of the OR of registered hold requests, so no hold decision has
more than one gate between a flop and the enable tree.

.. list-table::
   :header-rows: 1

   * - Hold
     - Unit
     - Raised when
   * - ``comb_hold``
     - ``ogm_combine``
     - free line registers or staging entries fall below what the records
       already past stage 3 can need
   * - ``alloc_hold``
     - ``ogm_alloc``
     - no chunk base is ready in flops
   * - ``pend_hold``
     - ``ogm_pending``
     - a message end with runs to build is in stage 3, through the end of
       the build
   * - ``cpl_hold``
     - ``ogm_complete``
     - the completion queue has fewer than two free entries

When ``advance`` is 0 the registers of stages 1 to 3 keep their contents,
the slice offers nothing new, and the lane request registers at edge 4 load
no request. Note that the descriptor banks and the type table then sample
the address of the record behind the one whose data is on their outputs, so
``ogm_lookup`` keeps a copy of the read data taken in the first held cycle
and uses it until the stage advances.

A table write over the ring is not a hold. ``ogm_lookup`` stops taking
records from the slice, writes the entry once stages 1 and 2 are empty, and
then takes records again, so a table write costs up to four cycles of
acceptance.

Unit interfaces
~~~~~~~~~~~~~~~

The front of the pipeline (``ogm_lookup`` to ``ogm_pending``) hands each
record to the write combiner as up to three lane requests, registered at
edge 4. The requests of one record can touch three different lines.

.. list-table:: Lane requests, front to ``ogm_combine``
   :header-rows: 1

   * - Lane
     - Signals
     - Used for
   * - data
     - ``data_valid``, ``data_addr[47:4]``, ``data_bytes[127:0]``,
       ``data_mask[15:0]``
     - scalar bytes (placed at their offset within the 16-byte unit) and
       value beats
   * - slot
     - ``slot_valid``, ``slot_addr[47:3]``, ``slot_word[63:0]``
     - child pointers, value slot words, array elements and array slot
       words
   * - presence
     - ``pres_valid``, ``pres_addr[47:3]``, ``pres_word[63:0]``
     - presence words at close
   * - end
     - ``flush``
     - message end: after this cycle's lane writes, every open line is
       closed, and an end-of-message marker follows them in the write
       order

The slot and presence lanes always write all 8 bytes of their word. In one
cycle the lanes never write the same byte.

At the same edge as ``flush``, the front pushes the message's completion
(``msg_root[47:0]``, ``msg_length[31:0]``, ``msg_status[15:0]``) into
``ogm_complete``.

.. list-table:: Closed lines, ``ogm_combine`` to ``ogm_axi_wr``
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``line_valid``, ``line_ready``
     - handshake, one line or marker a cycle
   * - ``line_marker``
     - the entry is an end-of-message marker and carries no write
   * - ``line_addr[47:6]``, ``line_data[511:0]``, ``line_strb[63:0]``
     - the write

``ogm_axi_wr`` counts the writes between markers and, when the last B
response before a marker has arrived, pulses ``msg_done`` with
``msg_write_error`` to ``ogm_complete``, which then sends the oldest
completion.

Front units
~~~~~~~~~~~

``ogm_lookup`` passes each record to stage 3 with its level (the level of
the current object, 0 outside any object), the same level decoded one-hot
for the object stack read, the decoded descriptor, the
unknown-field flag and, for an open, the child's type header. It keeps the
lookup context stack (child base, field count) for 16 levels. A close pops
it at edge 1 and an open pushes it at edge 2, and the next record takes its
context from the bypass where needed. The field count of a context comes
from the type header, which arrives one cycle after the push, so it is
filled in then and bypassed to the compare. A close-only record (close mark
with wire kind 4) is decoded as it enters stage 1, beside the bank address,
into flops. Its descriptor is read but not used and cannot start a value,
and it leaves stage 2 as kind 0 without the unknown-field flag, so the
stage 3 units only close its object.

``ogm_stack`` holds the open-object stack in flops: for each level the
object address, its presence word and its open run (field number, slot
offset, first and last element index, count). ``ogm_alloc`` holds the
offset within the current chunk (13 bits, 0 to 4,096), the current chunk
base, the chunk bases ready in flops, the free-chunk queue SRAM and the
chunk refill slice. The commit aligns the offset, adds the size, compares
the end with CHUNK_SIZE and selects the new offset and base in one cycle.
Each queue word holds two chunk bases, written from a pair in the refill
slice and read into two of the four ready flops, so one write and one read
every two cycles carry a chunk a cycle in and out of the single-port SRAM.
A chunk goes straight from the slice to the ready flops only while the
queue is empty and no read is in flight, which keeps the order received.
The refill slice holds four bases. ``chk_ready`` is registered from the
count of chunks held, so it falls at exactly 518 (512 in the queue, up to
four ready and the rest in the slice), and ``alloc_hold`` is registered from
the ready count after the cycle's pop, so it is high exactly in the cycles
with no base ready.
The 48-bit chunk base is never added: because chunks are 4 KB aligned, an
address is the chunk base with the 12-bit offset in its low bits.
``ogm_pending`` holds the element list in the two gather SRAMs (one holds
the elements, the other the link to the next element of the same run), the
pending-pointer table of ended runs (slot address, first element, count),
and the state machine that builds the arrays at a message end.

Throughput
~~~~~~~~~~

Every stage takes one record a cycle. The combiner has twelve line
registers, of which at most four are open. A lane request that misses the
open lines takes a free register. When five would be open, the least
recently used open line is closed. A closed line keeps its register until it
leaves, two cycles after the decision that closes it at the earliest, when
its last merge has landed. Closed lines leave one a cycle in close order,
straight to the AXI slice when the staging banks are empty, else through the
banks. The banks are single-ported, so a bank write and a bank read cannot
share a cycle. Bank reads have priority while the AXI slice is free, writes
otherwise. A line bound for the banks is copied into a write register as it
leaves its line register, and the banks are written from that register at
the next edge, so the bank write data comes straight from flops. A bank
read waits for that write.

The line registers are sized for bursts of closing lines with the fabric
ready. The AXI port takes one line a cycle, and the banks cannot add to that,
because a line that goes through them costs a write and a read of the single
port. Opens with short values close lines faster than that: an open and an
8-byte value with close touch three new lines in two records (the parent's
pointer line, the child's slot line and the value's line). While such a burst
lasts, the closed lines waiting grow by one for each line beyond one a
cycle, and two more are still between their close and their departure. A
burst that closes E lines more than it has cycles therefore needs 4 + 2 + E
registers, and twelve take E up to 6 without a hold. Beyond that
``comb_hold`` holds the stream until lines have left.

Floorplan
---------

The core is sized from the synthesized netlist. Its 14,834 um2 of cells
and 8,475 um2 of macros at the starting utilization of 47% ask for
49,594 um2. At 1.5:1 the width is rounded to 0.432 um and the height to
2.16 um (eight rows), which gives a core of 272.592 x 181.440 um
(49,459 um2, 47.1%) and, with a margin of 2.16 um on each side, a die of
276.912 x 185.760 um. Scan, the clock tree and the repairs then raise the
cell area further after placement.

The SRAMs are placed by script on the M4 track grid, so that their pins sit
on tracks, with two halos (4.32 um) between neighbours. Each pin edge faces
the logic that uses it:

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Origin (um)
     - Orientation
     - Placement
   * - ``u_lookup/u_desc_bank0``, ``bank1``
     - ``fakeram7_256x34``
     - 18.160, 60.480 and 14.160
     - MY
     - west column of the lookup channel, pins east
   * - ``u_lookup/u_desc_bank2``, ``bank3``
     - ``fakeram7_256x34``
     - 51.090, 60.480 and 14.160
     - R0
     - east column, pins west across the 24 um channel
   * - ``u_lookup/u_type_table``
     - ``fakeram7_256x32``
     - 64.340, 37.296
     - MY
     - back to back with the east column, pins toward stack and allocator
   * - ``u_alloc/u_chunk_queue``
     - ``fakeram_256x128``
     - 64.340, 99.600
     - MY
     - under the chunk pins at the north edge, above the type table, pins
       toward the allocator
   * - ``u_pending/u_pending_table``, ``u_gather0``
     - ``fakeram_256x64``
     - 107.024, 95.040 and 48.720
     - MY
     - west side of the pending channel
   * - ``u_pending/u_gather1``
     - ``fakeram_256x64``
     - 145.744, 48.720
     - R0
     - east side of the pending channel
   * - ``u_combine/u_stage_bank_lo``, ``hi``
     - ``fakeram7_64x256``
     - 195.888, 43.920 and 95.040
     - R0
     - east third, pins west to the open-line registers

A band 5.4 um deep in front of each pin edge is held at 50% density, which
leaves room for pin access and about five hold buffers per input, and gaps
under 10.8 um between macros are blocked, since cells placed there could
not reach their pins.

Pins are spread evenly over their span in bus order, on tracks: M4 on the
west and east edges, M5 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Pins
   * - west
     - 61.9 to 123.8
     - field stream (162)
   * - west
     - 49.9 to 59.9
     - clocks and resets (4)
   * - west
     - 8.0 to 45.9
     - ring (34)
   * - east
     - 4.0 to 181.8
     - AXI write channels (632)
   * - north
     - 4.0 to 88.3, 92.3 to 184.6, 188.6 to 272.9
     - chunk refill (66), ``pt_in`` (576), completion (130)
   * - south
     - 4.0 to 88.3, 92.3 to 184.6
     - test (34), ``pt_out`` (576)

The two pass-through ranks are placed by script as strips of 16 rows, bits
west to east in pin order: the first under the ``pt_in`` pins, the second
centred on the boundary of the middle and east thirds at the south edge,
so that both the base exit and the ECO exit lie within about 80 um of it.

Power grid
----------

The grid ends with M7 straps, which are the block's supply pins. The chip
lands its M8 rails on them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along every row boundary
     - 0.018
     - 0.54 per net
   * - M5
     - vertical straps, VDD and VSS in pairs 0.072 apart
     - 0.12
     - 5.4
   * - M6
     - horizontal straps in pairs 0.096 apart
     - 0.288
     - 5.4
   * - M7
     - vertical straps in pairs 0.48 apart, the supply pins
     - 0.544
     - 10.8

The M2 rails join M5 through via stacks at each crossing, and M5 to M6 and
M6 to M7 at theirs. The M6 to M7 via arrays are spread to a 78 nm cut
pitch, because the generator's default pitch puts the V6 cuts 34 nm apart
where the rules ask for 45 nm. The SRAMs carry their supplies as M4 rails
across their full width, and the core M5 straps that pass over them reach
those rails through M4 to M5 vias.

The chip's grid above the block is not fixed yet. For the static IR
analysis a feed point is taken every 43.2 um along each M7 strap of each
net, as M8 rails at that pitch would give. The floorplan writes these
points to ``power_sources.toml`` in its report folder, and they are copied
into the sign-off configuration whenever the core size changes. Each SRAM
counts 1.5 mW at full rate, and the limit is 3% of the supply on each
rail.

Clock tree and routing
----------------------

About four fifths of the 23,000 flops sit behind 141 clock gates, so most
of ``core_clk`` is gated branches. The clock slew limit is 60 ps at every
clock pin. The tree is sized from that limit and from the wire that its leaves
get. The global router routes a net with a register on it as a signal net,
mostly on M2 and M3 (about 41 ohm/um and 0.17 fF/um between them), and a
register clock pin loads 0.46 fF. For a leaf of N sinks within a diameter D,
the wire is about 0.7 D (0.75 sqrt(N) + 1) long, and the slew at the far sink
combines the driver's output slew with 2.2 times the Elmore delay of the wire
to it. At the slow corner a BUFx12 leaf then gives:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Diameter (um)
     - Load (fF)
     - Slew at the far sink (ps)
   * - 30
     - 50
     - 44
     - 88
   * - 20
     - 40
     - 30
     - 55
   * - 20
     - 30
     - 25
     - 42
   * - 15
     - 30
     - 21
     - 37

Leaf clusters are therefore 20 sinks within 30 um, which leaves room for
detours. A BUFx12 drives such a leaf in 35 ps, where a BUFx8 would take 47 ps,
so the tree uses BUFx12 with a BUFx16f root. Clock wires are estimated on M3
while the tree is built. A trunk of 40 um on M3 ahead of a 10 fF load gives
about 50 ps, so any clock net still over the limit after the tree builder is
halved along its longer side, with a BUFx12 halfway between the driver and
the centre of each half, until its loads lie within a half-perimeter of 40 um. In the trees built so far the
tree builder left branches of the large gated trees that drove a dozen leaf
buffers across 130 um, and small gated trees with registers spread over
100 um on one net.

The routed wires of r9 were longer than that estimate. The detailed router
took some branches of the line and side-band trees two to three times their
span on M3 to M7 (a 3-pin ``g_line`` net 70 um across got 200 um of wire,
about 5 kohm), so a BUFx24 that switches in 18 ps still gave its loads
233 ps at SS. The halving above puts each new buffer at the centre of its
half of the loads, which for a net of two or three loads is at the loads,
so it leaves the long wire from the driver in place. One such net fed the
clock gate of the AXI write data registers 197 ps of slew; the leaf buffer
ahead of that gate took 117 ps, which made the AXI write registers the
latest of the port registers (port skew 77.5 ps at SS). The ECO stage on
the routed database therefore first upsizes every BUFx12 or BUFx16f clock
driver over the limit to BUFx24 (a BUFx24 drives 46 fF in 39 ps where a
BUFx12 takes 56 ps), and then puts a BUFx16f halfway between the driver and
the centre of each half of the loads of every net still over the limit, so
that each wire is about half as long and its RC about a quarter. The tree
stage's own halving now places its buffers the same way, halfway between
the driver and the centre of each half (run r13, not yet routed).

A register on a net that also drives clock buffers turns that trunk into a
leaf for the global router, which then routes it on M2 and M3. Each such
group of registers gets a leaf buffer of its own, and the tree stage stops if
one is left. Each clock gate is placed at the centre of its registers before
the tree is built. Global placement leaves a gate where its enable pulls it,
since its output net gives no pull inside the box of its loads, and the 64
side-band gates of the combiner had ended in one 16 x 12 um patch.

Placing each gate at its registers does not spread the side-band trees,
since the 64 side-band groups overlap. On r9's placed database each of the
64 gates clocks 107 registers spread over about 148 x 70 um (x 101 to 250
um, y 3 to 74 um), the same region for every group, so each gate's tree
spans the whole region and every gate and its first buffers lie near the
common centre. On r11's repaired placement 157 clock buffers and gates
stand in a 30 x 18 um area at x 140 to 170 um, y 18 to 36 um, and r9's
route left its last violations there, among the side-band clock nets near
x 153 um, y 28 um. The tree stage therefore copies each clock gate whose
registers spread over more than ``CLOCK_GATE_SPAN`` = 80 um of
half-perimeter: the registers are halved along the longer side of their
box until each part lies within that span, each part beyond the first gets
a copy of the gate with the same clock, enable and test enable, placed at
the centre of its registers, and the tree builder balances the copies'
clock pins with the other sinks. On r9's placement (trial run r13) 90 of
the 141 gates were copied, 504 copies in all; at global route the register
clock skew fell from 274.4 to 151.4 ps and the clock pins over 60 ps from
294 to 98. The 64 copies of each part still stand at one centre, so the
densest 10 x 10 um tiles hold about 100 clock cells as before.

The copies cost routing time: r14's route of r13's tree took 6 h 15 min
to its end, against about 2 h 50 min to 3 violations for r9's tree, whose
first three passes took half as long. Without copies (trial r20) the
clock slew at global route is 114.9 ps with 394 pins over, against 96.5 ps
with 93, so the copies stay and their crowding is thinned instead. Each
split gate is set out on its own point of a lattice of
``CLOCK_GATE_PITCH`` = 4 um, the free one nearest the centre of its
registers, in the order of the gates' names. The tree builder moves clock
gates toward their loads, which stacked them again, so after it each split
gate goes back to its lattice point and its root buffer moves with it.
On r9's placement (trial r21) the densest tile after the tree holds 71
clock drivers instead of 90, 9 tiles hold 40 or more instead of 16, and at
global route the clock slew (98.0 ps, 97 pins over), skew (122.0 ps) and
timing (setup -2.7 ps, hold +0.4 ps) are r16's within a few ps; 37 SE
pins of copies are over the slew limit (up to 388 ps) against r16's 5.
What remains dense are the tree builder's leaf buffers, about 13 registers
each, at the parts' centres (49 in one tile). A split gate can drive its
loads itself when its tree ends in at most ``CLOCK_GATE_DIRECT_SINKS``
loads (off by default): in trial r22 that removed 1,013 tree cells and
left 2 tiles of 40 or more, but the register clock slew after the tree
rose to 125.9 ps with 2,792 pins over, so it stays off. The route of
r21's tree (r23) took 43, 67 and 58 minutes for its first three passes on
10 threads, against 47, 81 and 78 for r13's tree and 41, 45 and 32 for
r9's, so the lattice shortens the route but does not bring it to r9's; it
was stopped in its fourth pass.

The flow therefore copies no gate (``CLOCK_GATE_SPAN`` = 1000 um): a
route of r9's length leaves a working session room for the ECO stages and
sign-off, and the clock nets that are still over the limit after routing
get repeaters on the routed database (Metal ECO, below), which on r18's
route took the clock slew from 88.1 ps with 32 pins over to an estimated
57.8 ps with none in two rounds (r25). The copying code stays, set off by
the span.

On the mended RTL the uncopied gates stacked again: 54 of the combiner's 64
side-band gates stood in one 20 um tile at 70% cell area with 341 clock
nets, and r30's detailed route kept nearly all its last violations there
(230 of 252 after eight passes). Every gate that is not copied but whose
registers spread over more than ``CLOCK_GATE_SPREAD_SPAN`` = 100 um of
half-perimeter is therefore set out on the lattice too, now at
``CLOCK_GATE_PITCH`` = 8 um (93 gates on r28's placement, at most 34.8 um
from their registers' centre). In trial r31b that left at most 7 gates in
a tile, 318 clock nets in the busiest and 66% cell area in the densest,
with setup +2.6 ps and hold +10.7 ps (FF) at global route and a clock slew
of 98.5 ps with 83 pins over (r28: +5.2 ps, +8.4 ps, 127.9 ps with 67).
At 4 um (r31a) the stack only moved to the next tile (17 gates, 351 clock
nets). Whether the route converges faster on r31b is not yet known.

The SRAM clock pins are taken off the clock net before the tree is built and
hung on the leaf net of the nearest register afterwards. Otherwise the tree
builder gives the SRAMs a macro tree of their own that arrives well ahead of
the registers, and every SRAM input then needs hold buffers. A clock gate's
own pin arrives about 300 ps ahead of its leaves, so the enable of a gate
has that much less of the period than a register path. Before timing
repair these enables are the worst paths of the tree stage.

The scan chains are stitched by location after global placement and
restitched after the tree, leaf by leaf inside each chain, because a shift
hop between two registers on one leaf shares the whole clock path and needs
no hold buffer. In the trial tree this cut the hops between leaves from
19,000 to 3,000 and the hold violations from about 11,500 endpoints to
3,200. Hold is then repaired at the fast corner with a 12 ps margin and
never at the cost of setup.

Signal routing uses M2 to M7 and clock routing M4 to M7. Global placement
aims at a local density of 0.50. The global router keeps 45% of M2, 35% of
M3, 20% of M4 and 10% of M5 to M7 in reserve. M2 and M3 carry the cells' pin
access and most short connections, and at a flat 10% reserve they were about
half used while M7 carried 2% of its capacity; the larger reserve low down
moves longer connections to M4 to M7 and leaves the detailed router spare
tracks on M2 and M3 in the combiner.

The architecture gives the 512-bit W path M4 and M6. In this floorplan the
AXI write data registers sit between the combiner's line output and their
ports, so the W path has almost no long wire. On the global route of run
r14 (r9's placement), 1,431 of the 1,673 nets on the AXI write data
registers or ports span less than 10 um of half-perimeter, 233 span 10 to
40 um, and 9 span more. The short nets take M2 and M3 like any other local
connection. The nine long ones have 777 um of route guides, 59% of it on M2
and M3 and 26% on M4 and M6. The installed global router takes one layer
range for every signal net, so only the per-layer reserve above steers
them, and no rule of their own is applied.

After each repair at global route, up to 20 gcells of overflow are left to
the detailed router rather than routing the whole design again, which would
move the wires under the repairs. Detailed routing then runs in one call
until the router stops. A second call on routed wires starts again with a
pass over the whole die, so splitting it saves no time.

The ECO stage on the routed database clears the wires of the nets on new,
resized or moved cells only (``ECO_ROUTE := touched``) and routes them to
the router's end in one session (``ECO_DRT_ITERS := 64``). Its incremental
route stopped three times in run r10 with pins that had no access point
inside the region being routed (DRT-1231), each on a net that kept its
wires. In the router's source, a worker finds a net's pins where the net's
kept wires end on them, and takes only those of the pin's access points
that lie inside its region; if none does, it stops with this error. The
likely cause, not proven, is that the router computes its pin access again
in each session, from the placement it is given, so that after the repair
a kept wire can end on a pin off the new access points. A second reading
of the router's public source gives another candidate: a wire read from
the database loses the mark that ties its short stub to the pin's access
point, so the pin is found where the stub ends on it, while the access
point at the stub's other end can lie outside a worker's box. The third
pass shifts the workers' boxes by five gcells, and in the first three
passes of an incremental route the router does not rip up nets that came
routed, which fits a stop in the third pass on an untouched net. Each
incremental route of the flow (the ECO route and clean stages and the ECO
revision's routes) therefore clears the nets of a cell whose pin stops the
router and routes again from the first pass, in a new process, up to four
attempts in all: a second route in the same session keeps the stopped
attempt's violations and never clears them (see Metal ECO).

A full route of the repaired placement (``ECO_ROUTE := all``) avoids the
case but took longer than a working session: in run r11 it converged
slowly after its sixth pass (79 violations after seven passes, 68 in the
tenth, 36 to 48 minutes a pass on about one core). The ECO route is
therefore split in three stages, each writing its database:

- ``eco`` repairs on the route's SPEF and clears the wires
  (``5_3_eco_placed.odb``);
- ``eco_route`` runs the router to its pass ``ECO_DRT_ITERS`` and writes
  the route with the violations left (``5_4_eco_route.odb``);
- ``eco_clean`` clears the wires of every net that those violations name
  and runs the router to its end (``5_5_eco_clean.odb``), which the final
  stage reads. With no violation left it routes nothing. In run r12 it met
  no pin without an access point, but its first pass found 2,455
  violations where the route it read had 73 (1,135 after its second pass),
  so a route continued in a new session costs several passes of the
  router, not one.

In run r15 the touched route of an ECO on r14's route (166 cells
changed, 298 nets touched) found 14,940 violations after its first pass and
10,584 after its second, most of them M1 and M2 spacing that names a
supply net, and stopped twice on a pin without an access point, each stop
costing the hour of passes before it; it could not end in a session. The
ECO stage's default is therefore a threshold-voltage ECO
(``ECO_ROUTE := none``), which changes no wire:

- ``eco`` runs repair_timing with Vt swaps only, on the route's SPEF read
  per corner, with the hold buffers held untouched (the resizer otherwise
  takes HB4xp67_R for BUFx4_SL, a cell of another layout). Inside that
  session the global router follows each swap and routes the swapped
  cells' nets again, which takes their detailed wires, so the swaps are
  applied to a fresh copy of the route database and that copy is written;
  the stage fails if any net has lost its wire.
- ``eco_route`` swaps one cell of each failing hold path at the fast
  corner to the next slower flavour (SLVT, LVT, RVT: names ending in
  ``_SL``, ``_L``, ``_R``), the one with the most setup slack at the slow
  corner if it keeps at least ``ECO_VT_HOLD_SETUP_PS``; the launching
  register counts among the candidates. OpenSTA drops the parasitics of a
  swapped cell's nets, so the SPEF is read again before the swaps are
  judged.
- ``eco_clean`` has nothing to route.

Every stage after detailed routing reads the SPEF before the SDC and once
more after it. The SDC's port budgets count from the register whose clock
arrives nearest the mean (``at_mean_arrival``), which is chosen when the SDC
is read; read before the parasitics, the choice falls on clock nets without
wire. In r32 it fell on a side-band register 40 ps after the extracted
mean, and the hold-swap stage read setup -76.1 ps where, counted as
sign-off counts, the same database read -33.6 ps. The second read of the
SPEF gives the SDC's port loads their nets' parasitics again.

Cells of one size in the three flavours share their layout apart from the
implant layers, so the route and its extraction stay valid. Such an ECO
cannot add a buffer or shorten a wire, so slew and clock misses stay as
routed.

Two clock steps come before the setup repair in ``eco``, each a swap to
SLVT of cells on clock paths (``ECO_VT_CLOCK`` and ``ECO_VT_PORT_SKEW``,
both on by default):

- every buffer or gate that drives a clock net whose slowest load is over
  the clock slew limit at the slow corner (22 drivers on r14's route);
- for port skew, the port registers are found as the project's port skew
  script finds them (the ends of the timing paths from and to the data
  ports), with the scan ports added, since sign-off counts a chain's first
  and last registers among them (r17's latest port register heads a chain
  from ``scan_in``). A register is late when its clock latency at the
  slow corner, midway between early and late, exceeds the mean over all
  registers of its clock by more than ``PORT_SKEW_LIMIT_PS`` less
  ``ECO_PORT_SKEW_MARGIN_PS``, which is how the SDC's port budgets count
  from the mean (the ``clock_arrival`` procedures that the SDC sources), or
  when its late arrival exceeds the mean over the port registers by as
  much, which is how the project's port skew script counts. Each late
  register's lowest clock cell that is not SLVT yet, within
  ``ECO_PORT_SKEW_DEPTH`` levels, is swapped, and the SPEF is read again;
  up to ``ECO_PORT_SKEW_ROUNDS`` rounds. A faster leaf moves every register
  on it, port register or not, so the setup repair and the hold swaps that
  follow time the result.

Registers that are early by more than the bar would need a slower clock
cell, which this step does not make: none was early by more than 25 ps on
r14's route.

The router's memory grows through its first pass roughly in step with
the area routed (13.7 GB at 10% and 23.0 GB at 20% on 10 threads) and holds
36 to 43 GB after it. In the router's source, each finished worker keeps
its design-rule checker's copy of every shape in its box until the batch
of workers it belongs to is ended, and each thread adds a search grid of
its own; no setting of the installed router bounds the batch, so the
thread count is the only control. This is a reading of the source, not a
measurement of where the memory goes. On this machine 10 threads leave
about 5 GB.

Metal ECO
~~~~~~~~~

A threshold-voltage ECO cannot add a buffer, so the clock pins over the
clock slew limit and the test enable's slew stay as routed. Two stages after
the ECO clean stage add those cells on the routed database:

- ``eco_metal`` reads ``5_5_eco_clean.odb`` with the route's SPEF (the
  threshold-voltage swaps change no wire) and loads the typical libraries as
  a third corner, since the clock slew limit is judged at TT. Each clock net
  whose slowest load is over the limit less ``ECO_METAL_CLOCK_MARGIN_PS`` at
  TT is halved along its longer side, with a repeater
  (``ECO_CLOCK_REPEATER``) halfway between the driver and each half's
  centre. Only register clock pins count as loads, since sign-off judges
  the clock slew there: r33's first round judged every load, halved 40
  nets, among them trunk and gate nets ahead of hundreds of registers, and
  after its route the latency had risen from 597.5 to 643.3 ps and hold
  fallen to -54.7 ps at FF; judged at the registers, 12 nets were halved and
  the latency stayed at 596.6 ps. An SRAM's clock pin stays on the driver, ahead of the repeaters:
  in r25 a repeater in front of a bank's clock made its write data miss
  hold by 27.9 ps at FF. repair_design then runs with the case on ``scan_en`` and
  ``test_mode`` lifted, on the test-enable trees alone (the nets reached
  from those ports through buffers and inverters): every other signal net
  is marked do-not-touch while it runs, since in r33 it put wire buffers
  on a routed functional fanout that sign-off had not flagged and cost
  32.4 ps of setup. It judges a net by its Steiner estimate, which on a
  routed net can be far shorter than the wire (r25: an 85-load test enable
  net at 413 ps on its extraction, which two runs of repair_design left
  alone), so each signal net that still has a load over
  ``ECO_SLEW_LIMIT_PS`` is then halved as the clock nets are, with
  ``ECO_SLEW_REPEATER``. Setup and hold repair at the ECO margins follow. Every other cell is locked while the new and resized cells are
  legalized, and only the nets on them lose their wires. The incremental
  global route ends with ``-allow_congestion``, so that it reroutes no net
  that merely passes a crowded gcell (without it, the router took the wires
  of 201 nets for 37 swaps in r15); the stage counts the nets without a
  wire afterwards and lists any that it did not touch.
- ``eco_metal_route`` routes them. On a database with wires the router
  runs its first three passes incrementally: a net that has its wires is
  not routed again there, and the later passes repair what violations are
  left as in any route. Before it routes, the stage takes the non-default
  rule off every net (the tree's root nets carry double spacing), since a
  router in a new session checks the kept wires of those nets against the
  rule at their pin wires, which the first session's router did not (run
  r25: 5,698 violations between rails and 1,191 root nets, far from any
  changed cell; with the rule off, the route ended with no violation).
  Their wires stay as routed. It
  also clears the nets of the cells named in ``ECO_METAL_CLEAR_CELLS``,
  whose pins stopped the router on r14's route in r15 and r25 and on r32's
  in its round 1 (DRT-1231, above), so that no restart costs the passes
  before it. The stage then
  extracts and times the result.

The two stages run twice (``ECO_METAL_ROUND`` 1 and 2; ``eco_metal2``,
``eco_metal2_route``): round 2 starts from round 1's routed database on its
own extraction and repairs what round 1's new wires left, since round 1
judges its new nets on estimates (r25: 194 slew violators estimated, 345 on
the extraction). Round 2's hold repair is an estimate too (r25's round 1
read +4.5 ps at FF before its route and -27.9 ps after it), so a last
stage, ``eco_metal_vt``, times round 2's route on its own extraction and
swaps cells on the failing hold paths to slower flavours, as the ECO
route stage does for the threshold-voltage ECO; no wire changes. The
final stage reads its database (``5_10_eco_metal_vt.odb``).
``ECO_METAL := 0`` passes the ECO clean stage's database through both
rounds unchanged.

The router's first pass still visits every worker of the die, so the
route of a few hundred nets takes about 20 minutes on 10 threads (r25,
round 1: 206 nets, no violation left) and its memory rises to about 40 GB.
A reload of r14's finished route with nothing changed showed no violation
over the first 20% of that pass (trial on 4 threads, stopped there).

r26's first round on a tree without gate copies (780 cells, 1,444 nets)
and r32's round 1 on the mended RTL (184 cells, 321 nets) each ended with
thousands of violations (4,779 and 2,673) on which the router spent no
time from its fifth pass on. In r32 the count was that of an attempt
stopped on a pin without an access point in the same session: the second
attempt's first pass stood at 2,673 when it stopped, the third attempt's
first pass started from 2,673, and its last passes ended there. A route
of the database that the third attempt wrote, in a new session (trial in
run r33), made a full pass over the die and found no violation. So a
route that stops on such a pin now ends its process, and
``flow/scripts/route_attempts.sh`` starts the stage again in a new one,
which clears the nets of the cells whose pins stopped earlier attempts
before it routes (up to four attempts; see the route stages above). The
cells whose pins stopped r32's round are named in
``ECO_METAL_CLEAR_CELLS`` too.

Run r33 repeated the rounds on r32's threshold-voltage ECO that way. Its
round 1 (79 clock repeaters, 12 slew repeaters, 134 port delay cells, 318
cells new, resized or moved, 474 nets to route) routed to no violation in
six passes (3,540, 127, 83, 8, 8, 0) and 18 minutes, with no stop.

Port delay cells
^^^^^^^^^^^^^^^^

Sign-off holds each port register's clock arrival within 62.5 ps of the
port registers' mean, early as well as late. The ECO stage's swaps make late
port registers earlier, and r32 ended with one register 69.0 ps early at
SS (``u_axi_wr/axi_wdata[330]_reg``). Each metal ECO round therefore finds,
on its input's extraction and before it adds a cell, the port registers
clocked more than ``PORT_SKEW_LIMIT_PS`` less ``ECO_PORT_SKEW_MARGIN_PS``
(42.5 ps) before their clock's mean at the slow corner, and puts an
``ECO_PORT_DELAY_CELL`` (BUFx2_ASAP7_75t_R) between each one's clock net
and its clock pin, at the register. The port registers are found as the
ECO stage and the port skew script find them
(``flow/scripts/port_registers.tcl``). In r33, round 1 found 134 such
registers (earliest 57.3 ps before a mean of 485.7 ps), and round 2,
after round 1's clock repeaters, 62 (earliest 44.5 ps before 488.1 ps).

Each ``scan_out`` leaves through an AND gate with ``scan_en``, added in the
stitch, so that it stays at 0 in functional operation as the interface
specification states, and the chains do not toggle the output ports.

ECO revision
------------

The ECO revision, ``ogm_eco``, is the base's routed database changed by
one script, with the RTL and every stage script of the base left as they
are. The specification gives it two tighter budgets and a new pass-through
exit.

The tighter budgets are a field stream input delay of 650 ps and an AXI4
write output delay of 675 ps. The base SDC already constrains these ports
to 650 ps and 675 ps as flow targets, so the revision changes no
constraint. Only its sign-off configuration differs: a limits file of its
own, included ahead of the locked one, binds these two budgets, where the
base is judged against 450 ps and 550 ps. What the revision then has to
change is the exit of ``pt_out[575:0]``, which moves from the middle third
to the east third of the south edge with the pipeline depth unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO revision
   * - ``pt_out`` pins
     - south edge, 92.304 to 184.608 um
     - south edge, 184.608 to 272.912 um
   * - Layer and order
     - M5, bus order west to east, spread evenly on tracks
     - unchanged
   * - Second pass-through rank
     - strip centred on the boundary of the middle and east thirds
     - unchanged
   * - Port buffers of ``pt_out``
     - in the bottom rows beside each pin
     - moved to the bottom row at each new pin, then legalized

The new span starts at two thirds of the die width and stops 4 um short of
the die corner, as the other pin rows do. The flops of the second rank stay
where they are, since both exits lie within about 80 um of the strip. On
each bit the flop's QN drives an inverter and, on some bits, repeaters that
the base's repair added before the port buffer. These cells are spread
evenly between flop and port buffer only where one of them would otherwise
add more than 10 um of wire, so most cells near the strip stay in place.

Frozen and allowed changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, the SRAM placement, every pin other than ``pt_out``, and the clock
tree (every clock buffer and clock gate with its master, location and
orientation) are frozen, and no clock sink may be added. A flop may move
but must stay on its clock leaf net. The revision moves none.

At most 4% of the base's final cells may be added, resized or moved. The
count is the one the stage reports give, standard cells without taps,
fill and macros. Run r8's database held 92,432 such cells, so the limit
there is 3,697. Fill is removed and placed again and is not counted.

The round
~~~~~~~~~

The script ``flow/scripts/revision.tcl`` runs in one openroad session
under ``make revision``, which reads ``6_final.odb`` and ``6_final.spef``
of the base (``build/ogm`` unless ``REVISION_BASE`` says otherwise) and
writes ``build/ogm_eco``:

1. Time the base on its own SPEF, read per corner.
2. Remove the fill, record every cell, start an incremental global route.
3. Move the ``pt_out`` pins, then the port buffers and, where needed, the
   cells behind them.
4. Legalize with every unchanged cell locked, clear the wires of every net
   on a moved cell and of each ``pt_out`` net, end the incremental global
   route, and route in detail.
5. Fill, connect supplies, write the database, DEF and netlist, extract,
   and time on the SPEF read back per corner, as the base's final stage
   does.
6. Only if setup or hold is then missed, repair it on those parasitics
   (no buffer removal, hold cells limited to 1% of the cells), route the
   changes and repeat step 5.

``make revision`` then streams the GDS with the base's stream script.
``make eco_disturbance`` counts the cells touched against the 4% limit and
compares every clock sink's leaf net and every clock buffer and gate with
the base. The sign-off configuration ``signoff/ogm_eco.toml`` names the
base's database as the start of its ``[frozen]`` table, and ``make
revision_signoff`` runs it with the disturbance check and the netlist
checks.

Trial on the r8 layout
~~~~~~~~~~~~~~~~~~~~~~

The base is not closed yet, so the script was tried on the routed database
of run r8, which still has router violations, up to the incremental global
route. Its figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Trial
   * - Port buffers moved
     - 576
   * - Cells moved between flop and port buffer
     - 454 (351 inverters, 103 repeater buffers)
   * - Cells touched, against the limit
     - 1,030 of at most 3,697 (1.1% of 92,432)
   * - Largest legalization move
     - 4.5 um
   * - Nets rerouted
     - 1,606, in about 13 minutes of incremental global route
   * - Flops on another clock leaf, clock cells changed
     - 0, 0

On that checkpoint the disturbance check passed, and sign-off's lock,
frozen, equiv and rtl checks passed, with 1,030 cells moved and 576 pin
changes allowed by the ``[frozen]`` exceptions. Without
``-allow_congestion`` the incremental route had not ended after 27
minutes. With it, the route's table showed 2,659 tracks of overflow over
the 1,606 nets, which are left to the detailed router.

A sign-off run on the same checkpoint, with fill placed again and stopped
before it ended, also passed frozen, equiv and rtl, and found the 1,606
rerouted nets open, as they must be before detailed routing. Its one new
timing miss is a hold of -23.2 ps at SS on the shift path from the QN of
``u_passthru_out/q[260]_reg``, a net that had no wire yet. Step 6 of the
round repairs such a miss if it remains once the nets are routed.

Detailed routing, the timing after it and the GDS of a routed revision have
not run yet. A full-die pass of the ECO stage took 44 minutes on 6 threads in
run r8, and the revision needs at least one such pass. The revision's route
is incremental, so it may meet the stop on pins without an access point
that ended the base's incremental ECO route in run r10; whether it does
with the revision's fewer changed nets has not been tried. Its routes run
to the router's end (``REVISION_DRT_ITERS`` = 64) in the revision's one
session.
