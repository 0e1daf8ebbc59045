The ECO lane laid out again: layout L20, run C8
==============================================

Layout L19, the layout ECO on the mended frozen lane R21 (``mend-2.rst``), left three of the ECO's listed figures past
those of release 1.0, moved 9 frozen cells, and its closing route came from a session by hand. This round changes the
layout ECO where those came from, lays the ECO lane out once more by ``make`` from a clean clone, and signs it off
again with the top with ECO lanes. The frozen lane and top are not changed: a fresh clone's ``make`` gave their routed
DEFs the MD5 sums of R21 (``faa2c8c4...`` lane, ``2797a649...`` top), so run C7's frozen sign-off stands for them.

Causes found
------------

Three probes ran the committed ECO and its changes on copies of the fresh frozen build (scratch layouts S0 to S3;
their layouts are not kept).

* **Clock slew and spread.** The new flops of each clock were cut into clusters of 16 in order of rows, each on a
  copy of the nearest frozen leaf buffer, with a middle buffer for every six clusters hung on a frozen net of the
  tree chosen by an estimate of its arrival. The request stages stand at their loads along the pilot store's pins,
  so a cluster of 16 of them spanned 52 to 58 um (S0), wider than one leaf buffer drives within the slew limit. And
  the estimate of the middle buffers' feeds took no account of the wire to them: at placement, before routing, the
  unit's flops already came out between 224.6 and 328.7 ps at SS and the request stages between 286.9 and 329.4 ps
  (S0), against a median of about 290 ps for the frozen flops around them. Splitting the clusters by distance (S1,
  S2) kept the leaves short but widened the range (222.1 to 356.9 ps), and moving each middle buffer to a better feed
  by estimate, four times over, did not settle (its groups swung between -62 and +63 ps).
* **Moved frozen cells.** The timing ECO sized up a driver over the slew limit and legalized it with every other
  cell locked; where the larger master did not fit, legalization moved it. The drivers over the limit are frozen
  nets that the first splice routed again around its markers: ``net7327``, for one, ran 25.5 um on R21 and 56.5 um
  after the splice (S3).
* **Scan enable and clock gate copy.** S1 showed two more misses that L19 did not have: scan-enable leaves of 24
  flops taken by rows reached 385 ps of slew at SS at the captures' ``SE`` pins, and the copy of a clock gate,
  ``ICGx1`` like its original, gave its 8 flops 83.4 ps of clock slew at TT.
* **Timing rounds.** Routed against every other wire held, a round's route stopped with DRT-0073 on S3: a frozen net
  of 30 pins whose wire crossed a new buffer could not reach one of its pins. Releasing the held nets over that cell,
  in the same session or a new one, gave about 6,000 markers.

Changes (f24c4d2, d524c26)
--------------------------

* The unit, each request copy and the captures, each more than 96 flops, get a subtree of their own from the tree
  builder under a root buffer. The root is tried on the free nets of the frozen tree near the group and then sized
  until the estimate puts the group's mean within a few picoseconds of the median of the frozen flops around it. On
  L20 the four groups came out at 289.7 to 292.0, 292.1 to 299.7, 290.5 to 294.8 and 285.0 to 296.2 ps by that
  estimate, against medians of 289.6 to 291.4 ps.
* Each timing round measures the subtrees on sign-off's extraction and moves a root whose flops lie more than 8 ps
  from the frozen flops around them, to a net within 30 um, in every round but the last. On L20 round 1 found the
  captures and the two request copies 14.6, 38.6 and 23.3 ps late and moved their roots; round 2 found every group
  within 10.7 ps and moved none.
* A frozen driver over the slew limit takes a larger size only where it fits in place; else it keeps its master and
  a new buffer (``eco_slew_*``) halfway to its loads drives them. A net on a failing path that runs more than half
  again as long as its pins' box is routed again.
* Small groups and the scan-enable leaves are split into clusters of at most 16 (24) flops within 20 um, and the
  clock gate copy is one size larger.
* The timing rounds route their changed nets with every wire free (``eco/lane_eco_reroute.tcl``), as the closing
  stage does; four rounds at most.
