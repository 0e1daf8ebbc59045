Sign-off of the closed layouts from a clean checkout
====================================================

Run C3 is ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone. The clone was made at
43783a4 and built both levels from an empty build folder to GDS and the hand-off views (layout R16); its DEFs equal
the main build's byte for byte (md5 83a9804e... for the lane, 764de49a... for the top). It was then brought to b2aaed0,
whose changes touch no stage's inputs (pictures, docs, the ECO's cases and the make target's record option), so no
stage was redone, and the sign-off runs and the project's checks ran there.

A first attempt, C2, ran the same build at 43783a4 without ``--record``. The lane's whole run passed every check but
``record``, which held the new outline against the figures of the old one::

    FAIL  record       13 of 15 items passed, 0 s
            fail core_area_um2: 42998, recorded as 41006 (within 820)
            fail die_area_um2: 44808, recorded as 42774 (within 855)
    SIGNOFF FAIL fhgw_lane (not signed off): 27 passed; failed: record

C2's top run was stopped, and C3 renewed ``runs/signoff.csv`` from its own figures, as the sign-off command asks after
a change that moves them.

Verdicts::

    SIGNOFF PASS fhgw_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  drc          2 of 3 items passed
            fail rule/M4.S.2: 92 of 'Min. horizontal spacing between M4 : 40nm' at (522.42, 413.69) in fhgw_top, ...
            note: the deck ran on 855 of the die's 4272 windows; --seed draws others
    SIGNOFF OPEN fhgw_top (not signed off): 27 passed; open: drc

.. list-table:: C3 figures
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup slack at SS, ``func``
     - +11.9 ps
     - +16.4 ps, at the CPRI inputs
   * - hold slack at FF, ``func``
     - +10.6 ps
     - +8.3 ps, at the CPRI inputs
   * - cells at synthesis
     - 42,549
     - 22,421
   * - cell area, die
     - 7,657.7 um2 (macros 15,449 um2), 211.68 um square
     - 5,271.7 um2 of its own cells, 889.5 x 476.3 um
   * - power, IR drop
     - 88.45 mW, 0.30%
     - 722.3 mW with the eight lanes, 0.33%
   * - DRC
     - 0
     - 92 markers of M4.S.2 in 855 windows

The project's own checks (``make checks``) passed in the same clone on the same files:

* scan shift through all 8 lane chains and all 18 top chains;
* four-state reset: no control output unknown after reset, lane (2,425 samples) and top (3,477 samples);
* lane utilization 53.74%, outline 211.68 um square, pin sides, channels 9.94 um, SLVT 1.2% (lane), 2.2% (top) and
  1.3% (chip);
* clock trees at SS: lane 37.0 ps of skew, top 20.8 ps over 6,464 registers, the 132 CPRI capture flops 28.8 to
  38.2 ps before the others' mean (limit 45 ps), each lane's registers within 17.5 ps of the top's mean;
* flat timing over the eight placements (run F3): +11.8 ps of setup at SS and +9.1 ps of hold at FF in ``func``.

The top's DRC no longer shows rule M6.W.2: the grid's M5-to-M8 stacks keep eight rows of cuts. It found a rule that
no earlier run showed, M4.S.2, in 92 markers. Each is a 12 nm edge at the east pin column of data-store pair 1's west
macro, 72.58 um from the lane's west edge, in the placements whose windows the deck drew; the memory grid's M4-to-M5
vias sit beside the macro's M4 pins there. The other three pairs, at other phases of the lane's 2.7 um M5 strap pitch,
show none, and in layout R13, where pair 1 stood 1.6 um further west, S7's 828 windows showed none. The lane's own run
judged a sample of its windows that held none of these spots and passed, so the lane carries the markers too. The fix is
not built: it needs the pairs placed at the first pair's phase of the strap pitch, and both levels built and signed
again, which did not fit this run. It stands in ``signoff/pending`` (``fhgw_top:drc`` and ``lane_m4_spacing``).

The top's other figures: CPRI setup +16.4 ps at SS and hold +8.3 ps at FF, clock latency 509 ps, port skew 34.6 ps,
coverage 98.8% of lines and 96.7% of branches, mutants 90% and 85%.

Not run in C3: ``make check-faults`` (the planted faults of the project's checks), and the ECO configurations.

After C3: the cause and a fix
-----------------------------

In C3's lane GDS, an own KLayout probe of M4 shapes facing each other across x found 34 such gaps under 40 nm, all at
x = 72.71 to 72.75 um. There the lane's VDD strap on M5 runs 0.11 um inside the pin column of pair 1's west macro
(straps at 2.46 + 2.7 k um), so the memory grid's M4-to-M5 via lands at x = 72.608 to 72.712 um and the router's wire
to the signal pin beside it starts at 72.748 um, 36 nm away. The other pairs' pin columns lie 0.22 um from their
straps. Trial layout R17 (commit 0c12e6a) placed each data-store pair a whole number of strap pitches east of the
first (pair 1 from x = 56.05 to 53.46 um, pair 2 from 109.94 to 107.46 um, pair 3 from 163.84 to 161.46 um). The same
probe found no such gap in R17's lane GDS nor in the top's GDS with the lanes merged, and the sign-off command's slack
and electrical checks alone passed (run SL2: lane +22.0 ps of setup and +12.3 ps of hold, top +20.2 ps of setup at the
CPRI inputs and +9.4 ps of hold). But its rebuilt top tree put the 132 early CPRI flops 42.8 to 50.1 ps before the
others' mean at SS, over the 45 ps that port registers may lie from it, and the project's clock-tree check failed::

    FAIL SS clk: 132 registers clocked early on purpose, 42.8 to 50.1 ps before the others' mean, limit 45 ps

R17 was therefore taken back (the flow builds R16 again, as C3 judged it). The pair placement needs the early flops'
latency set with more margin to the port-skew limit, and both levels signed again; the DRC rows stay in
``signoff/pending``.
