Release runs and the sign-off of the ECO, runs RL1, RL2, W1, W2 and T1
========================================================================

These runs judge the frozen design with the sign-off command's release bars and the ECO on the layout of its final
patch. The frozen runs read the build of the clean-checkout run C5 (6beb8f7, layout R19), copied unchanged into the
main build folder. The ECO runs read a build that holds the same frozen lane and top, the patched lane synthesized
at 3db16d2 and layout L13 (``runs/eco-layout-3.rst``). The machine ran up to three of these at once, on 15 cores.

Frozen design with the release bars
-----------------------------------

**RL1**, ``signoff run signoff/fhgw_lane.toml --release -j 4`` at a78f723, 69 minutes::

    PASS  drc          3 of 3 items passed, 3926 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4156 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_dmrs_cycles=24439 synth_cells=42549 cell_area_um2=7802.7 power_mw=89.265 period_ns=0.904
    setup_slack_ns=0.022023 hold_slack_ns=0.012271
    SIGNOFF PASS fhgw_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals C5's, as the record check shows.

**RL2**, ``signoff run signoff/fhgw_top.toml --release -j 5`` at 487ba46, with the extra bench run
``top_readout_wait``, which a release does not count for mutants.

RL2_RESULT

ECO lane
--------

**W1**, the whole sign-off of ``signoff/fhgw_lane_eco.toml`` on L13 (``-j 4 --record``), was stopped after 50 minutes,
when two faults of the run's configuration had shown. The ``[[timing.port]]`` entry that gives the ports' driver and
load had been left out of the ECO lane's configuration, so ``sdc`` failed on every port (fixed in 0864bb9), and the
worktree's pending list still had a routing row of L12, which ``routing`` refused as stale. Its other checks up to
then passed, among them ``frozen`` with the placement and clock tree held (7 of 7), ``lvs``, ``power``, ``ir``,
``rtl`` and ``bench``, with ``slack`` and ``electrical`` open as in L13s.

**W2**, the same run after the fix.

W2_RESULT

Top with ECO lanes
------------------

**T1**, the whole sign-off of ``signoff/fhgw_top_eco.toml`` (``-j 4 --record``), started on the ECO lane's views of
L13 while W1 ran.

T1_RESULT

What failed or was not checked
------------------------------

OPEN_ITEMS