* The request copies and the captures form one scan stretch each, on chains no longer than the chains' mean (chains
  of 961 to 1,325 flops).
* The splice's marker count reads boxes written with spaces and fails on a marker whose box it cannot read (seen on
  a crafted report: "1 markers, 0 boxes read").
* The ECO's route stages pin 6 threads with ``private override``. Before, ``THREADS=8`` on make's command line
  overrode the closing stage's pin of 6.

Layout L20
----------

``make THREADS=8 eco-lane eco-views`` in a fresh clone with an empty build folder: the frozen build at ec33065, the
ECO at d524c26 after its folder was emptied. A second build of the ECO at d524c26, in another folder from the same
frozen lane, gave the same DEFs: ``f695ad48...`` after the first route and ``8e8680e6...`` at the end.

* The first splice left 57 markers and none after routing 1,005 held nets within 1 um of them again (9.6 min).
* Round 1 read setup -182.2 ps at SS on sign-off's extraction: 400 cells took SLVT, 23 new drivers were sized up,
  3 frozen drivers grew in place, 29 buffers took the loads of frozen drivers that could not, 36 nets off their
  route were routed again and 3 roots moved. Round 2 read -57.6 ps and mended it with 13 SLVT cells; round 3 read
  +5.2 ps and found nothing to mend. The closing stage found no marker.
* 9,294 cells added, 800 frozen cells removed, none moved or resized by the layout ECO; sign-off's frozen check
  finds no frozen cell moved.

