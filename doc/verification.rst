Farmington-OGM verification
===========================

The testbench ``ogm_tb`` drives every port of ``ogm`` as its neighbours
would and checks what comes back against the reference model
``ogm_model_pkg``. It is written from *Farmington-OGM interface
specification* and *Farmington-OGM implementation plan* and does not look
inside the block. The sign-off command builds it with Verilator and runs it
once for each entry of ``bench.plusargs`` in ``design.json``, on the RTL for
the bench check, coverage and mutants, and on the netlists for the gate-level
runs.

Testbench
---------

The stimulus is a stream of field records that the generator in
``ogm_tb_pkg`` makes and pushes through the model as it goes, so the model
holds the expected host memory, completions and status counters of every
message. The bench then plays the other side of each port:

- the chunk supplier hands out distinct 4 KB bases and records which core
  epoch received each one. In its recycle mode it owns a few chunks and
  zero-fills one and hands it again only after a completion whose root lies
  in a chunk handed later;
- the AXI slave pairs AW with W in order, writes host memory byte by byte
  under the strobes, and returns B responses after a random delay, some of
  them SLVERR. It is reset only with a reset of both domains, as the bench
  drives the resets by the rule of the interface specification, section
  Resets;
- the completion sink compares each completion with the model's and then
  compares every byte of the message's allocations with the model;
- the ring driver loads the tables, writes CHUNK_SIZE and reads the status
  registers, and a monitor checks every forwarded ring word;
- the pass-through and ``scan_out`` are checked every cycle.

A write outside every allocation, a write after its message completed, a
completion with a B response still owed, a dropped or changed valid, a
handshake output that is high in core reset, ``axi_bready`` low outside a
reset of both domains, and an AXI valid or ``axi_bready`` still high 30
cycles into one all fail the run at once. At the
end of a run every byte of every chunk that the last core epoch used is
compared, including the bytes outside all allocations, which must still be
zero.

Each run stops with ``BENCH FAIL`` on its first error. A watchdog fails the
run after 400,000 core cycles, or after 30,000 cycles with records or
completions outstanding and no progress. Each run prints its phases as it
goes and ends with ``BENCH PASS``.

Runs
----

The twelve runs take about 13 s together on one thread.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - 330 messages of nested opens and short strings at full rate with no
       back-pressure. It prints the sustained rate over a 2,000-cycle window
       (``fields_per_kcycle``, ``allocs_per_kcycle``) and fails below 1,000
       each, and gives the activity for power. Then one message whose
       bursts of opens with short values close nine lines in six records,
       with B responses within 4 cycles, which fails on any cycle of
       ``fld_ready`` low with both AXI readies high.
   * - ``test=repeated``
     - Runs of one element closed at once, runs across children, a run open
       at every stack level while the levels below it write runs of their
       own (16, 15 and 14 levels), 256 elements and 256 runs, random runs,
       and a sustained stream of repeated fields with its rate.
   * - ``test=lookup``
     - Lookup context after opens and closes at full rate, objects ended
       by close-only records, presence words, scalar widths and a scalar
       received twice, root types back to back,
       the order in which lines close when a fifth line is needed, unknown
       fields, and random messages.
   * - ``test=layout``
     - Values and objects at chunk ends, one short message followed by idle,
       small messages that share chunks, and chunk sizes of 1,024, 64 and
       4,032 bytes.
   * - ``test=alloc``
     - Chunk counting, a chunk store full at exactly 518, chunk-sized
       objects, a chunk queue that runs empty mid-message, a throttled chunk
       supply, ``chk_ready`` held high from a core reset under chunks and
       one-record messages every cycle, a record and a chunk a cycle with
       64-byte chunks from a full store, three chunks recycled on
       completion, and 64-byte roots with chunks handed one at a time after
       the store runs empty.
   * - ``test=slowpath``
     - Every slow-path cause, including the saturated 8,292-byte value,
       nesting beyond 16 levels and 257 elements or runs, and writes made
       before the slow path.
   * - ``test=axi``
     - Random ready and response delays, write errors, W ahead of AW and AW
       ahead of W, a stalled fabric under a full-rate stream, an array build
       held by a stalled fabric, a full completion queue, and B responses
       300 cycles late, a fifth of them errors, with at least eight messages
       waiting.
   * - ``test=core_reset``
     - Core reset of minimum length in mid-traffic, with AW or W offered,
       with responses owed, in the cycle of each handshake, and at random
       points, with an access in the first cycle after each reset.
   * - ``test=ring``
     - Status reads, reads placed so that every status update falls inside
       one while MESSAGES carries into bit 16, packets for other nodes,
       truncated packets, back-to-back and busy writes, table writes during
       traffic, a ring reset while a table write waits in the core behind a
       full completion queue, a write sent during a ring reset, which
       applies nothing, and a ring reset of minimum length.
   * - ``test=reset_sweep``
     - Both resets at minimum length from random traffic and with a W
       offered, a ring reset overlapping a core reset by 0.6 to 1.95 ring
       cycles and one falling as the core reset rises, each with an AW, a W
       or B responses owed, then each reset swept across a ring write
       crossing to ``core_clk``.
   * - ``test=random +seed=1``, ``+seed=2``
     - Random types and messages with malformed records under random
       throttles on every port, a core reset, a ring reset and a chunk size
       change.

