r33: metal ECO rounds on r32's threshold-voltage ECO
=====================================================

Run r33 takes r32's routed database (RTL e101c13) through the metal ECO
rounds again, on 12 threads, alone on the machine: ``make gds
THREADS=12`` in the build folder that held r32's checkpoints, so that the
stages up to the ECO stage, whose signatures matched, did not run again.
It ran four times from the metal ECO stage: r33, r33b and r33c were
stopped once their reports showed a miss, and r33d is the result.

Why r32's metal ECO route had stalled
-------------------------------------

r32's round 1 route stopped twice on a pin without an access point
(DRT-1231) and was started again in the same session each time. Its
second attempt's first pass stood at 2,673 violations when it stopped; the
third attempt's first pass began from 2,673 and grew to 6,230, and its
passes 1 to 3 brought the count back down to 2,673, where passes 4 to 64
spent no time. A probe read ``5_7_eco_metal_route_failed.odb``, the
database that third attempt wrote, took the non-default rules off as the
stage does, and ran ``detailed_route`` in a new session (12 threads): its
first pass visited the whole die in 8 min 15 s (85 min of CPU) and found
no violation. The count left in r32 was the stopped attempt's, kept by the
router across calls in one session; r26's stalled round had also been
started again after such a stop.

The route stages now end their process on such a stop, list the pin, and
``flow/scripts/route_attempts.sh`` starts the stage again in a new
process, which clears the nets of the listed pins' cells before it routes
(commit f42abb6). None of r33's routes stopped on a pin.

Three tries of the rounds
-------------------------

Each round adds clock repeaters on clock nets over the clock slew limit
less 10 ps at TT, slew repeaters, and, new in r33, a clock delay cell
(BUFx2_ASAP7_75t_R) in front of each port register clocked more than
42.5 ps before the port registers' mean at SS. Timing is the stage's
report on the round's own extraction (SS setup, FF hold).

.. code-block:: text

   try   round  clock nets /   port delay  placed (estimate)   routed (extracted)       SS latency max
                repeaters      cells       setup    hold       setup    hold   (ps)
   r33   1      40 / 79        134         +7.2     +4.0       -32.2    -54.7         643.3
   r33   2      16 / 29         62         +8.9     +4.0       -20.3    -34.6         667.0
   r33b  1      12 / 24        134        +10.0     +4.2       -32.4    +3.1          596.6
   r33c  1      12 / 24        134        +10.0     +4.2       +10.0    +1.7          596.3
   r33c  2       0 /  0         48        +10.8     +4.1       +10.5    +2.3          596.3
   r33d  1      12 / 24        134        +10.0     +4.2       +10.0    +3.2          596.4
   r33d  2       0 /  0         51        +10.1     +4.5       +10.1    +3.3          596.4

- r33 judged the clock slew at every load of a clock net, including the
  inputs of the tree's own buffers and gates. It halved trunk and gate
  nets ahead of hundreds of registers: ``u_combine/g_line[9]``'s registers
  sat behind three repeaters in a row and their latency rose to 643.3 ps
  (597.5 ps before the round), and hold fell to -54.7 ps at FF. Sign-off
  judges clock slew at the registers' clock pins, so r33b judges only
  those (12 nets halved), and the latency stayed at 596.6 ps.
- r33 and r33b both missed setup on paths from
  ``u_combine/item_reg[2]_reg`` to ``u_axi_wr/axi_wdata`` registers, through
  BUFx3 wire buffers (``wire30817``, and in r33's round 2 ``wire30872`` and
  ``wire31043``) that repair_design had put on that routed fanout when it
  ran for the test enable; sign-off had found no miss on those nets. In
  r33c every signal net outside the test-enable trees (382 nets reached
  from ``scan_en`` and ``test_mode`` through buffers and inverters) is
  marked do-not-touch while repair_design runs; 25 signal nets over
  320 ps were then halved instead (45 repeaters), and setup stayed at
  +10.0 ps after the route.
- r33c met timing after both rounds but left 26 pins over 320 ps at SS,
  all on nets of the pass-through (up to 386.2 ps on
  ``u_passthru_out/q[381]_reg/D``). The stage had found the nets of the
  slew violators by name, and a net named with brackets
  (``pt_middle[381]``) is spelt with escapes in the database, so those nets
  were skipped without a word. A probe on r33c's round 1 database found
  them through OpenSTA's own net object, as the stage now does; a net that
  it cannot find stops the stage. r33d halved 40 signal nets in round 1
  (60 repeaters) where r33c had halved 25.
- r33 was stopped in its final stage, r33b in its round 2 and r33c in its
  threshold-voltage hold stage, once their reports had been read.

Routes (violations after each pass; all to none, no pin stop):

.. code-block:: text

   r33  round 1   474 nets   3,540  127  83  8  8  0      18 min
   r33  round 2   237 nets     966   34  12  0            17 min
   r33b round 1   324 nets   1,918   80  45  0
   r33c round 1   287 nets   1,686   76  41  3  3  0
   r33c round 2    85 nets     443   40   3  0
   r33d round 1   317 nets   2,052   90  52  7  2  0      25 min
   r33d round 2    88 nets     468   26  10  0

Port registers (the stage's own measure: slow-corner late arrival against
the mean over the 2,373 port registers of ``core_clk``):

.. code-block:: text

   r33d before round 1   mean 485.7 ps, earliest 57.3 ps before, latest 64.3 ps after
   r33d before round 2   mean 487.6 ps, earliest 43.9 ps before, latest 61.2 ps after

This measure reads the early side about 12 ps short of sign-off's (r32:
57.3 ps where sign-off read 69.0 ps for the same register), so the
margin of 20 ps below the 62.5 ps limit is kept.

Round 2 of r33c and of r33d found no register clock pin over 50 ps at TT.

After r33d's round 2 the stage's report on its extraction lists one pin
over 320 ps at SS: ``u_combine/u_stage_bank_hi/hold22961/Y`` at 323.9 ps,
the output of a hold buffer in front of a staging bank. It was over by the
same amount before the rounds; the stage halves the nets of input pins over
the limit and has no step for a driver's own output, so it stays on the
pending list.

Final stage and sign-off
------------------------

``eco_metal_vt`` read round 2's extraction (setup +10.1 ps SS, hold
+3.3 ps FF) and swapped nothing; the final stage filled the rows (109,724
cells) and the GDS was streamed. The whole sign-off run, ``signoff run
signoff/ogm.toml -D build=build/ogm -j 12 --record --out
build/signoff/ogm_r33d`` on the sources of 1dcf5de, took 34 min and
ended ``SIGNOFF OPEN``: 27 groups pass and electrical is open on its
pending row.

.. code-block:: text

   setup slack             +10.1 ps          hold slack      +3.3 ps
   clock slew (TT)         49.4 ps, 0 of 26,245 register clock pins over 60 ps
   port skew core_clk      54.4 ps SS, 48.8 ps TT, 52.0 ps FF (limit 62.5 ps)
   electrical slew         1 pin over 320 ps at SS (func and shift):
                           u_combine/u_stage_bank_hi/hold22961/Y 323.9 ps
   drc                     deck on 107 of 532 windows, as the command draws them
   ir drop                 1.28% VDD, 1.28% VSS
   power                   61.2 mW
   cells, cell area        109,724, 18,937 um2

The project's checks of ``make signoff``, run one by one on the final
database, pass: floorplan check, port skew script (42.7 ps against the
port registers' mean of 488.2 ps), scan flush (16 chains, 26,239 flops,
167 s), four-state reset, SLVT share 2.8%, latency probe (7 cycles).
