The promotion mark at a symbol start, layouts R21 and L19, run C7
==================================================================

One fault of the lane was left after the first mends (``mend-1.rst``). A commit word that promotes at once and
reaches a lane one cycle after a symbol start meets that start inside ``lane_ingest``, because the table logic takes
the start from the first input stage and ingest from the second. The start branch cleared ``promoted_late`` while
``promote`` set ``promoted``. The symbol of that start keeps the old table, yet its first kept sample consumed the
mark, so the next symbol, the first with the new table, went unmarked and a user that the new table does not mark as
continuing kept its old delay.

The mend (8a8a9b0) sets ``promoted_late`` from ``promote`` in the start branch. The other events that can meet a
promotion in ``lane_ingest`` were worked through the RTL: a first kept sample and an acceptance set the mark through
``promoted_late`` or ``promote``, a drop at the first kept sample never clears it, and an abandon by a start or by
lock loss returns the abandoned symbol's mark. A bounded model check built outside the tree agrees: with the ingest
constants cut to a 2-sample prefix and 8 kept samples, a free promote, start, lock, ready and half-free, and a write
slot every other cycle, it asserts at each stored symbol that the mark is set exactly when the symbol's table differs
from the last stored symbol's. It passes to depth 64 on the mended RTL and fails at step 24 on the RTL before it.

Test
----

``lane_dmrs_basic`` gains slot 4 with the case of the fault. The testbench now pays the idle cycles after a sample
before its next line, and an ``i`` line writes a table word in the first of them, so the commit word reaches the lane
in the cycle after the first sample of data symbol 3 at the nominal pace. Every other case keeps its cycle timing,
and the bench fails when an ``i`` line finds no idle cycle (seen with ``+pace=1``).

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After
   * - ``+case=lane_dmrs_basic``
     - BENCH FAIL (25 errors): section 9, user 1 of symbol 4, has descriptor ``0203c32a842a`` (bit 19 set, delay 8)
       against ``0003c322842a``
     - BENCH PASS, 10 sections; the twelve runs of both lane benches pass

Layout
------

The mend changes the lane netlist, so both levels were laid out again by the committed flow, unchanged (layout R21),
and the layout ECO ran on the new frozen lane (layout L19). The router's figures:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at FF
     - Global route
     - Router DRC
   * - R20 lane
     - +5.6 ps
     - +15.6 ps
     - 519 tracks over
     - 0
   * - R21 lane
     - +17.1 ps
     - +10.8 ps
     - 2,182 tracks over
     - 0
   * - R21 top
     - +21.6 ps
     - +11.7 ps
     - 3,183 tracks over
     - 0

R21's lane met everything, but its wires are far denser than R20's, and the layout ECO, unchanged since L18,
struggled on it:

* The first splice left 78 markers. The held nets within 1 um of them were routed again, and after 46.6 minutes 4
  markers were left, with 1,216 held nets routed again (158 nets and 2.9 minutes on R20).
* The timing rounds read setup -62.2 ps, -57.4 ps and -2.9 ps at SS on sign-off's extraction before rounds 1, 2 and
  3, with up to 25 pins over the slew limit. The worst paths ran through frozen nets that the splices had routed
  again on detours: ``net463``, for one, grew from 18.6 fF of wire to 43.5 fF, and the cell that it drives from 82 ps
  to 218 ps.
