Third whole sign-off of the lane
================================

``signoff run signoff/fhgw_lane.toml -j 4`` on the R10 database took 53 minutes. It passed 27 checks, among them
``clocks`` and ``electrical``, which had failed in S2, so the memories' own clock leaves and the output buffers
are confirmed. Two checks stayed open, both listed in ``signoff/pending``:

::

    PASS  slack        36 of 36 items passed      setup_slack_ns=0.010256 hold_slack_ns=0.010419
    PASS  clocks       10 of 10 items passed      clock_slew_ps=44.702
    PASS  drc          3 of 3 items passed        drc_violations=0
    open  rtl          275 of 7697 registers' next states differ from the RTL: u_engine.g_unit[0].u_butterfly.u_imag[0][0], ...
    open  record       runs/signoff.csv has no row for fhgw_lane

.. list-table:: S3 figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup / hold slack
     - +10.3 ps (SS) / +10.4 ps (FF)
   * - clock latency, skew, port skew
     - 364 ps (SS), 36.7 ps, 13.8 ps
   * - clock-pin slew at TT
     - 44.7 ps
   * - cell area, macro area, core area
     - 7,737 um2, 15,449 um2, 40,897 um2 (57.2%)
   * - power on the workload, IR drop
     - 88.2 mW, 0.26% (VDD)
   * - coverage, mutants
     - 98.9% lines, 97.0% branches, 27 of 30 and 15 of 20 caught

The ``rtl`` check's folder lists 275 registers as differing, all in the first stage after the memories' read data
(the butterflies' inputs ``u_real[0]``, ``u_imag[0]``, ``v_real``, ``v_imag``, ``w_cos``, ``w_sin``, the stores'
``read_bank`` and the rotator's ``phase_cos``, ``phase_sin`` and ``response_beat``), 565 as undecided (the
multipliers, which rest on the check's random runs) and 39 RTL registers as having no partner: the low bytes of the
partial products ``real_low[7:0]`` and ``imag_low[7:0]``, which never carry into the rounded sums, so synthesis
removed them as unread. The cause of the differing registers was not yet found when this record was written.
