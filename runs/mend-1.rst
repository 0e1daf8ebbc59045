RTL mends after release 1.0 and the new layout of both levels, runs R20, L18, SL5 to SL7 and C6
==============================================================================================

Three faults were found in the RTL of the frozen design after release 1.0, and one setting of flat timing:

* In the lane, a symbol abandoned after its first kept sample (cut short by the next symbol start, or by lock loss)
  moved filling to the other half, so the next symbol met the half still held by the symbol before it and was
  dropped with an overrun. It also consumed the promotion mark, which was lost with it.
* At the top, a core reset cleared the bridge's answer register while the acknowledge of an access that the core
  had just decided was still in the ``pclk`` synchronizer, so the APB side ended that access with no error and data
  0 (a refused commit read as accepted).
* At the top, an accepted commit copied the APB-domain shadow registers up to 62 ``clk`` cycles after its request,
  and an APB reset in that time cleared them, so the lanes of a locked link got a table with no valid user.
* Flat timing read the top's constraints, which derated the lane memories by the 5% of every cell, where the lane's
  own analysis takes 10%.

The mends are in commits 152ab69 (lane ingest), 9b297d5 (APB bridge and slot table, 387 flops and one clock gate
more at the top) and 40c23f3 (the top's constraints derate the memories by 10% where they are linked). Each fault has
a run of the project's testbench that fails on the RTL of release 1.0 (9c1ca81) and passes on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Before the mend
     - After
   * - abandoned symbol, lane
     - ``+case=lane_abandon +burst=32`` (also on the ECO lane)
     - BENCH FAIL (21 errors): user 1's section rotated by -6 (descriptor ``fe806b4aa0c5`` against
       ``00006b42a0c5``), 2 of 13 sections missing, 1 overrun pulse
     - BENCH PASS, 13 sections, no overrun
   * - abandoned symbol, top
     - ``+case=top_overrun ... +lane_drops=11110000``
     - BENCH FAIL (4 errors): lanes 4 to 7 dropped 1 symbol each, expected 0
     - BENCH PASS
   * - answer at a core reset
     - ``+case=top_answer_reset +answer_reset=1``
     - BENCH FAIL (4 errors): COMMIT 27 and STATUS ended with ``pslverr`` 0 and data 0
     - BENCH PASS: the commit ends with ``pslverr`` at the fourth ``pclk`` edge, STATUS with 0x00000ff0
   * - commit at an APB reset
     - ``+case=top_apb_reset_commit``
     - BENCH FAIL (4 errors): lanes 0 to 3 sent nothing from slot 6
     - BENCH PASS

Each half of the lane mend alone was also run against ``lane_abandon``: the half fix alone fails on the promotion
mark (19 errors), and the mark alone fails on the overrun (2 errors). The lane case takes the place of
``lane_lock_loss`` in both lane run lists and keeps its lock-loss symbols, because each list already holds the twelve
runs that the sign-off command allows.

Layout
------

The mends change both netlists, so both levels were laid out again by the committed flow, unchanged (layout R20),
and the ECO's layout ECO and timing ECO ran on the new frozen lane, unchanged too (layout L18). No script or patch
of an earlier ECO became unneeded. The router's own figures:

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
     - 493 tracks over, 0.4% of the die above capacity
     - 0
   * - R20 top
     - +17.4 ps
     - +9.5 ps
     - 2,755 tracks over, 0.1% of the die above capacity
     - 0
   * - L18, after three timing rounds on sign-off's extraction
     - +4.9 ps (round 3)
     - +9.8 ps
     - --
     - 0

The sign-off command's timing alone on these layouts (SL5 to SL7, ``--only slack,electrical,clocks``) gave setup
+10.5 ps and hold +14.9 ps in the lane (R20), +13.3 ps and +9.4 ps at the top, and +5.9 ps and +9.8 ps in the
ECO lane (L18), whose clocks check stays open on the listed clock slew at TT (76.3 ps against 60 ps at 9 pins, 71.8
ps at 12 on L17).

Run C6
------

