Bench, coverage and mutants of the ECO lane
===========================================

The patched lane of the noise threshold ECO (``eco/noise_threshold.patch`` at 82a96e5, copied and patched by
``make eco-rtl``) was run against its own sign-off configuration, ``signoff/fhgw_lane_eco.toml``, which takes the
frozen lane's limits and ``eco/fhgw_lane_eco.json``. Only the function checks were run, with three jobs:

* run N1, ``signoff run signoff/fhgw_lane_eco.toml --only design,bench,coverage -j 3``;
* run N2, ``signoff run signoff/fhgw_lane_eco.toml --only mutants -j 3``.

Both gave SIGNOFF PARTIAL with every check that ran passing::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 47 s
    figures: bench_dmrs_cycles=25269
    PASS  mutants      2 of 2 items passed, 636 s

The bench keeps the frozen limit of twelve runs. The three ECO cases come first, so that ``bench_dmrs_cycles`` is that
of the widest windows. The frozen cases follow, all with the field at 0, each at least once: the four plain runs of
``lane_dmrs_basic``, ``lane_wide_windows``, ``lane_after_reset`` and ``lane_lock_loss``, and the five frozen runs with
back-pressure, replay and drops, which also carry ``lane_dmrs_2_7_11``, ``lane_user_change``, ``lane_full_273`` and
``lane_power_mix``. Every frozen case gives its frozen sections, and every DMRS symbol of a frozen case its frozen
24,439 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen lane (run S6)
     - ECO lane (runs N1, N2)
   * - ``bench_dmrs_cycles`` (first run that prints it)
     - 24,439
     - 25,269 (``lane_noise_wide``), at most 25,830
   * - ``dmrs_cycles`` of the other ECO cases
     - --
     - 24,753 (``lane_noise_threshold``), 25,268 (``lane_noise_reset``)
   * - lines, branches
     - 98.9%, 97.0%
     - 99.0% (1,450 of 1,464), 97.4% (556 of 571)
   * - mutants over all modules, in control logic
     - 27 of 30, 15 of 20
     - 28 of 30, 15 of 20

Every line and branch of ``noise_gate`` is reached. The uncovered ones are the frozen lane's (the stores' collision
assertions' branches, the correlator's and rotator's saturation, waiting arms of the engine sequence). Four mutants
of the draws fall in the ECO's logic (the divisor, the gate pass's pace, the division's first step and the
pilot-store multiplexer), and all four are caught. The seven survivors are in frozen logic, which the ECO's runs test
no better than the frozen bench does:

* ``butterfly.sv:131``, bit 11 of ``half_real + product_real`` stuck at 0 in unit 1;
* ``store_pair.sv:87``, the reset of ``u_data_store.u_pair0.reading`` lost;
* ``fft_engine.sv:165``, the reset of ``flight_valid`` lost, and the same reset value stuck at 0;
* ``addr_gen.sv:102``, ``stage[3]`` inverted on the busy arm;
* ``dmrs_corr.sv:299``, ``pilot_word[8]`` inverted;
* ``lane_out.sv:299``, bit 0 of a constant in ``last_beat`` inverted.

A probe of ``lane_noise_reset`` (a wrapper that prints the noise unit's state, not kept) showed the floor pass running
from cycle 74,665 and the reset falling at 74,795, 130 cycles into the 265-cycle pass. The same cases were also run on
the frozen lane and fail there (29 to 32 errors each), and ``lane_noise_threshold`` passes in the four-state simulator.

Not run: gate-level simulation, equivalence, structure, timing and every layout check of the ECO lane, which need the
layout ECO's netlist and database (``[files]`` and ``[frozen]`` of the configuration are still to be added), and the
top with the ECO lane.