.. list-table:: The listed targets
   :header-rows: 1

   * - Figure
     - Release 1.0 (L17)
     - L19 (C7)
     - L20 (C8)
   * - ECO lane clock slew at TT (limit 60 ps)
     - 71.8 ps at 12 flops
     - 94.9 ps at 25
     - met (sign-off's clocks check passes)
   * - ECO lane registers' clock spread at SS (project limit 45 ps)
     - 116.6 ps
     - 122.7 ps
     - 49.6 ps (269.0 to 318.6 ps); 44.3 ps at FF
   * - ECO lane utilization (target 54%)
     - 57.18%
     - 57.64%
     - 57.57%
   * - frozen cells moved
     - 0
     - 9
     - 0

The registers that set the spread are frozen ones: ``u_out``'s descriptor flops on ``clkbuf_leaf_328_clk`` at
269.0 ps and ``u_data_store``, ``u_ingest`` and ``u_rotate`` flops on ``clkbuf_leaf_29_clk`` at 318.6 ps; the frozen
lane alone spreads 29.5 ps.

The frozen tree itself is slower in the ECO lane. On sign-off's extraction at SS the 7,689 frozen flops clock 23.2 ps
later on average than in the frozen lane (267.2 ps there), and the delay enters at the tree's first levels: the output
of ``clkbuf_1_0_0_clk`` arrives at 77.2 ps against 62.2 ps, and that of ``clkbuf_2_0_0_clk`` at 111.6 ps against
90.0 ps, while ``clkbuf_0_clk`` is unchanged. The trunk net ``clknet_1_0_0_clk`` keeps its frozen wire through the
first splice, which holds clock nets, and the route of the first timing round, which frees every wire, routed it
again: its wire went from one M5 segment and 22 below it to 6 on M5 and 51 below (``clknet_0_clk`` likewise). The
subtrees' roots were aligned to the slower frozen flops, so the whole lane clocks later, and
the inputs' reference in flat timing and the lane's hold at its scan inputs follow. Holding the frozen clock nets in
the timing rounds' routes is the mend that this points to; it was not made in this round.

Utilization stays past release 1.0's figure. The ECO adds 1,351 um2 net on R21, against 1,336 um2 on R19 for L17,
and the mended frozen lane R21 itself holds 151 um2 more than R19 (7,954 against 7,803 um2). Of the added area,
655 um2 are the 1,798 new flops and 603 um2 the copied cones, both fixed by the patched netlist; hold buffers,
repair buffers and clock cells make the rest. No layout ECO on R21 reaches 57.18%.

Run C8
------

Whole sign-off runs with ``--record`` in the fresh clone's build, at 12b6f18, which adds L20's ``[frozen]`` table and
removes the pending rows under which nothing failed any more (a run of the clocks, slack, electrical and frozen
checks on the same layout had shown that). The ECO lane ran first; the top with ECO lanes started once the lane's
power report existed, 21 minutes in, and counted each lane with the lane's own 95.37 mW. ``make checks-eco`` ran once
the top had written its parasitics. A CI rehearsal (``.ci/run`` with an empty HOME, ``CORES=2 TOP_CORES=3``) shared
the machine with both runs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
     - Wall time, peak memory
   * - ``fhgw_lane_eco``
     - SIGNOFF PASS, 29 checks
     - +5.8 ps, +9.8 ps
     - 31 min, 11.2 GB
   * - ``fhgw_top_eco``
     - SIGNOFF FAIL on slack, 28 checks pass
     - hold -0.9 ps at FF from ``scan_in[3]`` into ``u_lane0/scan_in[3]``
     - 1 h 39 min, 18.7 GB
   * - ``make checks-eco``
     - fails on the listed rows
     - flat -4.9 ps, +7.0 ps
     - 4 min
   * - CI rehearsal at 12b6f18
     - 11 of 11 steps pass
     - --
     - 28.4 min

Verdicts, from each run's log::

    SIGNOFF PASS fhgw_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fhgw_top_eco (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
      faults, record

The ECO lane's clocks check reads a port skew of 23.8 ps and a clock slew of 43.3 ps at TT, both at
``u_cfg.next_threshold[7]``; its frozen check finds every frozen cell in place. Coverage is 99.1% of lines and 97.6% of
branches; the mutants score 93.3% and 80%, with survivors 1, 16, 90, 99, 105 and 106, as in C7. Power is 95.37 mW
with 0.28% of static drop.

The top with ECO lanes fails its slack check on one path: hold at FF misses by 0.9 ps from the input ``scan_in[3]`` into
``u_lane0/scan_in[3]`` (func and shift). The ECO lane's fast view asks 129.4 ps of hold at that pin, where the frozen
lane's asks 105.7 ps, because the ECO lane's registers, frozen ones among them, clock later than the frozen lane's.
On L19 the path met. The top's bench took 46 s for its 11 runs beside the other runs, and its power is 777 mW with
0.33% of static drop.

``make checks-eco`` passes the scan shift through all 8 chains of L20 and all 18 top chains with ECO lanes, the
four-state reset, outline, pin sides, channels (9.94 um), SLVT share (2.0% lane, 1.4% top, 1.9% chip), the top's
clock tree (24.3 ps) and every placement's balance (within 39.6 ps of the top's mean at SS), and every path inside
and across the placements. It fails on its listed rows:

* utilization 57.57%;
* the ECO lane's clock spread, 49.6 ps at SS (269.0 to 318.6 ps), while 44.3 ps at FF passes;
* flat setup at SS, -4.9 ps at ``cpri0_data[33]`` (-15.6 ps in all over five CPRI inputs): the inputs' reference is
  the mean of all registers, and the ECO lane's registers come 290.7 ps after its clock pin at SS against 286.7 ps
  on L19 and 267.2 ps in the frozen lane.

Open and unchecked
------------------

* Flat setup with ECO lanes (-4.9 ps) is worse than on L19 (-2.0 ps), and the top with ECO lanes misses hold by
  0.9 ps at one lane scan input. Both follow from the ECO lane's registers clocking about 23 ps later than the frozen
  lane's, which the first timing round's route brought in by routing the frozen trunk nets again (above). The mend,
  holding the frozen clock nets in the rounds' routes, was not made in this round.
* The ECO lane's clock spread at SS (49.6 ps) is past the project's 45 ps; both ends are frozen registers, and the
  same rerouted trunk is the likely cause, not shown.
* Utilization (57.57%) stays past release 1.0's 57.18%, for the frozen lane's own growth on R21.
* The top bench's time, the ECO lane's mutant survivors 99, 105 and 106, and a release-bar run of the mended design
  stay as in C7.
