First whole sign-off of the top
===============================

``signoff run signoff/fhgw_top.toml -j 4`` on the R10 database ran alone for 1 h 50 min and used under 15 GB.
Twenty-two checks passed, among them ``rtl``, ``equiv``, ``bench``, ``coverage`` (98.5% lines, 95.9% branches),
``mutants`` (28 of 30, 16 of 20), ``clocks``, ``ir`` (0.25% on VDD) and ``power`` (718.8 mW with the eight lanes). ``levels`` was open, because the lane's own
run was, ``record`` had no row yet, and six checks failed:

::

    FAIL  gatesim      0 of 10 items passed
            fail synth/case=top_workload: fails from seed2, seed3, ones: %Error: fft_engine.sv:223: Assertion failed in fhgw_top_tb.dut.u_u_lane0.u_engine
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 8 cells differ between the GDS and the database: u_lane4 (fhgw_lane) is not at its place in the GDS, ...
    FAIL  drc          (the same gds/cells failure, and 35,683 markers near the misplaced lanes, on 1,166 of 5,829 windows)
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 439 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset.u_second (pclk), ...
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[1], apb_paddr[3], apb_penable
    FAIL  slack        40 of 42 items passed      setup_slack_ns=0.027869
            fail hold/func/FF: -0.007466 ns (at least 0), cpri1_data[7] to g_link[1].u_deframer.word_data[7]$_SDFF_PP0_/D; 47 of 13692 endpoints miss, by 0.1355 ns in all
            fail hold/shift/FF: -0.007325 ns, same path

Causes and fixes:

* ``gatesim``: the top's gate-level runs simulate the lane from its RTL. From a random power-up, a clock edge at
  time zero met a reset synchronizer output that started high, so the engine's twiddle assertion judged state that
  no reset had set. The RTL's assertions are now disabled at time zero. A rebuilt top gate-level bench then passed
  ``top_workload`` from three random starts (BENCH PASS each).
* ``lvs`` and ``drc``: KLayout read the lane's LEF by a relative path, which it takes from the DEF's folder, found
  none and made an empty cell, so the mirrored lanes were placed from an empty outline. The stream now takes the
  lane's LEF and GDS by full path and stops when one is missing.
* ``crossings``: the APB handshake synchronizers, the two resets and the data they qualify are now listed under
  ``[[crossing]]`` with their schemes and reasons.
* ``electrical``: setup repair had removed four input buffers. Port buffers are now kept through repair.
* ``slack``: the flow measured +12.1 ps on the failing hold path at FF, sign-off -7.5 ps. Sign-off's extraction
  counts via resistance, which the flow's did not, so each stage of the deep clock branch to the deframers was
  slower there (leaf at 471.8 ps against 448.0 ps). The flow now sets the platform's via resistances before
  extraction (R11). A 12 ps hold margin across the whole top had been tried before and broke setup (-25 ps at SS).
