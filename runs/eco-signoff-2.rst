Review fixes of the ECO lane and the top with ECO lanes
=======================================================

The review of the ECO's plan gave E-1 to E-5 (design review, "Noise threshold ECO"). Their fixes changed the patch,
the model, one lane case and the top's tests, so we ran the function checks again at f769503, three jobs each:

* run N3, ``signoff run signoff/fhgw_lane_eco.toml --only design,bench,coverage,mutants -j 3``;
* run N4, ``signoff run signoff/fhgw_top_eco.toml --only design,bench -j 3``, the first run of the top with ECO
  lanes.

Both gave SIGNOFF PARTIAL with every check that ran passing::

    N3  PASS  design       14 of 14 items passed, 7 s
    N3  PASS  bench        15 of 15 items passed, 59 s
    N3  PASS  coverage     3 of 3 items passed, 59 s
    N3  PASS  mutants      2 of 2 items passed, 630 s
    N3  figures: bench_dmrs_cycles=25269
    N4  PASS  design       14 of 14 items passed, 7 s
    N4  PASS  bench        9 of 9 items passed, 50 s
    N4  figures: bench_symbol_cycles=38440

Changes
-------

* E-2. The gate pass already wrote each word back seven cycles after its read, between two reads, so the distance
  stays. The patch now asserts, at the pilot store's inputs in the lane, that neither macro gets a second access in a
  cycle. A copy with the write-back at eight cycles fails the assertion in ``lane_noise_wide``,
  ``lane_noise_threshold`` and ``lane_noise_reset``
  (``%Error: fhgw_lane.sv:897: Assertion failed in fhgw_lane_tb.dut``). An earlier form in every two-bank store also
  checked the twiddle store and cost more in simulation, so we moved it.
* E-3. The model and the RTL skipped user 1's residues only when user 0 is valid. The third table of
  ``lane_noise_wide`` now has user 1 alone (delay 5, 4 and 12 taps) and user 0 not valid with its fields at 63 and
  63. A transmitter that the table does not list puts user 0's search peak at 3, so all 17 residues of user 1 lie in
  user 0's. The model counts 2,031 points outside and zeroes 2 of the 17 taps. An RTL copy that skips regardless of
  user 0 fails the case with 30 errors, and a model schedule with the same fault fails the new model test.
* E-1. ``top_eco_workload`` has the inputs of ``top_workload`` and the packets of a top with ECO lanes. Lane 3 runs
  ``M`` = 171, keeps 30 of its 34 window taps (``T`` = 1,659 over 2,014 points outside) and its response packet
  differs from the frozen one in 2,725 of 7,660 bytes. The frozen ``top_workload`` on the top with ECO lanes ends with
  ``BENCH FAIL (41 errors)``, and the 25 that it prints are all in lane 3's response.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs E1 and E2
     - Run N3 (ECO lane)
     - Run N4 (top with ECO lanes)
   * - ``bench_dmrs_cycles``
     - 25,269
     - 25,269
     - --
   * - ``bench_symbol_cycles``
     - --
     - --
     - 38,440, as the frozen top
   * - lines, branches
     - 99.0%, 97.4%
     - 99.0% (1,450 of 1,464), 97.4% (556 of 571)
     - not run
   * - mutants over all modules, in control logic
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - not run

The uncovered lines and branches and the seven surviving mutants are the same as in run E1 and E2, all in frozen
logic. Every line and branch of ``noise_gate`` is reached, and the assertion adds no branch.

Bench time of the top
---------------------

The top's bench runs must stay under 40 s together. The top with ECO lanes is slower to simulate than the frozen one,
because each of the eight lanes carries the noise unit and the assertion. On ``top_eco_workload`` against
``top_workload``, the simulator executed 4.4% more instructions (19.65 and 18.83 x 10^9, counted with callgrind). The
wall time depends on the machine's load, so we ran the frozen top's bench right after each run of the top with ECO
lanes:

.. list-table::
   :header-rows: 1

   * - Load average
     - Frozen top (s)
     - Top with ECO lanes (s)
   * - about 15
     - 42.3
     - 45.7
   * - about 11 (run N4)
     - 33.3
     - 38.5

Run N4 is within 40 s. At the higher load both benches are over it, and the sign-off notes that this slows gate
simulation and mutants.

Not run
-------

Gate-level simulation, equivalence, structure, timing and every layout check of the ECO lane, and all checks of the
top with ECO lanes beyond design and bench. They need the layout ECO's netlists, databases and lane views
(``build/eco_lane``). Coverage and mutants of the top with ECO lanes were not run. The scan shift simulation of the
ECO lane and of the top with ECO lanes (E-4) waits for the layout ECO's chains.

After run N4 the top's workload case was shortened to one data symbol on the main line. With that draw lane 3's
``M`` = 171 zeroes none of its taps, so ``top_eco_workload`` was generated again with lane 3 at ``M`` = 255, the largest
multiple, which does (model test ``test_top_eco_workload_runs_the_threshold``). N4 ran the earlier case; the present
one has not yet run on the RTL.
