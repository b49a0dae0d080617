Farmington-OGM design review
============================

The plan was checked before design work began by working concrete cases
through it step by step and recomputing its budgets, and a fault is listed
only where a failing case shows it. The first check (DR) covered the plan,
and the second (SR) covered the plan as fixed after the first. Rows marked
LW come from later work on the RTL. The fix in each row is the one that
*Farmington-OGM interface specification* and *Farmington-OGM implementation
plan* now state.

The budgets that were recomputed and found to meet have no row: descriptor
read to next address, allocation commit, byte placement, AXI ready fan-out,
the pass-through in both revisions, pin counts per edge, macro fit, port
budgets, scan shift at 100 MHz and the block's own static IR drop.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 36 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A 200-byte string starting at chunk offset 4,000 had its later beats
       written past the chunk end before the allocation at its last beat saw
       the overflow. A value over 4 KB overran before the slow path was
       chosen.
     - high
     - The first beat carries the value's total length. The value is now
       allocated at its first beat, 16-byte aligned, in the next chunk if it
       does not fit, where the plan committed it at the last beat. A value
       over 4,096 bytes or over CHUNK_SIZE goes to the slow path before any
       byte is written.
     - testbench run test=alloc (40 bytes at offset 4,080, 200 at 4,000,
       4,096 at 0), testbench run test=slowpath (4,097 bytes)
   * - DR-2
     - The record after an open still selected the parent's context, because
       the open wrote the stack at edge 3. An empty submessage, and two closes
       followed by a field, also took the wrong context.
     - high
     - A lookup context stack of its own is popped by a close at edge 1 and
       pushed by an open at edge 2, with a bypass to the next record. Records
       carry their level, and the object stack is read by level at edge 3.
     - testbench run test=lookup (open-field-field, open-close-field,
       close-close-field, open-open-field at full rate)
   * - DR-3
     - A child subtree evicted the parent's line after a parent field had set
       presence bit 0 in it. A later parent field rewrote the presence byte
       with only its own bit and cleared bit 0 in memory.
     - high
     - The presence word is collected in the object stack entry and written
       once when the object closes, only if it is not zero, through its own
       presence lane (SR-3).
     - testbench run test=layout (parent fields around a child that evicts
       the parent's line), testbench run test=random
   * - DR-4
     - The last, partly filled line of a message was never written when the
       decoder went idle, so the completion waited forever. A line shared by
       two messages broke the B count per message.
     - high
     - The end of a message closes every open line and puts a marker behind
       them in the write order, and the AXI unit counts writes between
       markers. Root objects are 64-byte aligned, so no line holds bytes of
       two messages.
     - testbench run test=axi (one short message then idle, back-to-back
       messages in one chunk), model write_order, model combiner
   * - DR-5
     - A short string needs its bytes and its slot word placed by one record,
       and a single placement lane gave half a field a cycle. Copying arrays
       out at the parent's close added stalls.
     - high
     - The combiner has three lanes (data, slot, presence), each with its own
       tag compare. Streamed values start 16-byte aligned, so no beat spans
       two lines. Repeated elements are kept in a linked element list, and
       every array is built at the message end instead of at the parent's
       close. The build holds the stream one cycle per run plus one per
       element.
     - testbench run test=workload (fields and allocations per kcycle at
       1,000), testbench run test=repeated (prints its rate)
   * - DR-6
     - A 32-byte object at offset 4,064 ended at 4,096, which a 12-bit offset
       stores as 0, so the next object overwrote the start of the chunk.
     - high
     - The offset within the chunk is 13 bits (0 to 4,096), and an
       allocation fits when its end is at most CHUNK_SIZE.
     - testbench run test=alloc (objects ending at 4,095, 4,096 and 4,097, a
       4,096-byte object at offset 0)
   * - DR-7
     - A close with two pending arrays followed at once by an open, or two
       2,500-byte objects in a row, needed a second chunk before the single
       prefetch register had refilled. One allocation was lost or took a
       stale base.
     - high
     - Revised by LW-1. Up to four chunk bases wait in flops, and
       ``alloc_hold`` is high exactly while none is ready. The close hold is
       gone, because arrays are built at the message end (SR-5).
     - testbench run test=alloc (chunk-sized objects in a row, chunk queue
       run empty and refilled in mid-message), testbench run test=repeated
   * - DR-8
     - Field 7 of a type with fields 1 to 6 read the next type's descriptor
       and wrote at its slot offset. Field numbers of 1,024 and more wrapped
       the 10-bit add.
     - high
     - The type header holds the field count. A field number at or above it,
       or an absent descriptor, is an unknown field and sends the message to
       the slow path. The decoder saturates field numbers at 4,095.
     - testbench run test=lookup, testbench run test=slowpath (numbers at the
       count, 1,023, 1,024 and 4,095)
   * - DR-9
     - A core reset alone between an AW handshake and its W made the fabric
       pair the next W with the old AW, and old B responses were counted
       against new messages.
     - high
     - Revised by SR-2. AW and W already offered stay offered through a core
       reset until their handshakes, and every owed B is taken before the
       core leaves reset, so the zero-strobe W beats of the first fix are not
       needed. The counts clear only in the reset of both domains, which must
       coincide with the write fabric's reset.
     - testbench run test=core_reset, model write_order
   * - DR-10
     - A core reset falling just before an edge with ``fld_valid`` and
       ``fld_ready`` high let the decoder count a record that the block
       cleared. With the clock stopped in reset, ready and valid outputs
       stayed high.
     - medium
     - ``fld_ready``, ``chk_ready`` and ``cpl_valid`` are ANDed with the
       asynchronously asserted reset, and the path has a written timing
       exception. The AXI valids are not (SR-2).
     - testbench run test=core_reset (reset in the cycle of a handshake on
       each port), four-state reset simulation with the clock stopped
   * - DR-11
     - Every staged line needs a 42-bit address and a 64-bit strobe mask that
       the banks cannot hold. The 6,784 flops were missing from the size
       plan, which put the core at 57% utilization.
     - high
     - Address and strobes of each staging entry are held in clock-gated
       flops. The flop count and core area were recounted (about 17,000
       flops, core about 240 x 160 um), and the first synthesis replaces the
       estimate.
     - first synthesis run (cell count and area), floorplan at 47%
       utilization from that area
   * - DR-12
     - With the 7-cycle target counted to the merge into an open line, the
       bank write of a line that neither fills nor is evicted was unbounded.
     - medium
     - The staging write is the write into the line store, whose head is the
       open-line registers, because single-port banks without byte masks
       cannot take a write per record beside the W reads. A closed line is
       offered on AXI within 4 cycles when the fabric is ready.
     - field latency script on the RTL (every record in the line store by
       edge 7), testbench run test=axi (closed line to AW within 4 cycles)
   * - SR-1
     - A value of 8,292 bytes had its 13-bit length wrapped to 100, passed
       the 4 KB check and overran memory.
     - high
     - The decoder saturates the length at 8,191 (record format), so the
       4,096-byte check rejects the value and the message goes to the slow
       path.
     - testbench run test=slowpath (lengths 4,097 and 8,191)
   * - SR-2
     - A core reset alone withdrew the AXI valids through the reset AND. It
       could leave a W accepted without its AW, which misaligned every later
       write.
     - high
     - The AXI valids have no reset AND. An AW or W already offered stays up
       through a core reset until its handshake, and every owed B is taken
       before the core leaves reset.
     - testbench run test=core_reset (reset after the W handshake and before
       the AW handshake, and with a write offered but not taken), model
       write_order
   * - SR-3
     - The slot lane and the staging banks could not sustain one record a
       cycle. An open and a short string with close need three slot writes
       for two records, and three lines closing every five records need six
       bank cycles.
     - high
     - Revised by LW-4. A third lane carries presence words. The combiner
       has eight line registers, of which at most four are open. Closed
       lines go straight to the AXI slice when the banks are empty, and bank
       reads have priority while the AXI slice can take them.
     - testbench run test=workload, model combiner
   * - SR-4
     - Nothing supplied the type of the root object.
     - high
     - Every message starts with a root open. Its field number selects a root
       descriptor in the root context (base 0, field count 1,024), which gives
       the root type and its child base through the normal bypass.
     - testbench run test=lookup
   * - SR-5
     - A close decided its hold before the repeated element just ahead of it
       had been counted.
     - high
     - Arrays are built at the message end, and the build is decided from
       registered state that includes the records in flight. This
       message-end build (``pend_hold``) replaces the close hold of DR-5 and
       DR-7.
     - testbench run test=repeated, testbench run test=random
   * - LW-1
     - Chunks offered every cycle after a core reset saw ``chk_ready`` fall
       with 8 chunks held, and 64-byte roots that each start a chunk ran at
       half a record a cycle, because each chunk cost one write and one read
       of the single-port queue SRAM. A supplier that recycles three chunks
       on completion deadlocked, because the hold needed two bases ready.
     - high
     - The queue is a 256 x 128 SRAM with two bases a word, filled in pairs
       from a four-entry refill slice and read into the ready flops two at a
       time, so one write and one read every two cycles carry a chunk a
       cycle each way. ``chk_ready`` is registered from the count of chunks
       held, which is 518 when full, and ``alloc_hold`` from the ready count
       after the cycle's pop.
     - testbench run test=alloc (store full at 518, chunks and one-record
       messages every cycle from a core reset, chunk-sized roots from a
       full store, three chunks recycled on completion)
   * - LW-2
     - A ring reset that overlapped a core reset by one ring cycle, or fell
       as the core reset rose, reset the AXI unit, because any cycle with
       both synchronized resets low counted as a reset of both. A W offered
       was withdrawn before its handshake, or ``axi_bready`` fell and owed B
       responses were forgotten, with the write fabric not reset.
     - high
     - The AXI unit is reset only after both reset pins have been low
       together for about 21 to 24 ``core_clk`` cycles. The pins meet at the
       clear of a reset synchronizer, whose output is sampled again and
       timed by a 24-stage shift register, and the AXI unit stays in reset
       until the core leaves reset. An overlap under 2 ``ring_clk`` cycles acts as each
       reset alone, one of 4 or more is a reset of both, and the window
       between is not allowed.
     - testbench run test=reset_sweep (overlaps of 0.6 to 1.95 ring cycles
       with an AW, a W or B responses owed, a ring reset from the rise of a
       core reset, both resets with a W offered)
   * - LW-3
     - A message whose last field is a submessage could not be built. The
       child's last record closed the child, and no record was left to
       close the root with eom, because every record had an action of its
       own. Each level that ended together needed one more record in the
       same way.
     - high
     - A close-only record (close mark with wire kind 4, the protocol's
       end-group type) closes the current object with no lookup and no
       action of its own. It writes the presence word and pops the context
       as any close does, and can carry eom at the root. ``ogm_lookup``
       decodes it into flops as it enters stage 1 and passes it on as kind
       0 without the unknown-field flag. Wire kind 4 without the close mark
       stays a wire kind mismatch.
     - testbench run test=lookup (root whose last field is a child, levels
       that end together, an empty root, close-only records on fields of
       every kind, runs that a close-only record ends), testbench run
       test=slowpath (eom on a close-only record below the root, no open
       object, wire kind 4 without close or on an open), testbench run
       test=random
   * - LW-4
     - Root 16 (4,096 bytes) took 40 repetitions of a scalar, three opens of
       a 192-byte child each followed by an 8-byte value with close, and
       seven scalars. That closes about 0.7 lines a record, but nine lines
       in six records during each burst. With the fabric ready, closed lines
       went only straight to AXI, one a cycle, and the four registers beyond
       the open lines ran out, so ``fld_ready`` was low in 78 of 640
       cycles. The staging banks cannot absorb the burst, because each line
       through them costs a write and a read of their single port.
     - high
     - The combiner has twelve line registers, of which at most four are
       open, so a burst that closes up to six lines more than it has cycles
       is absorbed. A line bound for the banks passes through a write
       register, and the banks are written from it at the next edge, so the
       larger register select stays off the bank write data. Close order,
       markers and the bypass timing are unchanged.
     - testbench run test=workload (the case above with B responses within
       4 cycles, no held cycle with the fabric ready, memory compared),
       field latency script on the RTL

Later changes to the architecture are checked in the same way, and their
rows are numbered LW. The specification changed the plan in four places,
and each change is given in the rows that it fixes: repeated elements are
kept in linked element lists and built at the message end (DR-5, DR-7,
SR-5), the combiner has three lanes (DR-3, SR-3) and twelve line registers
(SR-3, LW-4), and the AXI valids are no longer ANDed with the reset (DR-9,
DR-10, SR-2).