* Round 3 left 12 markers on 6 nets, which the splice's own count had put at 1, and the lane's final extraction
  refused the layout (RCX-0577, five nets touching another net's metal).

Two ways to close the route were tried and set aside. Routing the 6 nets again against every other wire held gave
the same short between ``_34678_`` and ``net8558`` on M4 each time, and releasing the held nets near the markers
grew them to 2,351 and then 4,503. Letting the router go on from the wires as they were, none held, closed all 12
markers in one call of 32 minutes on 6 threads, with the count swinging between 2 and 176 on the way. That session
was made a stage of the ECO (``eco/lane_eco_close.tcl``, 9718431), which fails when markers stay after six calls
(seen with no call allowed: "12 markers stay after 0 calls"). This run took the DEF of that session as the stage's
output, because the committed stage has the same commands and threads, and did not route it a second time.

After closing, the router's own extraction reads setup -20.1 ps at SS and hold +9.4 ps at FF, and sign-off's slack
check passes on sign-off's extraction. Sign-off's frozen check finds 9 frozen cells moved by up to 1.6 um: the timing
ECO sized up drivers over the slew limit and legalized them, and on R21 the larger masters did not fit in place. The
row ``fhgw_lane_eco:frozen:placement`` lists it.

The splice's marker count reads only boxes written as ``(x, y)``, and the router writes some, opens among them, as
``( x, y )``. The splice can therefore stop with a marker that it does not count, as round 3 did with an open on a
new net. The closing stage counts every marker. The splice itself was not changed, since that reroutes the whole
ECO.

Run C7
------

Whole sign-off runs with ``--record`` in a fresh clone with an empty build folder, started as each level's views and
the run that it reads were ready rather than by ``make signoff``, so that the lane's run could start while the top was
laid out. Both levels were built at 8a8a9b0. The frozen runs ran at b4c97f2, which adds the test and the documents,
and the ECO runs at 1e1a7d5, which adds the closing stage, the ECO's ``[frozen]`` table and its pending row. The
routed DEFs have the MD5 sums ``faa2c8c4...`` (lane) and ``2797a649...`` (top). Two builds raced at first: a make of
the top and one of the ECO, started together, both rewrote the lane's floorplan stamp, and the top's stopped. Its
stamp's content had not changed, and the top's make was started again.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
     - Wall time, peak memory
   * - ``fhgw_lane``
     - SIGNOFF PASS, 28 checks
     - +23.2 ps, +10.5 ps
     - 55 min, 8.7 GB
   * - ``fhgw_top``
     - SIGNOFF PASS, 29 checks
     - +14.2 ps, +11.6 ps
     - 2 h 21 min, 16.5 GB
   * - ``fhgw_lane_eco``
     - SIGNOFF OPEN on frozen and clocks (both listed), 27 checks pass
     - +1.5 ps, +9.6 ps
     - 52 min, 11.1 GB
   * - ``fhgw_top_eco``
     - SIGNOFF OPEN on levels (its lanes), 28 checks pass
     - +14.2 ps, +11.6 ps
     - 2 h 24 min, 17.8 GB

Verdicts, from each run's log::

    SIGNOFF PASS fhgw_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fhgw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN fhgw_lane_eco (not signed off): 27 passed; open: frozen, clocks; not applicable: antenna, rebuilt,
      levels, faults, record
    SIGNOFF OPEN fhgw_top_eco (not signed off): 28 passed; open: levels; not applicable: frozen, antenna,
      rebuilt, faults, record

The ECO lane's clocks check reads a slew of 94.9 ps at TT at 25 flops of the change, the worst at
``u_noise_port_west.data[108]``, and its frozen check the 9 moved cells. Its coverage is 99.1% of lines and 97.6% of
branches, and its mutants score 93.3% and 80%, with survivors 1, 16, 90, 99, 105 and 106. The frozen lane's survivors
are 1, 14 and 30, all listed before. The top with ECO lanes counted each lane with the 95.54 mW of the ECO lane's own
run, which had ended before its power check.

``make checks`` passes every check on the frozen build: scan shift through all 8 lane and 18 top chains, no control
output unknown after reset, utilization 54.43%, outline, pin sides, channels 9.94 um, SLVT 1.3%, 1.4% and 1.3%, clock
trees (lane 29.5 ps, top 24.3 ps, the CPRI capture flops 20.7 to 23.7 ps early, each placement within 16.1 ps of the
top's mean at SS), and flat timing at +15.3 ps of setup at SS and +10.4 ps of hold at FF with every path inside and
across the placements met.

``make checks-eco`` fails on its listed rows: utilization 57.64%, the ECO lane's clock spread (122.7 ps at SS, 92.7
ps at FF; every placement now within 35.8 ps of the top's mean), and flat setup at SS of -2.0 ps at ``cpri0_data[33]``
and -0.5 ps at ``cpri1_data[29]``. Every other check passes, the scan shift through all ECO lane and top chains among
them. A first run of it started before the top's run with ECO lanes had written its parasitics and read the top's
clock 300 ps late, so it was set aside and run again.

.. list-table:: The listed targets against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (RL4: R19, L17)
     - C6 (R20, L18)
     - C7 (R21, L19)
   * - ECO lane clock slew at TT (limit 60 ps)
     - 71.8 ps at 12 flops
     - 76.3 ps at 9
     - 94.9 ps at 25, worse
   * - flat setup with ECO lanes
     - -10.7 ps
     - -16.3 ps
     - -2.0 ps, better
   * - ECO lane utilization (target 54%)
     - 57.18%
     - 57.24%
     - 57.64%, worse
   * - ECO lane register spread at SS (limit 45 ps)
     - 116.6 ps
     - 111.0 ps, ``u_lane6`` 46.8 ps after the top's mean
     - 122.7 ps, every placement within 35.8 ps
   * - ECO lane setup, hold
     - +6.8 ps, +9.2 ps
     - +5.9 ps, +9.8 ps
     - +1.5 ps, +9.6 ps
   * - frozen lane setup, hold; top setup, hold
     - +22.0, +12.3; +16.5, +12.3 ps
     - +10.5, +14.9; +13.3, +9.4 ps
     - +23.2, +10.5; +14.2, +11.6 ps

Three targets stay past release 1.0's figures. The cause found is R21's denser wires, which the layout ECO must route
around: the splices rerouted 1,216 held nets against 158 on R20, and the cell area of the ECO lane grew from 9,165 to
9,336 um2. How the slew and spread follow from the placement of the request stages on R21 was not traced leaf by
leaf. The slew row has had three attempts (L14, L16, L17), and splitting a leaf's cluster,
the fix that remains, was not tried here. Each stays in ``signoff/pending`` with C7's figure.

Open and unchecked
------------------

* The ECO lane is OPEN on its clock slew at TT and on the 9 frozen cells that its timing ECO moved, and the ECO's
  utilization, clock spread and flat setup at two CPRI inputs stay listed.
* The closing stage's DEF in C7 came from a session with the stage's commands, not from the committed stage, and
  that session was not repeated to show that the stage gives the same DEF.
* The splice's marker count misses boxes written with spaces, opens among them. It was not changed.
* No release-bar run was made of the mended design.
* The top bench's runs took 65 s (13 runs) and 67 s (11 runs), each beside another sign-off run, against the 40 s
  note, and stay listed.
* The ECO lane's survivors 99, 105 and 106 were not traced to a test in this run.
