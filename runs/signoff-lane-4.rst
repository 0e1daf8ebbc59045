Whole sign-off of the frozen lane
=================================

Run S5 (``signoff run signoff/fhgw_lane.toml --record -j 4``) on the R11 lane passed 23 checks and was stopped once the
lane's RTL changed. Its only failures were two stale rows: ``clocks`` and ``electrical`` now pass, so their pending
rows had to go, because sign-off fails a row under which nothing fails.

Run S6 took the R13 lane of the frozen RTL. Every check passed, ``rtl`` among them, and the run failed only on two more
stale rows::

    FAIL  rtl          7 of 8 items passed, 2358 s
            fail pending/*: nothing fails under the pending row fhgw_lane:rtl: remove the row
            note: not a full proof: 569 of 24870 compare points rest on 20000 random cycles
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row fhgw_lane:record: remove the row
            note: 13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fhgw_lane (not signed off): 27 passed; failed: rtl, record

Both rows were removed and run S8 repeated the whole run on the same layout, at 0c95186, in 46 minutes with four
cores::

    PASS  rtl          7 of 7 items passed, 2279 s
    PASS  drc          3 of 3 items passed, 2500 s
    PASS  mutants      2 of 2 items passed, 2733 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fhgw_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of S8 equal those of S6, which ``runs/signoff.csv`` holds.

.. list-table:: S6 figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup / hold slack
     - +21.2 ps (SS) / +10.1 ps (FF), both modes
   * - clock latency, skew, port skew, clock-pin slew at TT
     - 329 ps (SS), 36.4 ps, 16.4 ps, 38.4 ps
   * - cells at synthesis, placed cells, registers
     - 42,375, 54,121, 7,689
   * - cell area, macro area, core area, utilization
     - 7,723 um2, 15,449 um2, 41,006 um2, 57.0%
   * - power on the workload, IR drop
     - 88.7 mW, 0.28% (VDD)
   * - wire length, DRC beyond the stock rules
     - 573,439 um on M2 to M5, 0
   * - coverage, mutants
     - 98.9% lines, 97.0% branches, 27 of 30 and 15 of 20 caught
   * - DMRS symbol, last sample to first response beat
     - 24,439 cycles (at most 25,830)
