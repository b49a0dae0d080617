Runs
====

One row per run of the flow on the full design. Setup is at the SS corner
(0.63 V, 100 C) at 1.25 ns with 5% OCV derates and 3% uncertainty, with
placement parasitics and ideal clocks up to the clock tree, global-route
parasitics at global route, and extracted parasitics after detailed routing.
Hold is the worst of SS and FF. Area is the standard-cell area that OpenROAD
reports, without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r1
     - working tree between 9b30ec8 and b6fc2ca (back end not yet committed)
     - placement
     - -270.8
     - -170.0
     - not run
     - not run
     - not run
     - 87,449
     - 22,876 (52% of the core with macros)
   * - r2
     - ee66caa
     - placement
     - -150.3
     - -1.6
     - not run
     - not run
     - not run
     - 81,154
     - 22,416 (52.4% of the core with macros)
   * - r3
     - ee66caa
     - clock tree (trials)
     - -146.5 placed, -11.0 after the tree
     - -0.18 placed
     - -14.2 ps (FF) after the tree
     - not removed after 20 iterations at 25% reserve
     - not run
     - 90,310 after the tree
     - 22,430 placed (52.4% of the core with macros)
   * - r4
     - 3bc56f3
     - detailed route, stopped in its second pass
     - +51.0 placed, -9.7 after the tree, -2.7 at global route
     - 0 placed, -0.004 at global route
     - +12.0 ps (FF) at global route
     - 0
     - 67,426 router violations after the first pass
     - 80,765 placed, 90,978 at global route
     - 22,381 placed (52.3% of the core with macros)

   * - r5
     - 3bc56f3
     - global route (18% reserve on the r4 tree); placement at density 0.50
     - -21.5 placed at density 0.50
     - -0.10 placed at density 0.50
     - not run
     - 0 at 18% reserve
     - not run
     - 80,886 placed at density 0.50
     - 22,076 placed at density 0.50 (52.3% of the core with macros)

   * - r6
     - 3bc56f3
     - detailed route (in progress when recorded)
     - -21.5 placed, +1.1 after the tree, -120.4 at global route
     - -0.10 placed, 0 after the tree, -0.82 at global route
     - -5.0 ps (FF) after the tree, -31.1 ps (FF) at global route
     - 0 (after a full reroute at each repair)
     - 44,728 router violations after the first pass, 7,506 after the second, 348 after the fourth, 14 after the seventh (second run, not ended)
     - 80,847 placed, 90,200 after the tree, 91,923 at global route
     - 22,388 placed (52.3% of the core with macros)

   * - r7
     - 7d9483d
     - clock tree; global route stopped to leave memory to r6
     - +18.6 placed, -9.7 after the tree
     - 0 placed, -0.016 after the tree
     - -13.8 ps (FF) after the tree
     - not reached
     - not run
     - 80,818 placed, 89,755 after the tree
     - 22,378 placed (52.4% of the core with macros)

   * - r8
     - 7d9483d
     - GDS from the router's third pass (5,463 violations), whole sign-off run; ECO stage tried on the same database
     - +18.6 placed, -9.7 after the tree, -0.2 at global route, -57.5 at sign-off (SS, func)
     - 0 placed, -0.016 after the tree, -0.0002 at global route, -0.87 at sign-off
     - -87.6 ps (FF) at global route, -48.3 ps (FF, func) at sign-off
     - one gcell left to the detailed router at each repair
     - 43,701 router violations after the first pass, 7,163 after the second, 5,463 after the third
     - 80,818 placed, 89,755 after the tree, 92,432 at global route
     - 22,378 placed (52.4% of the core with macros)

   * - r9
     - 7d9483d
     - routed to the router's end (0 violations), GDS, whole sign-off run; ECO repair made, its routing not finished
     - +18.6 placed, -15.4 after the tree, -10.3 at global route, -66.6 at sign-off (SS, func)
     - 0 placed, -0.015 after the tree, -0.010 at global route, -0.51 at sign-off
     - -9.6 ps (FF) after the tree, -22.8 ps (FF) at global route, -17.3 ps (FF) at sign-off
     - three gcells left to the detailed router after the last repair
     - 44,761 router violations after the first pass, 7,320 after the second, 5,552 after the third, 0 after the ninth; sign-off drc and lvs clean
     - 80,850 placed, 90,696 after the tree, 92,968 at global route
     - 22,384 placed (52.4% of the core with macros)
   * - r10
     - 7d9483d
     - ECO stage on r9's route (clock repeaters, setup, hold and slew repair); its detailed routing stopped three times, in the third pass, on pins without an access point (DRT-1231): no final views, no sign-off
     - +5.9 after the repair, before its routing (SS, route SPEF for the nets that kept their wires)
     - 0 after the repair, before its routing
     - +4.3 ps (FF) after the repair, before its routing
     - incremental global route of the 3,561 cleared nets
     - first try: 10,991 after the first pass, 1,928 after the second, stopped in the third; second try: 30,509, 3,727, stopped in the third, then routed again from the first pass with that pin's nets cleared: 34,248, 7,442, stopped in the third on another pin; stopped there
     - r9's 92,968 plus 120 clock repeaters, 41 slew buffers, 12 hold buffers and 3 clones
     - not read
   * - r11
     - 7d9483d
     - ECO stage on r9's route, the same repair as r10, every net routed again; the route had not ended when it was stopped: no final views, no sign-off
     - +5.9 after the repair, before its routing (as r10)
     - 0 after the repair, before its routing
     - +4.3 ps (FF) after the repair, before its routing
     - incremental global route after the repair (764 nets on changed cells); the other nets kept r9's guides
     - 45,532 after the first pass, 7,721 after the second, 5,692 after the third, 705, 214, 148, 79, 73 after the eighth (48 min), 71 after the ninth (36 min); stopped in its tenth pass, about five hours in
     - as r10
     - not read
   * - r12
     - 7d9483d
     - ECO route in stages on r11's repaired placement of r9's route: eight router passes written with their violations, then the clean stage; stopped in the clean stage's third pass: no final views, no sign-off
     - +5.9 after the repair, before its routing (as r10)
     - 0 after the repair, before its routing
     - +4.3 ps (FF) after the repair, before its routing
     - as r11
     - 45,532, 7,721, 5,692, 705, 214, 148, 79, 73 after the eight passes (as r11); clean stage with 44 nets cleared: 2,455 after its first pass, 1,135 after its second
     - as r10
     - not read
   * - r13
     - 7d9483d
     - trial of the tree stage with clock-gate copies and halfway split buffers on r9's placement, to global route (not routed in detail)
     - -7.1 after the tree, +0.7 at global route
     - -0.007 after the tree, 0 at global route
     - -3.3 ps (FF) at global route
     - 0
     - not run
     - 92,717 after the tree, 93,454 at global route
     - not read
   * - r14
     - 7d9483d
     - detailed route of r13's tree on r9's placement, to the router's end (6 h 15 min); no ECO, final views or sign-off
     - +0.7 at global route (r13), -31.3 on the route's SPEF
     - 0 at global route, -0.46 on the route's SPEF
     - -8.3 ps (FF) on the route's SPEF
     - 0
     - 47,052, 7,809, 6,170, 361, 44, 23, 23, 3, then 1 to pass 64 (M2 spacing at a clock delay buffer net)
     - 93,454
     - not read
   * - r15
     - 7d9483d
     - ECO of r14's route: touched nets routed again (stopped after 2 h 20 min: 14,940 then 10,584 violations, two DRT-1231 stops), then the threshold-voltage ECO (37 setup swaps, 16 hold swaps, no wire changed), final, GDS and whole sign-off (SIGNOFF FAIL: clocks and electrical open)
     - -31.3 on the route's SPEF, +5.0 after the ECO (sign-off)
     - -0.46 on the route's SPEF, 0 after the ECO
     - +0.7 ps (FF) after the ECO (sign-off)
     - 0
     - sign-off routing, drc and lvs pass; one M2 spacing left by the router
     - 93,454
     - 16,444 (sign-off cell area)
   * - r16
     - 7d9483d
     - trial of the tree stage with the gate copies' test enable buffered again and the copies spread, on r9's placement, to global route (not routed in detail)
     - -7.7 after the tree, -0.4 at global route
     - -0.008 after the tree, -0.0004 at global route
     - +12.0 ps (FF) at global route
     - 0 (one gcell left to the detailed router after repair)
     - not run
     - 92,891 after the tree, 93,285 at global route
     - not read
   * - r17
     - 7d9483d
     - trial: r15's threshold-voltage ECO with 22 clock drivers over the slew limit swapped to SLVT, final, GDS, whole sign-off (not recorded): SIGNOFF OPEN, clocks and electrical open
     - +5.0 (sign-off)
     - 0
     - +1.3 ps (FF, sign-off)
     - 0
     - sign-off routing, drc and lvs pass
     - 93,454
     - not read
   * - r18
     - 7d9483d
     - threshold-voltage ECO of r14's route with the clock drivers over the slew limit and the late port registers' clock cells to SLVT (73 setup-side swaps, 9 hold swaps), final, GDS, whole sign-off recorded (SIGNOFF FAIL on a stale port skew row, now removed; clocks open on clock slew, electrical open); own checks pass
     - -31.3 on the route's SPEF, +5.0 after the ECO (sign-off)
     - -0.46 on the route's SPEF, 0 after the ECO
     - +1.3 ps (FF, sign-off)
     - 0
     - sign-off routing, drc and lvs pass
     - 93,454
     - 16,444 (sign-off cell area)
   * - r19
     - 7d9483d
     - detailed route of r16's tree (build/ogm_r19), stopped after 12 minutes: its first pass ran at r14's pace (30% after 4 min 35 s, r14 5 min 01 s), which would not leave the ECO and sign-off inside the session
     - not reached
     - not reached
     - not reached
     - 0 (r16)
     - not reached
     - 93,285 (r16)
     - not read
   * - r20
     - 7d9483d
     - trial of r16's tree stage without gate copies (CLOCK_GATE_SPAN=1000) on r9's placement, to global route: clock crowding back to r9's, clock slew 114.9 ps with 394 pins over at SS (r16: 96.5, 93)
     - -14.2 after the tree, -3.6 at global route
     - -0.016 after the tree, -0.006 at global route
     - -6.2 ps (FF) at global route
     - 0 (one gcell left to the detailed router after repair)
     - not run
     - 90,889 after the tree, 91,563 at global route
     - not read
   * - r21
     - 7d9483d
     - trial of the tree stage with each split gate on its own point of a 4 um lattice, put back there after the tree builder, on r9's placement, to global route: densest clock tile 71 drivers (r16: 90), 9 tiles of 40 or more (16); clock slew 98.0 ps with 97 over, skew 122.0 ps
     - -6.9 after the tree, -2.7 at global route
     - -0.007 after the tree, -0.004 at global route
     - +0.4 ps (FF) at global route
     - 0
     - not run
     - 92,881 after the tree, 93,225 at global route
     - not read
   * - r22
     - 7d9483d
     - trial of r21's tree stage with split gates driving up to 16 loads themselves (ICGx4), tree stage only: 1,013 tree cells removed, 2 tiles of 40 or more, but clock slew 125.9 ps with 2,792 pins over; global route stopped at its start
     - -7.3 after the tree
     - -0.007 after the tree
     - -16.1 ps (FF) after the tree
     - not run
     - not run
     - 91,476 after the tree
     - not read
   * - r23
     - 7d9483d
     - detailed route of r21's tree (split gates on a 4 um lattice), stopped in its fourth pass for want of session time: passes of 43:48, 66:39 and 58:06 (r14: 47:12, 81:28, 77:31; r9: 40:37, 45:01, 32:06)
     - not reached
     - not reached
     - not reached
     - 0 (r21)
     - 48,254, 7,346, 5,814 after passes 0 to 2
     - 93,225 (r21)
     - not read
   * - r24
     - 7d9483d
     - detailed route of r21's tree started again from r23's inputs, stopped by hand 8 minutes into its first pass (30% at 5 minutes, 28.9 GB) to free the machine for the reload trial and r25 (see r25's record)
     - not reached
     - not reached
     - not reached
     - 0 (r21)
     - not reached
     - 93,225 (r21)
     - not read
   * - r25
     - 7d9483d
     - metal ECO on r18's database: round 1 (clock repeaters, repair_design, setup and hold) routed to 0 violations in 20 min after the non-default rule was taken off and two cells' nets cleared; round 2 (with slew halving) edited, its route cut off at 70% of pass 0 when the machine was shut down; build folder lost
     - +6.8 after round 1's route
     - not read
     - -27.9 ps (FF) after round 1's route; +4.0 ps estimated after round 2
     - not run
     - 0 after round 1's route
     - 93,454 + 114 (round 1) + 61 (round 2)
     - not read
   * - r26
     - 7d9483d
     - whole flow from an empty build folder at a03e60c, no gate copies: global route as r20; detailed route clean in 4 h 03 min; threshold-voltage ECO; metal ECO round 1 edited (180 clock repeaters, 58 slew repeaters, 479 hold buffers) and routed: 4,779 violations left (2,536 shorts) that the router stopped working on after pass 4; clock slew 89.9 ps SS with 3 pins over, 23 electrical pins, hold -23.5 ps FF on its extraction; no sign-off
     - -39.4 after routing (extracted); -51.6 after the threshold-voltage ECO; +13.8 after metal ECO round 1's route
     - -0.364 after routing
     - -9.2 ps (FF) after routing, +0.2 ps after the hold swaps
     - 1 gcell at global route
     - 0 after detailed routing; 4,779 after metal ECO round 1's route
     - 91,563 routed, 92,337 after metal ECO round 1
     - not read
   * - r27
     - 7d9483d
     - trial on r26's metal ECO round 1 route: the 2,492 nets named in its last violations cleared and routed again; stopped at the end of pass 0 once on DRT-1231 (same pin), then 38,564 and 17,380 violations after passes 0 and 1; stopped in pass 2 as not converging (record in r26's)
     - not read
     - not read
     - not read
     - not run
     - 17,380 after pass 1
     - 92,337 (r26)
     - not read
   * - r28
     - e101c13 (944121f in the first attempt)
     - global route of the mended RTL from an empty build folder; first attempt: placement -69.8 ps (bar missed, no repair at placement) and GRT-0228 in the global route's timing repair; second attempt from placement with repair_timing there
     - +4.7 placed, -7.2 after the tree, +5.2 at global route
     - 0 placed, 0 at global route
     - +8.4 ps (FF) at global route, after 2,604 hold buffers at the tree and 345 at global route
     - 0 (4 gcells after the incremental route)
     - not run
     - 96,790 placed, 109,392 at global route
     - 25,840 placed (52.2% of the core with macros)

   * - r29
     - e101c13
     - trial: tree and global route on r28's placement with the staging banks clocked a tree level early; not adopted
     - -7.2 after the tree, -7.2 at global route
     - -0.015 at global route
     - -1.7 ps (FF) at global route
     - 0 (10 gcells after the incremental route)
     - not run
     - 108,841 at global route
     - not read

   * - r30
     - e101c13
     - detailed route of r28's global route on 12 threads; stopped halfway through pass 8, not converged
     - not read
     - not read
     - not read
     - 0 (r28)
     - 50,677, 8,145, 6,257, 645, 409, 312, 259, 252 after passes 0 to 7; 230 of the last in one 20 um tile of side-band clock gates
     - 109,392 (r28)
     - not read

   * - r31a
     - e101c13
     - trial: tree and global route on r28's placement with uncopied gates on a 4 um lattice; not adopted
     - +8.7 after the tree, -1.3 at global route
     - not read
     - +4.8 ps (FF) at global route
     - 1 gcell after the incremental route
     - not run
     - 109,643 at global route
     - not read

   * - r31b
     - e101c13
     - trial: tree and global route on r28's placement with uncopied gates on an 8 um lattice (adopted), then detailed route, stopped in pass 2
     - +6.6 after the tree, +2.6 at global route
     - 0 at global route
     - +10.7 ps (FF) at global route
     - 0
     - 49,760 and 7,803 after passes 0 and 1 (r30: 50,677 and 8,145); densest tile 523 after pass 1 (r30: 868)
     - 109,439 at global route
     - not read

   * - r32
     - e101c13
     - detailed route of r31b's global route to the router's end on 12 threads (2 h 40 min), threshold-voltage ECO; metal ECO round 1 routed to 2,673 violations and dropped (ECO_METAL 0); final, GDS, whole sign-off runs: r32 SIGNOFF FAIL (lock, clocks, record; electrical and goals open), then r32b on the renewed locked limits and pending rows SIGNOFF OPEN (clocks, electrical)
     - +7.0 at sign-off (+10.0 after the ECO on the route's extraction, -37.9 before it)
     - 0
     - +4.5 ps at sign-off
     - 0 (r31b)
     - 49,760 after pass 0, 440 after pass 3, 0 after pass 9; sign-off drc and lvs pass
     - 109,439
     - 18,897

   * - r33d
     - e101c13
     - two metal ECO rounds on r32's threshold-voltage ECO (clock repeaters judged at register clock pins, slew repeaters, clock delay cells for early port registers; earlier tries r33, r33b, r33c stopped on their reports), threshold-voltage hold stage, final, GDS, whole sign-off run r33d
     - +10.1 at sign-off (+10.1 on round 2's extraction)
     - 0
     - +3.3 ps at sign-off
     - 0 (r31b)
     - metal ECO routes 2,052 and 468 after pass 0, 0 at the end of both; sign-off drc, lvs and routing pass; SIGNOFF OPEN (electrical: 1 pin at 323.9 ps)
     - 109,724
     - 18,937

Each run that decided something has a record beside this table, named after
the run.
