Release runs and the sign-off of the ECO, runs RL1, RL2, EW1, EW2, ET1 and ET2
==============================================================================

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
``top_readout_wait``, which a release does not count for mutants. It took 202 minutes, most of it in DRC, beside
RL1's end, the ECO runs and a CI rehearsal::

    PASS  bench        11 of 11 items passed, 314 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 2100 s
    PASS  drc          3 of 3 items passed, 12079 s
            note: the deck ran on 855 of the die's 4272 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=38440 synth_cells=22356 cell_area_um2=5402 power_mw=728.22 period_ns=0.904
    setup_slack_ns=0.0165 hold_slack_ns=0.012338
    SIGNOFF PASS fhgw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``levels`` check read RL1's whole run of the lane. At the release, without the extra run, the top's survivors are
3, 4, 97, 105 and 110 again, as the bar allows.

ECO lane
--------

**EW1**, the whole sign-off of ``signoff/fhgw_lane_eco.toml`` on L13 (``-j 4 --record``), was stopped after 50 minutes,
when two faults of the run's configuration had shown. The ``[[timing.port]]`` entry that gives the ports' driver and
load had been left out of the ECO lane's configuration, so ``sdc`` failed on every port (fixed in 0864bb9), and the
worktree's pending list still had a routing row of L12, which ``routing`` refused as stale. Its other checks up to
then passed, among them ``frozen`` with the placement and clock tree held (7 of 7), ``lvs``, ``power``, ``ir``,
``rtl`` and ``bench``, with ``slack`` and ``electrical`` open as in L13s.

**EW2**, the same run after the fix, at 352e308, 63 minutes at ``-j 6`` beside RL2 and the CI rehearsal::

    PASS  frozen       7 of 7 items passed
    ERROR equiv        5 of 6 items passed, 1006 s
            error registers: 53 of 9487 registers' next states are undecided:
            u_engine.g_unit[0].u_butterfly.u_product.imag_low[15], ... and 48 more
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.037341 ns (at least 0), u_engine.profile_data[29]$_DFF_P_/QN to
            u_peak.square_high[0][23]$_DFF_P_/D; 5 of 20504 endpoints miss, by 0.152 ns in all
    OPEN  electrical   11 of 13 items passed
    PASS  rtl          7 of 7 items passed, 2072 s
            note: not a full proof: 666 of 30264 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 2417 s
    PASS  drc          3 of 3 items passed, 3510 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3751 s
    SIGNOFF FAIL fhgw_lane_eco (not signed off): 25 passed; failed: equiv; open: slack, electrical

.. list-table:: ECO lane against the frozen lane, sign-off figures
   :header-rows: 1

   * - Figure
     - Frozen lane (RL1)
     - ECO lane (EW2)
   * - setup at SS / hold at FF (ps)
     - +22.0 / +12.3
     - -37.3 / +6.6
   * - cell area (um2)
     - 7,802.7
     - 9,114.2
   * - utilization by sign-off
     - 54.1%
     - 57.7%
   * - power (mW) and IR drop (VDD)
     - 89.3, 0.25%
     - 95.3, 0.36%
   * - DRC markers judged
     - 0
     - 0
   * - mutants (all, control)
     - pass
     - 93.3%, 80.0%
   * - frozen figures
     - --
     - 8,856 cells added, 836 removed, 0 resized, 0 moved, 14,815 nets routed again

The ``equiv`` check compares the routed ECO lane with ``files.synth``, the patched RTL's synthesis. The 53 registers
that it leaves undecided are low product bits of the frozen multipliers in both butterflies and the peak search's
squares. In the routed lane their cones are the frozen synthesis's, because the layout ECO copies only the changed
cones, while the new synthesis maps the same unchanged RTL anew, so the check has two different multiplier
structures to prove equal. A synthesized netlist built as the frozen one with the ECO's cones would give it matching
structures. It was not built, so ``equiv`` stays open in ``signoff/pending``. The ``rtl`` check, against the patched
RTL, passes with 666 points on random cycles, and ``make eco-lane-check`` matches every endpoint by simulation.

Top with ECO lanes
------------------

**ET1**, the whole sign-off of ``signoff/fhgw_top_eco.toml`` (``-j 4 --record``), started on the ECO lane's views of
L13 while EW1 and RL2 ran. After 36 minutes the kernel stopped it for want of memory (its process held 16.9 GB, with
RL2's DRC and EW1 beside it). By then ``size``, ``structure``, ``design``, ``equiv``, ``rtl``, ``crossings``, ``bench``
(with ``top_readout_wait`` as an extra run), ``coverage``, ``gatesim``, ``placement`` and ``grid`` had passed. No
whole run of the top with ECO lanes has ended, so the top is not re-signed.

**ET2**, ``--only parasitics,corners,slack,clocks,electrical -j 3`` on the top with ECO lanes, from 80c1db1's
configuration, into a folder of its own::

    PASS  electrical   13 of 13 items passed, 1668 s
    PASS  parasitics   3 of 3 items passed, 1669 s
    FAIL  slack        41 of 42 items passed, 1670 s
            fail min_period/func/SS: -0.049935 ns (at least 0), u_lane0/clk; 8 of 8 endpoints miss, by 0.3995 ns
            in all
            note: timed by the project's Liberty views as given, not flat: fhgw_lane
    PASS  corners      11 of 11 items passed, 1670 s
    PASS  clocks       16 of 16 items passed, 2430 s
    figures: period_ns=0.904 setup_slack_ns=0.0165 hold_slack_ns=0.003165

Every setup and hold check at the top passes with ECO lanes. The one failure is the ECO lane's own setup miss, which
its Liberty view carries as a minimum clock period at its clock pin (about 50 ps over 904 ps at SS), so each of the
eight placements shows it. The worst hold at FF is +3.2 ps from ``scan_in[0]`` into ``u_lane0`` in ``func``, against
+12.3 ps with frozen lanes. The lane's side of that path changed with the layout ECO's scan stitching, which was not
traced further. Setup at the top is
+16.5 ps at SS, as with frozen lanes, and the ``clocks`` check passes. Flat timing with ECO lanes (``make
checks-eco``) was not run, since it reads a whole run's netlists and parasitics of both levels.

What failed or was not checked
------------------------------

* The ECO lane is not signed off. ``slack`` (-37.3 ps at SS, five frozen squarer endpoints) and ``electrical`` (two
  slew pins) are open after three attempts of the local layout approach and its run on the final patch, and ``equiv``
  fails on 53 undecided frozen multiplier bits. Hold at FF is +6.6 ps, under the lane's own 10 ps margin.
* No whole sign-off of the top with ECO lanes ended (ET1 was stopped by the kernel), so the top is not re-signed with
  ECO lanes, and its DRC, IR drop and mutants with them were not run. ET2 judged only its timing, which fails only on
  the ECO lane's own setup miss, carried in its Liberty view as a minimum period.
* Release 1.0 was not run with ``--release`` on the ECO configurations, since the ECO lane fails.
* The ECO lane's utilization is 57.13% by the project's check against the 54% that the frozen outline was sized for.
* The frozen top bench's runs took 48 s in RL2, over the 40 s that the command notes.
* The runs shared the machine, so their times are longer than on an idle machine. ``make signoff`` as a whole was not
  run from a clean checkout on this commit; its four configurations ran here as separate runs on copied builds.