Ring node testbench
-------------------

``tests/ring_tb.sv`` drives ``ogm_ring`` alone, with a stand-in for the
lookup unit that takes table writes after a delay you can set or holds them,
and with the status inputs driven directly. It checks forwarding, control and
table writes, busy answers, bursts of commands at three clock ratios, status
reads, reads of registers that carry into bit 16 every few cycles (each must
return a value that the register held), short and long frames, and ring and
core resets while a command crosses. ``tests/run_ring.sh`` builds it with Verilator (or Icarus Verilog
with ``SIM=iverilog``) and passes when the last line is ``ring_tb: PASS``.
``make ci`` runs it beside the sign-off groups, and a failure fails the
target.

Latency measurement
-------------------

The field latency and the line close time cannot be seen at the ports, and
the bench may not reach inside the block. The script ``tb/run_latency.sh``
therefore builds the bench once more with a second top module,
``ogm_latency_probe``, which follows every record through the block by
hierarchical name. It runs ``test=workload``, ``repeated``, ``lookup``,
``layout``, ``axi`` and ``random +seed=1``, and fails unless each run ends
in ``BENCH PASS`` and ``LATENCY PASS`` and prints every figure. You run it
from the project root, and it builds in ``build/latency``.

The probe times each record from its handshake on ``fld_valid`` and
``fld_ready`` (edge 0) to the edge at which a line register takes its bytes,
and a repeated element to its write into the gather buffer. A record counts
towards the bound only if no hold, table write or combiner stall occurred
between the two edges. A closed line is timed from the stage 5 decision that
closes it to the edge at which it leaves the line store (bank write or
straight to the AXI slice) and to the edge at which the AXI output register
takes it. Closed lines leave one a cycle, so a line that closed behind
others is timed from the departure of the item ahead of it. Lines are
counted only where the fabric held neither ready low and the staging banks
were empty. The probe fails a run on a field latency above 7 cycles or a
close time above 4 cycles.

.. list-table:: Figures of the last run of the script
   :header-rows: 1

   * - Figure
     - Value (core cycles)
     - Bound
   * - ``field_latency_cycles``
     - 7 (6,501 records in ``test=workload`` alone)
     - 7
   * - ``element_latency_cycles``
     - 5
     - 7
   * - ``flush_to_bank_cycles``
     - 2
     - 4
   * - ``close_to_offer_cycles``
     - 2
     - 4
   * - ``close_to_offer_queued_cycles``
     - 11
     - none
   * - ``flush_to_bank_busy_cycles``
     - 2,970
     - none

The last two figures are given for information. The queued figure is the
time of a line that closed behind others, as in back-to-back flushes of
short messages, so that line is offered later than 4 cycles after its own
close. The interface specification bounds the first waiting line at 4
cycles and adds one cycle for each line ahead of it. The busy figure is the longest wait
of a line while the fabric held its ready low, during which the staging
banks filled.

The probe was seen to fail. With the field bound lowered to 6 in a copy
outside the repository, every run that was measured without contention
failed with ``LATENCY FAIL record accepted at cycle ... reached the line
store after 7 cycles`` and the script ended in ``run_latency: FAIL``. With
the close bound lowered to 1, the runs failed with ``line closed at cycle
... left the line store after 2 cycles``.

Coverage
--------

