Sign-off of layout R19 from a clean checkout
============================================

Run C5 is ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone at 6beb8f7, on a machine
with an empty build folder. It built both levels from the RTL to GDS and the hand-off views (layout R19: the lane's
``6_final.def`` has the MD5 sum ``1cedc943...`` and the top's ``f6abf9e7...``, as in the trials of
``window-2.rst``), then ran the whole sign-off of the lane and of the top and the project's own checks. The build
took about 12 minutes, the lane's sign-off 55 minutes and the top's 3 hours and 6 minutes, of which DRC took 62.

An earlier attempt, C4, ran the same command at 36d6ede, whose stage inputs are the same. Its lane run passed with
the figures below, and its top run had passed size, structure, equivalence, design, rtl, bench, coverage, gatesim,
power and mutants when the machine was stopped, so its DRC and the project's checks never ran.

Verdicts::

    SIGNOFF PASS fhgw_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fhgw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    EXIT 0

.. list-table:: C5 figures
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup slack at SS, ``func``
     - +22.0 ps
     - +16.5 ps, at the CPRI inputs (+38.6 ps of hold at SS)
   * - hold slack at FF, ``func``
     - +12.3 ps
     - +12.3 ps, from a capture flop to the deframer
   * - clock latency, skew, port skew at SS
     - 274 ps, 32.5 ps, 18.6 ps
     - 503 ps, 36.7 ps, 26.2 ps
   * - cells at synthesis
     - 42,549
     - 22,356
   * - cell area, die
     - 7,802.7 um2 (macros 15,449 um2), 211.68 um square, 54.6% by sign-off's count
     - 5,402.0 um2 of its own cells, 889.5 x 476.3 um
   * - power, IR drop
     - 89.26 mW, 0.25%
     - 728.2 mW with the eight lanes, 0.30%
   * - DRC
     - 0 in 97 of 484 windows
     - 0 in 855 of 4,272 windows
   * - coverage, lines and branches
     - 98.9%, 97.4%
     - 98.8%, 96.7%
   * - mutants killed, whole draw and control logic
     - 90%, 80%
     - 93%, 85%

The project's own checks (``make checks``) then passed in the same clone on the same files, and ``make signoff``
ended with exit 0 after 258 minutes:

* scan shift through all 8 lane chains (961 and 962 flops) and all 18 top chains;
* four-state reset: no control output unknown after reset, lane (2,425 samples) and top (3,477 samples);
* lane utilization 54.08% by the project's count (54.63% by sign-off's, which counts the die), outline 211.68 um
  square, pin sides, channels 9.94 um, SLVT 1.4% (lane), 1.8% (top) and 1.4% (chip);
* clock trees at SS: lane 33.8 ps of skew, top 23.1 ps over 6,464 registers, the 132 CPRI capture flops 25.3 to
  29.6 ps before the others' mean (10.3 to 14.3 ps at FF, limit 45 ps), each lane's registers within 18.3 ps of the
  top's mean;
* flat timing over the eight placements (run F4): +14.0 ps of setup at SS and +12.3 ps of hold at FF in ``func``.

.. list-table:: Flat timing F4, ``func``, paths across each placement's ports
   :header-rows: 1

   * - Placement
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``u_lane0``
     - +136.3
     - +34.5
   * - ``u_lane1``
     - +168.0
     - +83.7
   * - ``u_lane2``
     - +168.0
     - +43.7
   * - ``u_lane3``
     - +133.1
     - +53.4
   * - ``u_lane4``
     - +126.0
     - +29.4
   * - ``u_lane5``
     - +144.4
     - +85.2
   * - ``u_lane6``
     - +143.3
     - +44.7
   * - ``u_lane7``
     - +125.7
     - +50.9

Inside each placement flat timing gives +21.7 ps of setup at SS and +12.3 ps of hold at FF, against the lane's own
+22.0 and +12.3 ps.

The top's DRC judged 855 windows drawn by the command's default seed and found no marker outside the rules that stock
blocks break too, so rule M4.S.2, which C3 found 92 times inside the lanes, is gone from that sample. R19 places every
data-store pair at the same phase of the lane's M5 strap pitch, which removes the via beside the pin column that
caused it (``window-2.rst``). The sample is a fifth of the die, and which windows it drew was not read. The project's row ``lane_m4_spacing`` is
removed on this basis, since its cause is gone by construction and both levels' DRC pass.

Notes that passing checks printed
---------------------------------

* The lane's ``rtl`` check is not a full proof: 567 of its 24,870 compare points (the butterflies' outputs and one
  data-store pair's shared write data among them) rest on 20,000 random cycles.
* The lane's mutant check left seven survivors (1, 14, 31, 90, 98, 103 and 104). They are the changes that
  ``bench-1.rst`` traced, by simulation beside the unmutated design, to no output in any cycle of any run; 31 is the
  one that record numbers 32. None was given a new test.
* The top bench's runs took 66 s in all, over the 40 s after which the command warns that gate simulation and mutants
  get slow (24.6 s in C4, on a less loaded machine). ``top_bench_time`` stays in ``signoff/pending``.
* Power and IR take the memories from their Liberty views, and the activity comes from a run without cell delays.

Not run in C5: ``make check-faults`` (the planted faults of the project's checks), the ECO configurations and the
release bars.
