Whole sign-off of the frozen top
================================

Run S7 (``signoff run signoff/fhgw_top.toml --record -j 4``) took the R14 top of the frozen RTL with the R13 lane's
views, and ran 2 h 43 min while the lane's runs S6 and S8, the CI rehearsal and a clean-checkout build shared the
machine. Twenty-seven checks passed, among them every check that failed in S4: ``gatesim``, ``lvs``, ``crossings``,
``electrical`` and ``slack``. Two failed::

    FAIL  drc          3 of 4 items passed, 9678 s
            fail rule/M6.W.2: 6707 of 'Max. vertical width of M6 : 640nm' at (733.08, 238.30) in fhgw_top, ...
            note: the deck ran on 828 of the die's 4136 windows; --seed draws others
    FAIL  levels       0 of 1 items passed
            fail fhgw_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL fhgw_top (not signed off): 27 passed; failed: drc, levels

.. list-table:: S7 figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup / hold slack, func
     - +1.4 ps (SS) / +0.15 ps (FF), both at the CPRI inputs' side of the window
   * - setup / hold slack, shift
     - +465.7 ps (SS) / +0.15 ps (FF)
   * - clock latency, skew, port skew, clock-pin slew at TT
     - 712 ps (SS), 47.4 ps, 28.1 ps, 36.4 ps
   * - cells at synthesis, placed cells of the top's own
     - 22,392, 38,261
   * - cell area, utilization with the lanes
     - 5,574 um2, 86.4%
   * - wire length
     - 757,117 um, 168,244 um of it on M6 and 92,983 um on M7
   * - coverage, mutants
     - 98.6% lines, 96.2% branches, 28 of 30 and 17 of 20 caught
   * - symbol, last CPRI word to last AXI4-Stream beat
     - 38,440 cycles (at most 39,456)

* ``levels``: the lane's run S8 started after S7 and emptied the lane's sign-off folder, so S7 found no lane run that
  had judged the lane's GDS. Once S8 had passed, ``signoff run --only levels`` on the same files passed (1 of 1).
  For the same reason S7's ``power`` counted the top's own 13.5 mW without the lanes. A run of ``power`` and ``ir``
  alone (``--only power,ir --record``), with S8's report in place, counted each lane with the 88.72 mW of its own run:
  723.3 mW in all, and an IR drop of 0.27% on VDD and 0.30% on VSS against the top's 2.0%. It renewed the power
  figure in ``runs/signoff.csv``.
* ``drc``: every marker is an M6 landing of the power grid's M5-to-M8 via stacks. The connect between the M5 straps
  and the 1.6 um M8 straps uses arrays of 20 rows of V5 and V6 cuts, so each M6 landing is 1.6 um tall against the
  deck's 0.64 um (cells ``VIA_VIA56_20_1_80_80`` and ``VIA_via6_7_120_1600_20_1_80_80``, about 28,000 stacks over the
  die, over the spine and over the lanes alike). S4 had shown the same rule (7,455 markers), hidden among the
  markers of the misplaced lanes. The fix is to limit those connects to the rows that fit in 0.64 um, which needs the
  top's grid built again and a new whole run of the top; it is listed in ``signoff/pending``.

The CPRI window held at sign-off: hold at FF passed by 0.15 ps and setup at SS by 1.4 ps, after the flow's second
repair pass. Flat timing on S7's parasitics is run F2 (``flat-1.rst``).