``make signoff`` in a fresh clone at 2196c7d with an empty build folder, from 03:05 UTC. The frozen runs were given
``--release --record`` and the sign-off command refused both at once ("CI and releases compare figures with the
record"), so the frozen lane and top ran again as whole runs with ``--record`` (lane ``-j 6``, then top ``-j 8``),
followed by ``make checks``, while the ECO's chain went on as ``make signoff`` runs it. The routed DEFs have the MD5
sums of the trial build (lane ``87259c71...``, top ``d4a4dc10...``). A CI rehearsal ran beside it for its first 32
minutes.

Verdicts, from each run's log (GNU time's wall time and peak resident size)::

    SIGNOFF PASS fhgw_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fhgw_lane_eco (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt,
      levels, faults, record

The two top runs had not ended at 06:40 UTC, two hours after they started: ``fhgw_top`` had passed 20 checks (lock, size, design,
structure, equivalence, rtl, bench, coverage, placement, gate simulation, crossings, mutants, LVS, grid, macros,
power, electrical, parasitics, corners and slack) and ``fhgw_top_eco`` 24, with none failed, and both were in DRC,
with ``ir``, ``routing``, ``levels`` and ``record`` still to come (and ``constrained``, ``exceptions``, ``clocks``
and ``sdc`` at the frozen top). The top is therefore not signed off again. The top's ``ir`` stage had written 0.30%
of static drop, and the ECO top's power counted each lane with the 95.21 mW of its own run.

.. list-table:: C6 figures
   :header-rows: 1

   * - Figure
     - Lane (R20)
     - ECO lane (L18)
   * - setup and hold slack, ``func``
     - +10.5 ps at SS, +14.9 ps at FF
     - +5.9 ps, +9.8 ps
   * - clock latency, skew, port skew at SS
     - 260 ps, 25.1 ps, 12.1 ps
     - 293 ps, 103.8 ps, 35.0 ps
   * - cells at synthesis, cell area
     - 42,333, 7,790.8 um2
     - 62,013 (edited netlist), 9,164.6 um2
   * - power, IR drop
     - 89.06 mW, 0.23%
     - 95.21 mW, 0.37%
   * - DRC
     - 0 in 97 of 484 windows
     - 0 in 97 of 484 windows
   * - coverage, lines and branches
     - 98.9%, 97.6%
     - 99.1%, 97.6%
   * - mutants killed, whole draw and control logic
     - 90%, 80%
     - 93.3%, 80%
   * - wall time, peak memory
     - 57 min, 8.5 GB
     - 58 min, 11.9 GB

The project's checks were run in the same clone once the top runs had written their parasitics (``make checks`` and
``make checks-eco``, about 10 minutes each). ``make checks`` passes every check:

* scan shift through all 8 lane chains and all 18 top chains, and no control output unknown after reset (lane 2,425
  samples, top 3,477);
* lane utilization 54.05%, outline 211.68 um square, pin sides, channels 9.94 um, SLVT 1.2% (lane), 1.6% (top)
  and 1.2% (chip);
* clock trees at SS: lane 25.8 ps of skew, top 28.7 ps, the 132 CPRI capture flops 35.8 to 40.3 ps early (limit 45),
  each placement's registers within 11.8 ps of the top's mean;
* flat timing: +10.4 ps of setup at SS and +9.4 ps of hold at FF in ``func``, shift mode met, every path inside and
  across the eight placements met.

``make checks-eco`` fails on its listed rows: the ECO lane's utilization (57.24%), its clock spread (111.0 ps at SS,
73.4 ps at FF), placement ``u_lane6`` standing 46.8 ps after the top's mean at SS (limit 45, newly over, under the
clock spread's row), and flat setup at SS of -16.3 ps (607.4 ps in all) at the inputs ``cpri1_hfs`` and
``axis_tready``, against -10.7 ps at the CPRI inputs with L17 lanes. Every other check passes, the scan shift
through all ECO lane and top chains among them.

.. list-table:: Before and after the mends
   :header-rows: 1

   * - Figure
     - Before (RL4: R19, L17)
     - After (C6: R20, L18)
   * - lane setup, hold (FF)
     - +22.0 ps, +12.3 ps
     - +10.5 ps, +14.9 ps
   * - top setup, hold (FF)
     - +16.5 ps, +12.3 ps
     - +13.3 ps, +9.4 ps (SL7)
   * - flat setup, hold (FF)
     - +14.0 ps, +12.3 ps
     - +10.4 ps, +9.4 ps
   * - ECO lane setup, hold (FF)
     - +6.8 ps, +9.2 ps
     - +5.9 ps, +9.8 ps
   * - flat setup with ECO lanes
     - -10.7 ps
     - -16.3 ps
   * - lane cells at synthesis, top cells
     - 42,549, 22,356
     - 42,333, 23,476
   * - lane power
     - 89.26 mW
     - 89.06 mW

The top bench's runs took 74 s (13 runs) at the frozen top and 63 s (11 runs) at the ECO top, beside other sign-off
runs, over the command's 40 s note; they are listed as ``top_bench_time``.

Open and unchecked
------------------

* The ECO lane's clock slew at TT (76.3 ps at 9 pins), its utilization and clock spread, and flat setup with ECO lanes
  stay listed in ``signoff/pending`` with C6's figures.
* Neither top run of C6 ended, so ``fhgw_top`` and ``fhgw_top_eco`` have no verdict on the mended design, and their
  rows of ``runs/signoff.csv`` are those of RL4.
* The frozen configurations were not run against the release bars after C6 had written their records.
* Lane mutant 30 (``rtl/lane/fft_engine.sv:184``, ``!dit_pass`` stuck at 1) survives and is new in the draw. It
  moves the peak registers only in the back transform's last stage, after the window has used them and before the
  next clear; this is argued from the RTL, not proven, and no test was added.
* The bridge's new rule that an access cut by an APB reset is finished without an acknowledge has no run of its own,
  because it needs a commit decided at its 62-cycle bound while a reset of exactly three ``pclk`` cycles lets a new
  request in.
* A commit word that promotes at once and reaches a lane one cycle after a symbol start that the lane takes loses
  the promotion mark: that symbol carries the old table but consumes the mark. A case built outside the tree shows
  user 1 sent rotated by -9 where the model sends it unrotated. At the top such a promotion comes only with a
  relock rewrite, while the held delays are mostly clear. It is not the abandoned-symbol fault and was not mended
  here. It is mended in ``mend-2.rst``.
* A symbol abandoned by lock loss passes its mark on in the RTL and the model, but no lane run shows it, because the
  model has no engine timing to place a DMRS peak search after the relock.
