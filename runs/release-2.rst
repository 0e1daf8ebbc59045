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

The run
-------

**First attempt, stopped.** ``make signoff`` started at 05:40 UTC in a fresh clone at acc23d4 with an empty build
folder. It built the frozen lane and top to their views in 11 minutes, and their routed DEFs have the MD5 sums of
C5's (lane ``1cedc943...``, top ``f6abf9e7...``). The ECO's build took 24 minutes: the patched lane's synthesis
equals that of the L17 build, and the routed ECO lane's DEF has L17's MD5 sum (``8e4ccbc9...``). The ECO lane's
sign-off then stopped at once on ``size`` and ``equiv``: its configuration compares the ECO's edited netlist
(``build/eco_lane/eco_edit.v``), which ``make eco-views`` does not build. The whole run was stopped after 40 minutes,
with the frozen lane's run stopped too; every check that it had ended by then had passed. d446269 makes the ECO chain build ``make eco-lane``
as well and gives the frozen top, the longest run, 8 cores; 162438f adds the TT parasitics to the views and changes
no stage input.

**RL3.** ``make signoff THREADS=8 SIGNOFF_ECO_ARGS=--record`` again in the same clone, brought to d446269, at 06:21
UTC. Make redid no stage of either build: it built only the edited netlist, in under half a minute, which has the MD5 sum of
the one that EW4 judged (``1c8324b9...``). The figures below are this run's.

``fhgw_lane --release``, 51 minutes, 604% of a core, 8.6 GB at its largest process::

    PASS  slack        36 of 36 items passed, 742 s
    PASS  drc          3 of 3 items passed, 2953 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3058 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_dmrs_cycles=24439 synth_cells=42549 die_area_um2=44808 core_area_um2=42998 cell_area_um2=7802.7
    wire_length_um=5.7364e+05 power_mw=89.265 period_ns=0.904 setup_slack_ns=0.022023 hold_slack_ns=0.012271
    SIGNOFF PASS fhgw_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``fhgw_lane_eco --record``, 52 minutes, 691% of a core, 11.1 GB::

    OPEN  clocks       8 of 10 items passed, 2008 s
            fail slew/func/TT: 71.822 ps (at most 60), u_noise_port_east.data[25]$_DFF_P_/CLK; 12 of 9487 pins over
            [open: clock slew at TT 71.8 ps against 60 ps ...]
    PASS  drc          3 of 3 items passed, 2994 s
    PASS  mutants      2 of 2 items passed, 3126 s
    figures: bench_dmrs_cycles=25529 synth_cells=61214 die_area_um2=44808 core_area_um2=42998 cell_area_um2=9138.3
    wire_length_um=6.4878e+05 power_mw=95.468 period_ns=0.904 setup_slack_ns=0.006758 hold_slack_ns=0.009196
    SIGNOFF OPEN fhgw_lane_eco (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels,
    faults, record

Every figure of both lanes equals that of the run before on the same layout (C5 and RL1 for the frozen lane, EW4 for
the ECO lane): ``record`` passes at the frozen lane, and the ECO lane's renewed rows of ``runs/signoff.csv`` are
unchanged. The ECO lane's port skew is 45.1 ps against its 45.2 ps bar.