The coverage check of the sign-off command merges all twelve runs. No
``[[coverage.exclude]]`` entry is needed.

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Lines
     - 100% (1,166 of 1,166)
     - 90%
   * - Branches
     - 99.57% (465 of 467)
     - 90%

Two branches are not reached, and both can be reached from the ports, so
they are not excluded. The ``test_mode`` arm of ``ogm_reset_sync`` needs
``test_mode`` high, which no functional run drives, and the saturated word
position of ``ogm_ring`` needs a ring frame longer than the four words of a
packet.

Mutants
-------

The last mutant run (``signoff run signoff/ogm.toml --only mutants``, 554 s,
on the RTL of e101c13 with the testbench of 9325044) caught 29 of the 30
mutants drawn over all modules (bar 26), with one more set aside by the
command's rule, and 19 of the 20 in control logic (bar 14), with one more
proved equivalent. The draw follows the text of the RTL, so it changes as
the RTL changes.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Survived
     - Bar
   * - all modules
     - 29 of 30
     - 1
     - 26
   * - control logic
     - 19 of 20
     - 1
     - 14

Survivors of earlier draws were studied with copies of the RTL or of the
sign-off command's mutated netlist, outside the repository, in which each
mutant could be switched on.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Behaviour it changes
     - Test that catches it
   * - ``ogm_stack``, ``run_here`` of level 9 with its level compare stuck
       at 1
     - Every run write at any level also overwrites the open run of level 9,
       so an object at level 9 whose children write runs resumes a wrong run
     - ``test=repeated``, phase "a run open at every stack level under deeper
       runs"
   * - ``ogm_combine``, ``prev_way[prev]`` read with address 2 for address 0
       (slot lane, way 0, previous data lane)
     - A slot lane request that meets the line of the previous record's data
       lane also hits way 0 when the previous presence lane was idle. Way 0
       is then marked as recently used, so a later fifth line evicts the
       wrong line. The bytes written stay correct.
     - ``test=lookup``, phase "least recently used line closes first", which
       checks that the first write of the message goes to the least recently
       used line
   * - ``ogm_axi_wr``, the select of ``shift_index`` inverted
     - With more than six messages waiting for B responses, a message takes
       another's write count, so an error response goes to the wrong message
       or a message completes before its last response
     - ``test=axi``, phase with B responses 300 cycles late, 20% of them
       errors, and at least eight messages waiting
   * - ``ogm_reset_sync`` of the ring, output stuck at 1
     - The ring node ignores ``ring_rst_n``, so a packet sent during a ring
       reset is applied
     - ``test=ring``, phase "a write sent in ring reset applies nothing"
   * - ``ogm_alloc``, ``chunk_pop`` stuck at 0 in the hold
     - The hold comes a cycle late after the last ready chunk is taken, and
       a record that needs a new chunk is placed at a stale base
     - ``test=alloc``, phase of 64-byte roots with chunks handed one at a
       time after the store runs empty
   * - ``ogm_pending``, load enable of ``single_index`` reduced to
       ``walk_pair``
     - None that an output shows (see below)
     - none; it stays a survivor
   * - ``ogm_alloc``, ``store_at`` stuck at 1 in ``chk_ready``
     - None that an output shows (see below)
     - none; it stays a survivor

Known misses
------------

- The ``single_index`` mutant of ``ogm_pending`` changes no output, because
  the link SRAM holds its read data while it is idle. The equivalence proof
  of the sign-off command cuts the SRAMs out and cannot show this, so the
  mutant remains a survivor that no test can catch. The bench builds paired
  runs only about 12 times over all runs.
- The ``store_at`` mutant of ``ogm_alloc`` differs only when the chunks held
  plus the chunk being accepted reach 519, which ``chk_ready`` never allows,
  so it changes no output. Showing that needs an invariant over the chunk
  count, which the command's proof from a zero start does not find, so the
  mutant remains a survivor. A probe copy of the RTL, not kept, saw the count
  at 518 for thousands of cycles and never above.
- The 4-cycle close bound of the specification holds for the first waiting
  line only. Lines of one flush, and lines of back-to-back flushes, leave
  one a cycle and were offered up to 11 cycles after their close.
- The field latency is measured by the script only, not by the sign-off
  bench, because the sign-off command forbids a bench that reaches inside
  the design and the gate-level runs would not find the probed signals.
