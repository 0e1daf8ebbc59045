Release 1.0, run RL3: one clean-checkout ``make signoff`` of the frozen design and the ECO
=========================================================================================

Run RL3 is ``make signoff THREADS=8 SIGNOFF_ECO_ARGS=--record`` in a fresh clone of the commit that carries this
plan, with an empty build folder, on the otherwise idle machine (15 cores, 47 GB). It builds both levels of the
frozen design and of the ECO from the RTL to their hand-off views, judges ``fhgw_lane`` and ``fhgw_top`` against the
release bars (``--release``) and ``fhgw_lane_eco`` and ``fhgw_top_eco`` in whole runs, then runs the project's checks
on both builds (``make checks`` and ``make checks-eco``, flat timing among them).

Plan
----

The plan was written before the run from the stage times and peak memory of earlier runs: the build of C5 (about 12
minutes for both frozen levels), the frozen lane's sign-off in C5 (55 minutes at 6 cores) and RL1 (69 minutes at 4,
shared), the frozen top's in C5 (3 hours 6 minutes at 6 cores, 62 minutes of it DRC) and RL2 (202 minutes, shared),
the ECO lane's layout from its edits to its views (about 60 minutes in the build of layout L17), the ECO lane's
sign-off EW4 (85 minutes at 4 cores, 11.1 GB) and the top with ECO lanes ET5 (2 hours 1 minute at 10 cores, 19.3 GB;
ET3 19.9 GB). Peak memory is that of the largest process of each run.

``make signoff`` runs two chains side by side once the frozen design is built, so that the ECO's build overlaps the
frozen lane's sign-off and the two tops' sign-offs, DRC included, overlap each other. A top starts only once its
lane's run has ended, since it counts that run's power and reads its verdict. The checks on the ECO build follow
both chains, so that no two makes share the build.

.. list-table:: Planned steps, minutes from the start
   :header-rows: 1

   * - Step
     - Cores
     - Start
     - End
     - Peak memory (largest process)
     - From
   * - frozen lane and top, RTL to views
     - 8
     - 0
     - 15
     - under 10 GB
     - C5 build
   * - ``fhgw_lane --release``
     - 6
     - 15
     - 75
     - about 11 GB
     - C5, RL1
   * - ECO build: patched synthesis, layout ECO, timing rounds, views
     - 8
     - 15
     - 80
     - under 10 GB
     - build of L17
   * - ``fhgw_top --release``
     - 6
     - 75
     - 260
     - about 20 GB
     - C5, RL2
   * - ``fhgw_lane_eco``
     - 8
     - 80
     - 150
     - 11.1 GB
     - EW4
   * - ``fhgw_top_eco``
     - 8
     - 150
     - 275
     - 19.3 to 19.9 GB
     - ET5, ET3
   * - ``make checks`` (after the frozen top)
     - 8
     - 260
     - 280
     - under 10 GB
     - C5
   * - ``make checks-eco`` (after both chains)
     - 8
     - 280
     - 300
     - under 10 GB
     - F5

At most 14 cores are busy at once. The largest sum of memory is the two tops side by side from about minute 150,
about 40 GB if their peaks meet, within the machine's 47 GB; the other steps stay under 31 GB. The whole run is
planned to end after about five hours.
