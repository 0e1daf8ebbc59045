Runs
====

One row for each run that decided something. WNS and TNS are setup at SS with 5% OCV and 27 ps uncertainty, hold is
the worst hold slack at the stage's corner, and area is the standard-cell area with the macros in brackets. Placement
rows time ideal clocks. A dash means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - size-1
     - 59123ba
     - lane
     - synthesis
     - -178 (estimate)
     - -49,206
     - --
     - --
     - --
     - 6,030 (15,450)
   * - place-1
     - 6213036
     - lane
     - detailed placement
     - +33.3
     - 0
     - -10, 80 to 92 endpoints, not yet repaired
     - --
     - --
     - 7,320 (15,450)
   * - place-1
     - 6213036
     - top
     - detailed placement
     - +22.1
     - 0
     - not yet repaired
     - --
     - --
     - 4,809 (eight lanes, 341,303)
   * - R1
     - flow scripts before a6b13aa, not committed
     - lane
     - global route, failed (GRT-0116)
     - +25.7 (clock tree)
     - 0
     - +36.0 slow, +14.9 fast
     - 45,169
     - --
     - 7,657 (15,450)
   * - R7
     - flow scripts before a6b13aa, not committed
     - lane
     - routed, extracted, repaired
     - +5.9
     - 0
     - +27.9 slow, +10.5 fast
     - 0 (2,013 over adjusted capacity, all with free tracks)
     - 0
     - 8,070 (15,450)
   * - S1
     - flow scripts before a6b13aa, not committed
     - lane
     - whole sign-off on R7, FAIL (electrical, rtl, record, a stale pending row)
     - +10.3
     - 0
     - +10.2
     - --
     - 0 beyond stock rules
     - 7,855 (15,450)
   * - R9
     - a6b13aa
     - lane
     - routed, extracted, repaired
     - +6.8
     - 0
     - +41.6 slow, +14.1 fast
     - 0
     - 0
     - --
   * - R9
     - a6b13aa
     - top
     - routed, extracted, repaired
     - +8.8
     - 0
     - +24.1 slow, +3.3 fast
     - 0
     - 0
     - --
   * - S2
     - a6b13aa
     - lane
     - whole sign-off on R9, stopped early; FAIL (clocks, electrical)
     - passed
     - 0
     - passed
     - --
     - not reached
     - --
   * - rtl-1
     - 47066f8 with the stores' ``read_bank`` packed, not committed
     - lane
     - global route, failed (congestion)
     - +26.4 (clock tree)
     - 0
     - +17.4 slow, +15.0 fast (clock tree)
     - 9,385
     - --
     - 7,717 (15,450)
   * - R10
     - 0e63e4f
     - lane
     - routed, extracted, repaired
     - +5.5
     - 0
     - +35.2 slow, +10.8 fast
     - 0 (2,212 over adjusted capacity, all with free tracks)
     - 0
     - 7,737 (15,449)
   * - R10
     - 0e63e4f
     - top
     - routed, extracted, repaired
     - +6.0
     - 0
     - +40.5 slow, +11.3 fast
     - 0
     - 0
     - --
   * - S3
     - 0e63e4f
     - lane
     - whole sign-off on R10; OPEN (rtl, record)
     - +10.3
     - 0
     - +10.4
     - --
     - 0 beyond stock rules
     - 7,737 (15,449)
   * - S4
     - 0e63e4f
     - top
     - whole sign-off on R10; FAIL (gatesim, lvs, drc, crossings, electrical, slack)
     - +27.9
     - 0
     - -7.5 (FF, CPRI inputs)
     - --
     - 35,683 (lanes misplaced in the GDS)
     - 5,057 (341,303)
   * - R11
     - bb3d5ee
     - top
     - routed, extracted, repaired
     - -2.3 (scan_out[8])
     - -2.3
     - +37.6 slow, +3.8 fast
     - 0
     - 0
     - --
   * - T1
     - bb3d5ee
     - top
     - sign-off slack, electrical and clocks on R11; FAIL (slack)
     - -16.5 (CPRI inputs)
     - -1,189
     - passed
     - --
     - --
     - --
   * - R13
     - 696ef86
     - lane
     - routed, extracted, repaired; the frozen lane
     - +13.7
     - 0
     - +33.6 slow, +10.1 fast
     - 0
     - 0
     - 23,389 with macros
   * - R14
     - 004f86e
     - top
     - routed, extracted, repaired twice; the frozen top
     - +2.5
     - 0
     - +31.2 slow, +4.1 fast
     - 0
     - 0
     - 348,320 with lanes
   * - S6
     - 696ef86
     - lane
     - whole sign-off on R13; FAIL only on two stale pending rows (rtl, record)
     - +21.2
     - 0
     - +10.1
     - --
     - 0 beyond stock rules
     - 7,723 (15,449)
   * - S8
     - 0c95186
     - lane
     - whole sign-off on R13; SIGNOFF PASS
     - +21.2
     - 0
     - +10.1
     - --
     - 0 beyond stock rules
     - 7,723 (15,449)
   * - S7
     - 004f86e
     - top
     - whole sign-off on R14; FAIL (drc rule M6.W.2 at the grid's via stacks, levels while the lane's run was repeated)
     - +1.4
     - 0
     - +0.15 (FF)
     - --
     - 6,707 (M6.W.2)
     - 5,574 (eight lanes)
   * - F2
     - 6046cb6
     - both
     - flat timing on the parasitics of S6 and S7; FAIL (setup at the CPRI inputs)
     - -6.6
     - -163.5
     - +8.5 (FF)
     - --
     - --
     - --
   * - C1
     - ee65d34
     - both
     - make signoff from a clean checkout: both DEFs equal to R13's and R14's byte for byte; lane SIGNOFF PASS; top run stopped after 7 checks had passed, to leave the machine to S7
     - --
     - --
     - --
     - --
     - --
     - --
   * - P1
     - ace9713
     - top
     - sign-off power and IR alone on R14, with the lane's S8 in place; PASS, 723.3 mW, 0.30% drop
     - --
     - --
     - --
     - --
     - --
     - --
   * - E9
     - 10496bf with the proof's job changed (c3bd703)
     - lane
     - scan stitching, then the equivalence proof of that netlist against the RTL: pass in 42 s on 4 threads
     - --
     - --
     - --
     - --
     - --
     - --
   * - eco-synth-1
     - 82a96e5
     - ECO lane
     - synthesis of the patched lane; noise unit 3,046 cells, 675 registers
     - -156.9 (estimate, frozen arithmetic); unit alone -13.5
     - -42,661
     - --
     - --
     - --
     - 6,474 (15,450)
   * - N1
     - 82a96e5
     - ECO lane
     - sign-off design, bench and coverage; PASS, ``bench_dmrs_cycles`` 25,269
     - --
     - --
     - --
     - --
     - --
     - --
   * - N2
     - 82a96e5
     - ECO lane
     - sign-off mutants; PASS, 28 of 30 and 15 of 20
     - --
     - --
     - --
     - --
     - --
     - --
   * - R15
     - 4c72445
     - lane
     - routed, 211.68 um outline, SLVT clock tree (flow's extraction)
     - +24.1
     - 0
     - +15.0 (FF)
     - 0 (first route 50,155)
     - 0
     - 8,002 (15,450)
   * - R15
     - 4c72445
     - top
     - routed, clock from the north, CPRI capture 35 ps early, eight-row grid stacks (flow's extraction)
     - +27.0
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - --
   * - SL1
     - 4c72445
     - both
     - sign-off slack and electrical alone on R15; PASS at both levels, CPRI setup +27.4 at SS
     - +28.8 lane, +27.4 top
     - 0
     - +14.5 lane, +7.2 top (FF)
     - --
     - --
     - --
   * - R16
     - 43783a4
     - lane
     - routed after the RTL change of d506c71 (flow's extraction)
     - +8.3
     - 0
     - +10.9 (FF)
     - 0 (first route 48,685)
     - 0
     - 7,877 (15,450)
   * - R16
     - 43783a4
     - top
     - routed after the RTL change of f12a94e (flow's extraction); CPRI +16.5 setup, +13.6 hold
     - +15.5
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - --
   * - N3
     - f769503
     - ECO lane
     - sign-off design, bench, coverage and mutants after the ECO review's fixes; PASS, ``bench_dmrs_cycles`` 25,269,
       28 of 30 and 15 of 20
     - --
     - --
     - --
     - --
     - --
     - --
   * - N4
     - f769503
     - top with ECO lanes
     - sign-off design and bench; PASS, ``bench_symbol_cycles`` 38,440, runs 38.5 s together
     - --
     - --
     - --
     - --
     - --
     - --
   * - L1
     - bec7d7c, stage script of 9cf76a4
     - ECO lane
     - layout ECO on the frozen lane (DEF MD5 7eb5f915...), routed clean after a full route
     - -285
     - -99,295
     - 10.7 (FF)
     - --
     - 0
     - --
   * - L1s
     - bec7d7c, stage script of 9cf76a4
     - ECO lane
     - sign-off slack and electrical on L1; FAIL, 749 endpoints from measure_select and the pilot write select, 17
       slew pins
     - -271
     - -85,770
     - 10.2
     - --
     - --
     - --
   * - L2
     - bec7d7c, stage script of 11cabaa
     - ECO lane
     - L1 with the clock gate sized to its added flops; clock spread 34.8 ps at SS, routed clean after a full route
     - -322
     - -106,426
     - 10.2 (FF)
     - --
     - 0
     - --
   * - L2s
     - bec7d7c, stage script of 11cabaa
     - ECO lane
     - sign-off slack and electrical on L2; FAIL, 717 endpoints, 45 slew pins
     - -306
     - -92,630
     - 8.9
     - --
     - --
     - --
   * - C2
     - 43783a4
     - both
     - make signoff from a clean checkout; lane 27 checks passed, FAIL on record (old outline's figures); top stopped
     - +11.9 lane
     - 0
     - +10.6 lane (FF)
     - --
     - 0 lane
     - 7,658 (15,449) lane
   * - C3
     - b2aaed0 (built at 43783a4)
     - both
     - make signoff with --record from the same clean checkout; lane SIGNOFF PASS; top SIGNOFF OPEN, DRC M4.S.2; own checks pass
     - +11.9 lane, +16.4 top (CPRI)
     - 0
     - +10.6 lane, +8.3 top (FF, CPRI)
     - --
     - 0 lane, 92 top (855 windows)
     - 7,658 (15,449) lane, 5,272 top
   * - F3
     - b2aaed0
     - both
     - flat timing on C3's parasitics (make checks); PASS
     - +11.8
     - 0
     - +9.1 (FF)
     - --
     - --
     - --
   * - R17
     - 0c12e6a
     - both
     - trial, taken back: data-store pairs on the M5 strap pitch; no M4 gap under 40 nm by a KLayout probe, but the early CPRI flops 50.1 ps before the mean at SS
     - +16.9 lane, +25.0 top
     - 0
     - +12.1 lane, +10.2 top (FF)
     - 0
     - 0 router
     - 7,803 (15,449) lane
   * - SL2
     - 0c12e6a
     - both
     - sign-off slack and electrical alone on R17; PASS at both levels, CPRI setup +20.2 at SS
     - +22.0 lane, +20.2 top
     - 0
     - +12.3 lane, +9.4 top (FF)
     - --
     - --
     - --
   * - eco-synth-2
     - 7de1e2e
     - ECO lane
     - synthesis of the rebased patch with both selects registered; squarers' select -78.6 (-109.1 from the decode
       at c0e7e9c)
     - -191.0 (estimate, frozen arithmetic)
     - -40,728
     - --
     - --
     - --
     - 6,360 (15,450)
   * - N5
     - 7de1e2e
     - ECO lane
     - sign-off design, bench, coverage and mutants; PASS, ``bench_dmrs_cycles`` 25,269, 28 of 30 and 16 of 20
     - --
     - --
     - --
     - --
     - --
     - --
   * - N6
     - 7de1e2e
     - top with ECO lanes
     - sign-off design and bench; PASS, ``bench_symbol_cycles`` 38,440
     - --
     - --
     - --
     - --
     - --
     - --
   * - R18
     - 0270304
     - top
     - trial: R17's lane, CPRI capture latency 28 ps; capture flops 31.0 to 35.0 ps before the mean at SS
     - +5.4 (CPRI)
     - 0
     - +13.0 (FF)
     - --
     - 0 router
     - --
   * - W1 to W4
     - 0270304 with 31 to 34 ps
     - top
     - trials of the capture latency on R17's lane; 34 ps put the flops 46.1 ps before the mean (``window-2.rst``)
     - +6.4 to +15.2
     - 0
     - +6.8 to +14.4 (FF)
     - --
     - 0 router
     - --
   * - SL3
     - W2 (32 ps)
     - top
     - sign-off slack and electrical alone; PASS, CPRI setup +5.2 at SS, CPRI hold +28.7 at FF by a query
     - +5.2
     - 0
     - +12.8 (FF)
     - --
     - --
     - --
   * - W5 to W7
     - 0584a56 with 32, 31, 30 ps
     - top
     - trials with the CPRI hold buffers placed again at global route
     - +22.4, +5.5, +5.7
     - 0
     - +13.5 to +14.2 (FF)
     - --
     - 0 router
     - --
   * - R19
     - 0584a56
     - both
     - pairs on the strap pitch, capture latency 28 ps, CPRI hold buffers placed at global route; flops 28.7 to 33.0 ps before the mean at SS
     - +18.0 top (CPRI)
     - 0
     - +12.7 top (FF)
     - --
     - 0 router
     - --
   * - SL4
     - 0584a56
     - top
     - sign-off slack, electrical and clocks alone on R19; PASS, port skew 26.2 ps, CPRI hold +15.5 at FF by a query
     - +16.5 (CPRI)
     - 0
     - +12.3 (FF)
     - --
     - --
     - --
   * - Q1, Q2
     - e32e3f6
     - link
     - the deframer and timer synthesized with each timer, compared from reset; no answer at 553 and 573 s of 900
     - --
     - --
     - --
     - --
     - --
     - --
   * - Q3
     - 12170d1
     - link
     - k-induction proof of the wrap removal on the RTL, 16 claims; pass in 1 s
     - --
     - --
     - --
     - --
     - --
     - --
   * - Q4
     - 837ae88
     - top
     - both top netlists swept with registers paired (4 of 15,210 points differ, all at the timers' slot bits) and
       each proven equal to its own RTL; pass in 54 s
     - --
     - --
     - --
     - --
     - --
     - --
   * - Q5 to Q7
     - 837ae88
     - link, top
     - the same checks on a frozen timer with a fault; every check fails
     - --
     - --
     - --
     - --
     - --
     - --
   * - L3
     - 4e0218b
     - ECO lane
     - the stage of L2 on R19 (frozen DEF ``1cedc943...``); full route left one short, extraction stopped the stage
     - --
     - --
     - --
     - --
     - 1 router
     - --
   * - L4
     - 33c6eb1
     - ECO lane
     - own scan enable tree, selects at their loads, new clock leaves by arrival, full route repaired as the frozen
       global route stage; final report
     - -72.8
     - -14,403
     - +10.0 (FF)
     - --
     - 0 router
     - --
   * - L4s
     - 33c6eb1
     - ECO lane
     - sign-off slack and electrical on L4; FAIL, 355 endpoints (frozen arithmetic, squares, pilot ports), no slew pin
     - -57.9
     - -10,600
     - +9.3 (FF)
     - --
     - --
     - --
   * - L5
     - 6c0e174
     - ECO lane
     - L4 with limits alone repaired on the global route, on the change; stopped after nine rounds of repair on
       extracted wires, taken back
     - -314.6 (repair's estimate)
     - -106,763
     - +10.2
     - --
     - 0 router
     - --
   * - L6
     - 106c9c0
     - ECO lane
     - L4's repair on the global route without the clock step, frozen tree kept; final report
     - -161.1
     - -10,523
     - +12.1 (FF)
     - --
     - 0 router
     - 8,551 (15,450), by L6l
   * - L6s
     - 106c9c0
     - ECO lane
     - sign-off slack and electrical on L6; electrical PASS, slack OPEN, 305 endpoints, one square 71 ps behind the
       rest
     - -145.0
     - -7,386
     - +11.5 (FF)
     - --
     - --
     - --
   * - L6f
     - 106c9c0
     - ECO lane
     - sign-off frozen on L6; PASS, ports, pin shapes and order and outline as in the frozen lane
     - --
     - --
     - --
     - --
     - --
     - --
   * - L6l
     - 106c9c0
     - ECO lane
     - sign-off placement, macros and grid on L6; PASS, 4, 11 and 7 items
     - --
     - --
     - --
     - --
     - --
     - 8,551 (15,450)
   * - L6r
     - 106c9c0
     - ECO lane
     - sign-off routing on L6; PASS, 6 items, 658,000 um of wire
     - --
     - --
     - --
     - --
     - --
     - --
   * - L7
     - 7866e3d
     - ECO lane
     - L6 with the frozen cells away from the change held in the repair on the global route; stopped after seven
       rounds of repair on extracted wires, taken back
     - -167.8 (repair's estimate)
     - -18,029
     - +12.4
     - --
     - 0 router
     - --
   * - L8
     - stage of 51e60db before its last fixes, not committed
     - ECO lane
     - local ECO on the rewritten patch's netlist: frozen cells locked and held, changed nets routed against held frozen
       wires and spliced; repair on the global route
     - -70.9 (global route, repaired)
     - -1,316
     - +5.8
     - 2,227 gcell edges over the adjusted capacity by 2,370 tracks, all with free tracks
     - 0 router
     - --
   * - L8s
     - as L8
     - ECO lane
     - sign-off slack and electrical on L8; FAIL, 29 endpoints (reset paths, a frozen square), 13 slew pins
     - -63.6
     - -909
     - -6.2 (FF)
     - --
     - --
     - --
   * - L8f
     - as L8
     - ECO lane
     - sign-off frozen on L8 with placement and clock tree kept; placement 856 removed cells, clock tree 1,935 added
       cells and sinks, none moved or resized
     - --
     - --
     - --
     - --
     - --
     - --
   * - L9
     - not committed
     - ECO lane
     - L8 with blockages beside the clock trunk, frozen clock nets kept where they only gained pins; stopped in the
       scratch route
     - -76.9 (global route, repaired)
     - -1,481
     - +5.8
     - --
     - 1,299 router, first round
     - --
   * - L10
     - not committed
     - ECO lane
     - port stages and captures held at their frozen registers during global placement; stopped in the scratch route
     - -263.9 (global route, repaired)
     - -17,992
     - +9.1
     - --
     - 6,724 router, first round
     - --
   * - L11
     - stage of 51e60db without the growing reach, not committed
     - ECO lane
     - L8 with 7e77bef and held clock nets; three scratch rounds
     - -36.6 (global route, repaired)
     - -504
     - +4.6
     - 1,790 gcell edges by 1,895 tracks, all with free tracks
     - 24 router
     - --
   * - L11s
     - as L11
     - ECO lane
     - sign-off slack and electrical on L11; FAIL, 10 endpoints, 6 slew pins
     - -18.7
     - -65
     - +6.0 (FF)
     - --
     - --
     - --
   * - L12
     - 51e60db
     - ECO lane
     - the committed stage; three scratch rounds
     - -36.6 (global route, repaired)
     - -504
     - +4.6
     - 1,790 gcell edges by 1,895 tracks, all with free tracks
     - 3 router (M2 shorts)
     - 9,106 (15,450), by L12l
   * - L12s
     - 51e60db
     - ECO lane
     - sign-off slack and electrical on L12; FAIL, 10 endpoints, 6 slew pins
     - -18.6
     - -66
     - +6.0 (FF)
     - --
     - --
     - --
   * - L12l
     - 51e60db
     - ECO lane
     - sign-off placement, routing and frozen on L12; placement PASS, routing FAIL on three M2 shorts, frozen FAIL
       on 48 names of the except list written with ``?`` for brackets
     - --
     - --
     - --
     - --
     - 3 shorts
     - 9,106 (15,450)
   * - L12f
     - 11b0fac
     - ECO lane
     - sign-off frozen on L12 with placement and clock tree kept; PASS, 7 items, none moved or resized
     - --
     - --
     - --
     - --
     - --
     - --
   * - C4
     - 36d6ede
     - both
     - ``make signoff`` from a clean checkout on R19; lane PASS, top stopped by the machine before its DRC
     - +22.0 lane
     - 0
     - +12.3 lane (FF)
     - --
     - 0 lane
     - 7,803 (15,449) lane
   * - C5
     - 6beb8f7
     - both
     - ``make signoff`` from a clean checkout on R19; SIGNOFF PASS at lane and top, every project check passes, exit 0
     - +22.0 lane, +16.5 top (CPRI)
     - 0
     - +12.3 lane, +12.3 top (FF)
     - --
     - 0 in 97 and 855 windows
     - 7,803 (15,449) lane, 5,402 top
   * - F4
     - 6beb8f7
     - chip
     - flat timing over the eight placements in C5's ``make checks``
     - +14.0
     - 0
     - +12.3 (FF)
     - --
     - --
     - --
   * - B1
     - b84520a
     - top
     - sign-off bench, coverage and mutants with the extra run ``top_readout_wait``; PASS, 28 of 30 and 18 of 20
       (survivor 97 caught)
     - --
     - --
     - --
     - --
     - --
     - --
   * - B2
     - b84520a
     - top
     - sign-off bench one run at a time; PASS, runs 50 s together (8.8 s more for ``top_readout_wait``), over 40 s
     - --
     - --
     - --
     - --
     - --
     - --
   * - B3
     - b84520a
     - top
     - B2 repeated at a higher load; PASS, runs 59 s together (7.0 s more for ``top_readout_wait``)
     - --
     - --
     - --
     - --
     - --
     - --
   * - eco-synth-3
     - 3db16d2 (first at f4eccfc)
     - ECO lane
     - synthesis of the local patch; ``noise_gate`` alone 5,570 cells, 1,345 registers, 843.0 um2, 78% of the
       reserved area; 284 frozen endpoints change
     - -196.8 (estimate, frozen readout); ECO logic +99.4 with no wire load
     - -48,038
     - --
     - --
     - --
     - 6,853 (15,450)
   * - N7
     - f4eccfc
     - ECO lane
     - sign-off lock, design, bench, coverage and mutants; PASS, ``bench_dmrs_cycles`` 25,529, 28 of 30 and 16 of
       20, one ECO survivor
     - --
     - --
     - --
     - --
     - --
     - --
   * - N8
     - 6c628b8
     - ECO lane
     - as N7 with the cases that catch that survivor and E-9; PASS, ``bench_dmrs_cycles`` 25,529, 28 of 30 and 16
       of 20
     - --
     - --
     - --
     - --
     - --
     - --
   * - N9
     - 6c628b8
     - top with ECO lanes
     - sign-off design and bench; PASS, ``bench_symbol_cycles`` 38,440
     - --
     - --
     - --
     - --
     - --
     - --
   * - E13
     - f4eccfc
     - ECO lane
     - ``make eco-equiv``, synthesized lane against the patched RTL; EQUIVALENT in 58 s on 4 threads
     - --
     - --
     - --
     - --
     - --
     - --
   * - E14
     - f4eccfc with a fault
     - ECO lane
     - E13's proof with the request copies' enables swapped; no verdict at the 900 s budget, exit 2
     - --
     - --
     - --
     - --
     - --
     - --
   * - N10
     - 3db16d2
     - ECO lane
     - N8 repeated with the threshold field on top of the symbol record; PASS, ``bench_dmrs_cycles`` 25,529, 28 of 30
       and 16 of 20
     - --
     - --
     - --
     - --
     - --
     - --
   * - N11
     - 3db16d2
     - top with ECO lanes
     - sign-off design and bench; PASS, ``bench_symbol_cycles`` 38,440
     - --
     - --
     - --
     - --
     - --
     - --
   * - E15
     - 3db16d2
     - ECO lane
     - ``make eco-equiv`` on eco-synth-3's final netlist; EQUIVALENT in 54 s on 4 threads
     - --
     - --
     - --
     - --
     - --
     - --
   * - L13
     - bac31e0 (stage of 9aceebe, patch of 3db16d2)
     - ECO lane
     - the local layout ECO on the final patch; scratch route clean after 980 held nets routed again
     - -26.3 (global route, repaired)
     - -151
     - +3.3
     - --
     - 0
     - 9,114 (15,449), by L13s
   * - L13s
     - bac31e0
     - ECO lane
     - sign-off placement, frozen, routing, slack and electrical on L13; routing PASS, slack 5 endpoints, 2 slew pins
     - -37.3
     - -152
     - +6.6 (FF)
     - --
     - 0
     - 9,114 (15,449)
   * - RL1
     - a78f723
     - lane
     - ``signoff run --release`` on C5's build; SIGNOFF PASS, 29 checks
     - +22.0
     - 0
     - +12.3 (FF)
     - --
     - 0
     - 7,803 (15,449)
   * - EW1
     - 92e0e29
     - ECO lane
     - whole sign-off on L13, stopped after 50 minutes on two configuration faults (sdc, a stale pending row)
     - -37.3
     - -152
     - +6.6 (FF)
     - --
     - --
     - 9,114 (15,449)
   * - ET1
     - 80c1db1
     - top with ECO lanes
     - whole sign-off, stopped by the kernel for want of memory after 36 minutes, 11 checks passed by then
     - --
     - --
     - --
     - --
     - --
     - --
   * - RL2
     - 487ba46
     - top
     - ``signoff run --release`` on C5's build; SIGNOFF PASS, 30 checks
     - +16.5
     - 0
     - +12.3 (FF)
     - --
     - 0
     - 5,402 (top's own cells)
   * - EW2
     - 352e308
     - ECO lane
     - whole sign-off on L13; FAIL on equiv (53 undecided multiplier bits), slack and electrical open, 25 checks pass
     - -37.3
     - -152
     - +6.6 (FF)
     - --
     - 0
     - 9,114 (15,449)
   * - ET2
     - 80c1db1
     - top with ECO lanes
     - sign-off timing only; every top path passes, the lanes' minimum period misses by 49.9 ps
     - -49.9 (lane minimum period)
     - -400
     - +3.2 (FF)
     - --
     - --
     - --
   * - L14
     - c5442c3
     - ECO lane
     - timing ECO on L13's route: 31 cells to SLVT, one driver sized up, 6 hold buffers, 40 nets routed again
     - +5.3 (stage, before its route)
     - --
     - +10.0 (FF, stage)
     - --
     - 0
     - --
   * - L14s
     - c5442c3
     - ECO lane
     - sign-off slack, electrical and frozen on L14; 4 slew pins, frozen FAIL on except names
     - +5.1
     - 0
     - +9.9 (FF)
     - --
     - --
     - --
   * - L15
     - f202819
     - ECO lane
     - new cells kept off frozen M1 and M2 wires, then one round of the timing ECO; 3,614 frozen nets routed again by the first route (4,754 in L13)
     - -33.9 (global route, repaired)
     - -861
     - +6.9
     - --
     - 0
     - --
   * - L15s
     - f202819
     - ECO lane
     - sign-off slack, electrical and frozen on L15; slack and electrical pass
     - +5.5
     - 0
     - +9.3 (FF)
     - --
     - --
     - --
   * - L16
     - 41d8a32
     - ECO lane
     - L15's route with the timing ECO in rounds; round 2 finds nothing to mend
     - +5.4 (stage)
     - --
     - +9.7 (FF, stage)
     - --
     - 0
     - --
   * - EW3
     - 41d8a32
     - ECO lane
     - whole sign-off on L16, stopped after clocks failed (clock slew 73.8 ps at TT, port skew 70 ps)
     - +5.4 by the stage
     - --
     - --
     - --
     - --
     - --
   * - ET3
     - 16f255a
     - top with ECO lanes
     - whole sign-off with L13 lanes, 2 h 3 min, 19.9 GB; FAIL on levels and record, slack open on L13's minimum period, 26 checks pass
     - +16.5 (top), -49.9 (lane minimum period)
     - -400
     - +3.2 (FF)
     - --
     - 0
     - 5,402 (top's own cells)
   * - ET4
     - 41d8a32
     - top with ECO lanes
     - whole sign-off with L16 lanes, stopped with EW3
     - --
     - --
     - --
     - --
     - --
     - --
   * - L17
     - 950b926
     - ECO lane
     - the timing ECO with the change's clock leaves sized up, three rounds; every route clean
     - +4.7 (stage, round 3)
     - --
     - +9.7 (FF, stage)
     - --
     - 0
     - 9,138 (15,449), by check-utilization
   * - EW4
     - 950b926
     - ECO lane
     - whole sign-off on L17, 1 h 25 min, 11.1 GB; FAIL on clocks alone (slew 71.8 ps at TT on one leaf), 27 checks pass
     - +6.8
     - 0
     - +9.2 (FF)
     - --
     - 0
     - 9,138 (15,449)
   * - EW5
     - 950b926
     - ECO lane
     - EW4 again with the clock slew row listed; clocks OPEN, 23 checks passed, stopped after 71 minutes before DRC and mutants ended
     - +6.8
     - 0
     - +9.2 (FF)
     - --
     - --
     - 9,138 (15,449)
   * - ET5
     - 950b926
     - top with ECO lanes
     - whole sign-off with L17 lanes, 2 h 1 min, 19.3 GB; FAIL on levels alone, started before the lane's run wrote its report
     - +16.5
     - 0
     - +12.3 (FF)
     - --
     - 0
     - 5,402 (top's own cells)
   * - F5
     - 950b926
     - chip with ECO lanes
     - flat timing with eight L17 lanes on EW4's and ET3's parasitics; setup misses at the CPRI inputs, all else passes
     - -10.7 (CPRI inputs)
     - -208
     - +9.6 (FF)
     - --
     - --
     - --
   * - RL3
     - d446269
     - all four
     - ``make signoff`` in a fresh clone; lanes PASS (release bars) and OPEN (clock slew), cut off by the machine's shutdown while both tops were in DRC
     - --
     - --
     - --
     - --
     - --
     - --
   * - RL4
     - d75425d
     - lane
     - ``make signoff`` in a fresh clone: ``fhgw_lane --release``, SIGNOFF PASS, 29 checks, 21 min, 10.1 GiB
     - +22.0
     - 0
     - +12.3 (FF)
     - --
     - 0
     - 7,803 (15,449)
   * - RL4
     - d75425d
     - ECO lane
     - ``make signoff``: ``fhgw_lane_eco --record``, SIGNOFF OPEN on the listed clock slew, 28 checks pass, 22 min, 11.5 GiB
     - +6.8
     - 0
     - +9.2 (FF)
     - --
     - 0
     - 9,138 (15,449)
   * - RL4
     - d75425d
     - top
     - ``make signoff``: ``fhgw_top --release``, SIGNOFF PASS, 30 checks, 56 min, 19.0 GiB; bench 25.2 s
     - +16.5
     - 0
     - +12.3 (FF)
     - --
     - 0
     - 5,402 (top's own cells)
   * - RL4
     - d75425d
     - top with ECO lanes
     - ``make signoff``: ``fhgw_top_eco --record``, SIGNOFF OPEN on levels (its lane), 28 checks pass, 77 min, 15.2 GiB
     - +16.5
     - 0
     - +12.3 (FF)
     - --
     - 0
     - 5,402 (top's own cells)
   * - RL4
     - d75425d
     - chip, frozen and ECO
     - ``make checks`` all pass (flat +14.0 / +12.3 ps); ``make checks-eco`` fails on the three listed rows (flat -10.7 ps at the CPRI inputs)
     - +14.0 (frozen), -10.7 (ECO)
     - 0, -208
     - +12.3, +9.6 (FF)
     - --
     - --
     - --
   * - RL5
     - d75425d
     - ECO lane
     - ``signoff run --release`` on RL4's build; SIGNOFF FAIL on clocks (slew 71.8 ps at TT), 29 checks pass
     - +6.8
     - 0
     - +9.2 (FF)
     - --
     - 0
     - 9,138 (15,449)
   * - RL6
     - d75425d
     - top with ECO lanes
     - ``signoff run --release`` on RL4's build; SIGNOFF FAIL on levels (RL5), 29 checks pass
     - +16.5
     - 0
     - +12.3 (FF)
     - --
     - 0
     - 5,402 (top's own cells)
   * - R20
     - 2196c7d
     - both
     - the mended RTL through the committed flow, unchanged; lane 493 tracks over at global route, top 2,755
     - +5.6 lane, +17.4 top
     - 0
     - +15.6 lane, +9.5 top (FF)
     - 493, 2,755
     - 0 router
     - 7,791 lane (15,449)
   * - L18
     - 2196c7d
     - ECO lane
     - the layout ECO and three timing rounds on R20, unchanged scripts; +4.9 ps after round 3 on sign-off's extraction
     - +4.9
     - 0
     - +9.8 (FF)
     - --
     - 0 router
     - 9,165 (15,449)
   * - SL5, SL6, SL7
     - 40c23f3 to ae2b2cf
     - lane, ECO lane, top
     - ``--only slack,electrical,clocks`` on R20 and L18; PASS, OPEN on the listed clock slew (76.3 ps at TT), PASS
     - +10.5, +5.9, +13.3
     - 0
     - +14.9, +9.8, +9.4 (FF)
     - --
     - --
     - --
   * - C6
     - 2196c7d
     - lane
     - ``signoff run --record`` in a fresh clone's build: SIGNOFF PASS, 28 checks, 57 min, 8.5 GB
     - +10.5
     - 0
     - +14.9 (FF)
     - --
     - 0
     - 7,791 (15,449)
   * - C6
     - 2196c7d
     - ECO lane
     - ``signoff run --record``: SIGNOFF OPEN on clocks (listed), 28 checks pass, 58 min, 11.9 GB
     - +5.9
     - 0
     - +9.8 (FF)
     - --
     - 0
     - 9,165 (15,449)
   * - C6
     - 2196c7d
     - top
     - ``signoff run --record``: 20 checks passed, none failed, still in DRC at 06:40 UTC (started 04:40), not ended
     - +13.3 (SL7)
     - 0
     - +9.4 (FF, SL7)
     - --
     - not judged
     - --
   * - C6
     - 2196c7d
     - top with ECO lanes
     - ``signoff run --record``: 24 checks passed, none failed, still in DRC at 06:40 UTC (started 04:35), not ended
     - --
     - --
     - --
     - --
     - not judged
     - --
   * - C6
     - 2196c7d
     - chip, frozen and ECO
     - ``make checks`` all pass (flat +10.4 / +9.4 ps); ``make checks-eco`` fails on the listed rows (flat -16.3 ps at the top's inputs)
     - +10.4
     - 0
     - +9.4 (FF)
     - --
     - --
     - --
   * - R21
     - 8a8a9b0
     - both
     - the lane with the mend of the promotion mark at a start, through the committed flow, unchanged; lane 2,182
       tracks over at global route, top 3,183
     - +17.1 lane, +21.6 top
     - 0
     - +10.8 lane, +11.7 top (FF)
     - 2,182, 3,183
     - 0 router
     - 7,954 lane (15,449)
   * - L19
     - 8a8a9b0, 9718431
     - ECO lane
     - the layout ECO and three timing rounds on R21, then the new closing stage; 12 markers on 6 nets after round 3,
       0 after one call of the router on all wires (32 min, 6 threads)
     - -20.1 (router's extraction); sign-off's slack passes
     - -112.4
     - +9.4 (FF)
     - --
     - 0 after closing
     - --
   * - C7
     - b4c97f2
     - lane
     - ``signoff run --record`` in a fresh clone's build: SIGNOFF PASS, 28 checks, 55 min, 8.7 GB
     - +23.2
     - 0
     - +10.5 (FF)
     - --
     - 0
     - 7,954 (15,449)
   * - C7
     - b4c97f2
     - top
     - ``signoff run --record``: SIGNOFF PASS, 29 checks, 2 h 21 min, 16.5 GB
     - +14.2
     - 0
     - +11.6 (FF)
     - --
     - 0
     - 6,038 (top's own cells)
   * - C7
     - b4c97f2
     - chip, frozen
     - ``make checks``: every check passes (flat +15.3 / +10.4 ps)
     - +15.3
     - 0
     - +10.4 (FF)
     - --
     - --
     - --
   * - C7
     - 1e1a7d5
     - ECO lane
     - ``signoff run --record``: SIGNOFF OPEN on frozen and clocks (both listed), 27 checks pass, 52 min, 11.1 GB
     - +1.5
     - 0
     - +9.6 (FF)
     - --
     - 0
     - 9,336 (15,449)
   * - C7
     - 1e1a7d5
     - top with ECO lanes
     - ``signoff run --record``: SIGNOFF OPEN on levels, 28 checks pass, 2 h 24 min, 17.8 GB
     - +14.2
     - 0
     - +11.6 (FF)
     - --
     - 0
     - 6,038 (top's own cells)
   * - C7
     - 1e1a7d5
     - chip, ECO
     - ``make checks-eco``: fails on the listed rows (flat -2.0 ps at two CPRI inputs, utilization 57.64%, spread 122.7 ps)
     - -2.0
     - -2.6
     - +9.6 (FF)
     - --
     - --
     - --
   * - L20
     - ec33065, d524c26
     - ECO lane
     - ``make THREADS=8 eco-lane eco-views`` in a fresh clone: the layout ECO with the change's own clock subtrees,
       three timing rounds routed with every wire free, closing found no marker; the same DEF (8e8680e6...) from a
       second build of the ECO
     - -17.4 (router's extraction); sign-off's slack passes
     - -91.6
     - +9.9 (FF)
     - --
     - 0
     - 9,305 (15,449)
   * - C8
     - 12b6f18
     - ECO lane
     - ``signoff run --record``: SIGNOFF PASS, 29 checks, 31 min, 11.2 GB
     - +5.8
     - 0
     - +9.8 (FF)
     - --
     - 0
     - 9,305 (15,449)
   * - C8
     - 12b6f18
     - top with ECO lanes
     - ``signoff run --record``: SIGNOFF FAIL on slack (hold -0.9 ps at FF), 28 checks pass, 1 h 39 min,
       18.7 GB
     - +14.2
     - 0
     - -0.9 (FF, scan_in[3] into u_lane0)
     - --
     - 0
     - 6,038 (top's own cells)
   * - C8
     - 12b6f18
     - chip, ECO
     - ``make checks-eco``: fails on the listed rows (flat -4.9 ps at five CPRI inputs, utilization 57.57%, spread 49.6 ps
       at SS)
     - -4.9
     - -15.6
     - +7.0 (FF)
     - --
     - --
     - --

Records
-------

* ``size.rst``: cell counts at the first synthesis and the choice of ``BUTTERFLIES``.
* ``place-1.rst``: the first placement of both levels at 904 ps.
* ``route-1.rst``: the lane's routability, runs R1 to R7.
* ``signoff-lane-1.rst``: the first whole sign-off of the lane, run S1.
* ``route-2.rst``: both levels routed, runs R8 and R9.
* ``signoff-lane-2.rst``: the second whole sign-off of the lane, run S2.
* ``equiv-1.rst``: the attempts to prove the lane netlist equal to its RTL.
* ``rtl-check-1.rst``: the lane's ``rtl`` check, traced to the numbering of the stores' ``read_bank`` stages.
* ``signoff-lane-3.rst``: the third whole sign-off of the lane, run S3.
* ``signoff-top-1.rst``: the first whole sign-off of the top, run S4.
* ``route-3.rst``: both levels from the first sign-off fixes to RTL freeze, runs R10 to R14 and T1.
* ``freeze.rst``: RTL freeze, with the lane's area and outline, and the one RTL change after it with its
  equivalence runs.
* ``signoff-lane-4.rst``: the whole sign-off of the frozen lane, runs S5, S6 and S8.
* ``flat-1.rst``: flat timing across both levels, runs F1 and F2.
* ``signoff-top-2.rst``: the whole sign-off of the frozen top, run S7.
* ``equiv-2.rst``: the lane's equivalence proof passing, with the RTL's undefined values as don't-care.
* ``eco-lane-word.rst``: lane word bits 31 to 24 at the pins of all eight lane placements of the frozen top.
* ``eco-synth-1.rst``: synthesis of the noise threshold ECO, its cell count and the reserved area.
* ``eco-signoff-1.rst``: bench, coverage and mutants of the ECO lane, runs N1 and N2.
* ``bench-1.rst``: the top bench's commit timing runs and shorter cases, and the lane mutants that survive.
* ``bench-2.rst``: the top's extra run for a data readout behind a transform, and the top bench's run time, runs B1
  to B3.
* ``window-1.rst``: the CPRI window and the clock trees' insertion, layouts R15 and R16, run SL1.
* ``signoff-3.rst``: the clean-checkout sign-off of R16, runs C2, C3 and F3.
* ``eco-signoff-2.rst``: the ECO review's fixes, the ECO lane's function checks and the first bench of the top with
  ECO lanes, runs N3 and N4.
* ``eco-layout-1.rst``: the layout ECO of the noise threshold on the frozen lane and its sign-off timing, runs L1,
  L1s and L2, L2s.
* ``eco-synth-2.rst``: the ECO patch rebased and its two selects registered, runs eco-synth-2, N5 and N6.
* ``window-2.rst``: the data-store pairs on the strap pitch and the CPRI capture latency, runs R18, W1 to W7, SL3, R19
  and SL4.
* ``eco-layout-2.rst``: the layout ECO with registered selects on R19, its scan enable, select places, clock leaves and
  repair, runs L3 to L7 and their sign-off.
* ``signoff-4.rst``: the clean-checkout sign-off of R19, runs C4, C5 and F4.
* ``eco-rtl-3.rst``: the ECO patch rewritten as a local change, runs eco-synth-3, N7 to N11 and E13 to E15.
* ``eco-layout-3.rst``: the layout ECO as a local change on the frozen lane, runs L8 to L13.
* ``release-1.rst``: the release bars on the frozen design and the whole sign-off of the ECO, runs RL1, RL2, EW1, EW2,
  ET1 and ET2.
* ``eco-timing-1.rst``: the timing ECO on the routed ECO lane and the placement that keeps new cells off frozen wires,
  runs L14 to L17.
* ``eco-signoff-3.rst``: the whole sign-off of the ECO lane and of the top with ECO lanes, and flat timing with ECO
  lanes, runs ET3, EW4, EW5, ET5 and F5.
* ``release-2.rst``: release 1.0, its plan and the clean-checkout ``make signoff`` of the frozen design and the ECO,
  runs RL3 to RL6.
* ``mend-1.rst``: the RTL mends after release 1.0, the new layout of both levels and its sign-off, runs R20, L18,
  SL5 to SL7 and C6.
* ``mend-2.rst``: the mend of the promotion mark at a symbol start, layouts R21 and L19 with the ECO's closing
  stage, and run C7.
* ``eco-layout-4.rst``: the ECO lane laid out again with its own clock subtrees and frozen drivers sized in place,
  layout L20 by ``make`` from a clean clone, and run C8.
