Layout of the noise threshold ECO as a local change, runs L8 to L13
===================================================================

Runs L3 to L7 rerouted every net of the lane and repaired it whole on the estimate of the global route. Frozen paths
went from +16.9 ps to -58 ps there, with 16,636 cells resized and 5,735 moved. These runs lay the ECO onto the frozen
lane (layout R19, ``6_final.def`` MD5 ``1cedc943...``) as a local change instead: frozen cells keep their places and
masters, frozen wires stay, and only the new cells and the nets at the touch points are repaired. Each run is ``make
eco-lane THREADS=6`` with the routing of ``ECO_ROUTE=splice``; the frozen lane in the build was not rebuilt. Sign-off
runs are ``signoff run signoff/fhgw_lane_eco.toml --only slack,electrical -j 3``, each into a folder of its own.

Netlist edit
------------

The mechanics were first worked out on the netlist of runs L3 to L7. From L8 on the ECO takes the netlist synthesized
from the rewritten patch, in which the unit has its own squarers in the reserved area, registers what it reads, and
reaches the pilot store's first port through request stages (``u_noise_port_west``, ``u_noise_port_east``) and a
capture of the read data (``u_noise_capture``). ``eco/eco_cones.py`` counts the edit before any layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - L3 to L7
     - L8 to L12
   * - new flops
     - 730
     - 1,798 (1,345 in ``u_noise``, 276 request stages, 128 captures, 49 others)
   * - gates copied from the new netlist (with the inverters of moved pins)
     - 5,514
     - 5,664
   * - frozen endpoints whose cone changes
     - 490
     - 290 (288 with the moved pins: pilot store ports 276, engine sequence 8, twiddle store 3, others 3)
   * - frozen pins moved to new nets
     - 1,789
     - 452 (164 substitutions and 288 endpoints)
   * - frozen cells removed (dead logic)
     - 3,270
     - 856 (L8), 855 (L11, L12)

The change adds more cells than before, because the unit now has its own squarers, but it touches the frozen
netlist at about a quarter of the points.

How the stage holds the frozen layout
-------------------------------------

* Every frozen cell is locked through placement and legalization and held (``setDoNotTouch``) through every repair.
  The stage checks after each legalization that no frozen cell moved or changed master, and stops if one did.
* The unit is fenced into the reserve and the free sites around it. Its 967 um2 of cells fill the 1,080 um2 reserve
  to 90%, so the fence grows around the reserve until the frozen cells and the unit fill at most 70% of it (30 by
  64 um). The request stages go to the centroid of their loads and the captures to their frozen drivers.
* The new flops are scan flops stitched into the lane chains as before, with ``scan_in`` and ``scan_out`` unchanged.
  The unit, the request stages and the captures get scan enable leaves of their own; clocks join the tree on new
  leaf and middle buffers as in L6, and the one clock gate that drives new flops directly gets a copy beside them,
  so no frozen tree buffer or gate is resized.
* ``global_route -start_incremental`` is opened on the frozen route before the edits. Only the changed nets (pins
  added, removed or moved) lose their wires, and so do the frozen nets whose M1 or M2 wire crosses a new cell, which
  stands where a filler stood and whose pins the wire would shut in. ``-end_incremental`` then routes them.
* Repair on that global route works on new cells and changed nets alone, with the frozen flow's margins (5 ps setup,
  10 ps hold, both corners), inside a second incremental session.
* The frozen fillers go back by name where no new cell stands, and the rest is filled anew.
* The patched DEF is written with the changed nets unrouted. A scratch session reads it, turns every net that kept
  its frozen wire into a special net with its shapes as special wires, and routes the rest. Where the
  router stops with markers, the held signal nets near the markers are routed again too. Their wiring
  is spliced into the patched DEF (``eco/splice_def.py``), which then counts the frozen nets whose wires changed.

The incremental detailed route in the ECO's own session (``ECO_ROUTE=session``) was tried on the netlist of L3 to L7
only: it stood at 5,497 markers after 3 minutes and was stopped. The splice route of that netlist ended at 4,398
markers (3.1 minutes) at the pilot store's east strip, as the full routes of L1 to L3 had. It has not been run on the
new netlist.

Runs
----

**L8** ran the stage before 7e77bef, in the form that 51e60db commits but for the last two fixes below and the list
of removed cells. The first scratch route ended at 897 markers at the mouth of the east pilot strip (x 40 to 60 um,
y 80 to 100 um); 942 held nets within a micron of them were routed again, and the second route ended clean after
13.7 minutes. Sign-off, run L8s::

    FAIL  electrical   7 of 13 items passed, 682 s
            fail slew/func/SS: 13 pins over; worst rebuffer277/A 0.3886 ns (at most 0.32), rebuffer330/A 0.3869 ns
    OPEN  slack        33 of 36 items passed, 684 s
            fail setup/func/SS: -0.063598 ns (at least 0), u_engine.profile_data[29]$_DFF_P_/QN to
            u_peak.square_high[0][17]$_DFF_P_/D; 29 of 20504 endpoints miss, by 0.9091 ns in all
            fail hold/func/FF: -0.006247 ns (at least 0), u_noise.request_data[43]$_DFF_P_/QN to
            u_noise_port_west.data[43]$_DFF_P_/D; 2 of 20504 endpoints miss, by 0.01195 ns in all

Of the 29 failing endpoints, 24 start at ``rst_n``. The copied cones took the reset word from frozen nets three to
seven stages deep in the reset tree, so the unit's 1,800 reset loads hung behind frozen buffers that repair may not
size, and frozen store enables, ``job`` and ``token_pilot`` lost up to 230 ps against the frozen lane. The worst
endpoint is a frozen square of the peak search whose last net, at the east strip's mouth, was among the 942 routed
again (43 ps of wire against 0.4 ps in the frozen lane, by the flow's final report). Every frozen flop's clock came
10 to 47 ps later than in the frozen lane: new wires ran beside the clock trunk at the least spacing once the trunk
was a special net, and its coupling grew from 1.7 to 5.8 fF on ``clknet_1_0_0_clk``. The hold miss lies between two
new flops, the request stage standing beside the unit on a leaf 78 ps later than the unit's.

Fix: the ECO reads an input port and its buffered copies at the port buffer and copies its inverted copies (7e77bef),
so the unit's reset gets buffers of its own from the port buffer ``input5996``.

**L9** kept the trunk's spacing by blockages beside its M4 and M5 wires, let the frozen clock nets that only gained
pins keep their wires, and checked M2 against pins. The first scratch route left 1,299 markers spread wider, 7,589
held nets would have been routed again, and the run was stopped.

**L10** added 7e77bef to L9 and held the request stages and captures at the frozen registers and drivers that they
serve during global placement. Repair on the global route ended at -264 ps, and the scratch route left 6,724 markers
in the pilot strips; it was stopped. L9's changes and L10's placement were taken back, 7e77bef kept.

**L11** is L8 with 7e77bef, and with held clock nets never released near markers. Repair on the global route ended at
-36.6 ps (-70.9 in L8). The scratch route ended at 416, 25 and 24 markers in three rounds; the last 25 lay at the
north-east corner of the east pilot macro among changed nets, with no held signal net within a micron. Sign-off on
it, run L11s (24 markers left)::

    FAIL  slack        35 of 36 items passed, 580 s
            fail setup/func/SS: -0.018656 ns (at least 0), engine_on_pilot$_SDFFE_PP0P_/QN to
            u_pilot_store.u_pair.address_q[0][1]$_DFF_P_/D; 10 of 20504 endpoints miss, by 0.06498 ns in all
    figures: period_ns=0.904 setup_slack_ns=-0.018656 hold_slack_ns=0.006031

Fix: the reach of the release grows from one micron to three and nine while it finds no held net (51e60db).

**L12** is the committed stage (51e60db), 24 minutes for ``make``. Its first two scratch rounds were those of L11.
The third release took the 36 held nets within 3 um of the 25 markers, and the last route ended after 22.5 minutes
with three shorts on M2 at x 47.4 to 47.9 um, y 86.2 to 86.7 um, just above that corner. A detailed route of the
spliced layout in place (by hand, outside the stage) swung between 3 and 58 markers for 18 minutes and was stopped.
Sign-off on L12, run L12s::

    FAIL  electrical   7 of 13 items passed, 702 s
            fail slew/func/SS: 6 pins over; worst _56668_/A3 0.36 ns (at most 0.32), _56668_/A2 0.36 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 703 s
            fail setup/func/SS: -0.018592 ns (at least 0), engine_on_pilot$_SDFFE_PP0P_/QN to
            u_pilot_store.u_pair.address_q[0][1]$_DFF_P_/D; 10 of 20504 endpoints miss, by 0.06597 ns in all
    figures: period_ns=0.904 setup_slack_ns=-0.018592 hold_slack_ns=0.006042

(The sign-off runs on L11 and L12 used copies of the configuration with only ``[files] def`` pointed at the run's
DEF, so the pending row did not apply and slack reads FAIL rather than OPEN.) The ten failing endpoints are one
pilot store address register whose new cone starts at ``engine_on_pilot`` (-18.6 ps), three frozen squares of the
peak search (-11.4 ps), five of the unit's own squares and pair powers (-12.2 ps) and one frozen shared write data
register of the data store (-4.8 ps). The six slew pins lie on frozen gates at x 64 to 72 um, y 114 to 120 um, whose
input nets (``net609``, ``net8113``) were routed again. Hold at FF is met at sign-off, but by 6.0 ps, under the
lane's own margin of 10 ps: the closest endpoints are scan inputs, ``sample_iq[0][19]`` behind the new request stage
``u_noise_port_west.address[1]`` and two frozen links of the ingest chain (6.1 and 6.2 ps, 12.3 ps at the closest in
the frozen lane).

The stage's own counts on L12 (``eco_summary.rpt`` and ``eco_splice.rpt``): 8,891 cells added, 855 frozen cells
removed, none resized and none moved, 53,929 frozen nets with their frozen wires and 4,645 routed again (1,382 whose
pins changed, the rest over new pins or near markers), 9,175 new nets.

Layout checks on L12
--------------------

Run L8f, ``--only frozen`` on L8 with placement and clock tree added to the kept items, failed on the two new items
alone and printed what the ECO changes: 856 removed frozen cells, and 1,935 added clock cells and sinks. The
configuration now lists them under ``except`` (the removed cells by name from the stage's ``eco_removed.rpt``, the
new flops by name or by their unit's prefix, the new clock cells as ``eco_clock_*``). Sign-off matches a bracket
there literally, and a first list that wrote it as ``?`` failed on the 48 bracketed names (run L12l). Run L12f, with
the committed configuration::

    PASS  frozen       7 of 7 items passed, 300 s
            note: placement: frozen.except allows 855 changes
            note: clock_tree: frozen.except allows 1935 changes

Its figures: 8,790 cells added, 855 removed, none resized, none moved, 14,660 nets routed again (new nets included).
Run L12l's placement check passed, 4 of 4 items, and its routing check failed on the three shorts alone::

    FAIL  routing      4 of 6 items passed, 1251 s
            fail shorts: 3 shorts: eco_net_049423 to eco_net_049484 on M2 at 47.637 86.319 um, _43961_ to
            eco_net_049767 on M2 at 47.529 86.247 um, eco_net_049814 to net136 on M2 at 47.529 86.670 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: die_area_um2=44808 core_area_um2=42998 cell_area_um2=9106 wire_length_um=6.3621e+05

The cell area is 9,106 um2, against 8,551 um2 in L6.

Frozen path groups
------------------

Worst setup slack at SS in the functional mode, by endpoint group, from sign-off's own endpoint table of each run
(the frozen lane R19 by ``signoff run signoff/fhgw_lane.toml --only slack`` in the same build, which gives +22.0 ps
of setup at SS and +12.3 ps of hold at FF):

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - frozen lane (ps)
     - L8s (ps)
     - L12s (ps)
   * - peak search squares (``u_peak.square_*``)
     - 31.5
     - -63.6
     - -11.4
   * - pilot store port registers (cones changed)
     - 85.4
     - -46.9
     - -18.6
   * - twiddle store port registers
     - 151.6
     - -43.4
     - 127.5
   * - engine sequence (``job``, ``token_pilot``)
     - 185.5
     - -35.9
     - 174.7
   * - data store pair 0
     - 68.3
     - 33.0
     - 15.2
   * - data store pair 1
     - 78.2
     - 32.3
     - -4.8
   * - data store pair 2
     - 82.6
     - -6.1
     - 54.5
   * - data store pair 3
     - 79.1
     - 52.4
     - 50.2
   * - butterflies
     - 25.5
     - 10.5
     - 5.2
   * - correlator write data
     - 49.2
     - 6.4
     - 6.7
   * - readout beat count
     - 22.0
     - 16.6
     - 18.8
   * - phase rotation
     - 24.8
     - 29.0
     - 29.9
   * - twiddle setup
     - 31.1
     - 31.1
     - 31.1
   * - peak search powers
     - 53.2
     - 47.0
     - 50.1
   * - readout descriptors
     - 64.5
     - 57.8
     - 61.0
   * - new unit, stages and captures (``u_noise*``)
     - --
     - -58.9
     - -12.2

L11s gives the same figures as L12s to within 0.8 ps. The groups far from the change keep their slack to within a few
picoseconds, and some gain a little. The groups that lose are those whose nets were routed again near the pilot
store's east strip and around the fence: the squares (-43 ps), data store pairs 0 and 1 (-53 and -83 ps), the
butterflies (-20 ps) and the correlator's write data (-42 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, functional mode)
     - L4s
     - L6s
     - L8s
     - L12s
   * - setup at SS (ps), failing endpoints, TNS (ns)
     - -57.9, 355 of 18,371, -10.6
     - -145.0, 305 of 18,371, -7.4
     - -63.6, 29 of 20,504, -0.91
     - -18.6, 10 of 20,504, -0.066
   * - worst setup endpoint
     - butterfly product (frozen)
     - square from ``u_noise.word_q``
     - frozen square of the peak search
     - pilot store address register
   * - hold at FF (ps)
     - +9.3
     - +11.5
     - -6.2 (two new request stages)
     - +6.0 (scan inputs)
   * - pins over the slew limit at SS
     - 0
     - 0
     - 13
     - 6
   * - frozen cells removed, resized, moved
     - 5,079, 3,825, 5,735 (the stage's count)
     - 3,461 resized (the stage's count)
     - 856, 0, 0 (sign-off ``frozen``, run L8f)
     - 855, 0, 0 (sign-off ``frozen``, run L12f)
   * - cells added
     - 6,238 new and the repair's
     - 6,238 new and the repair's
     - 8,933 (L8f)
     - 8,790 (L12f)
   * - nets routed again
     - every net
     - every net
     - 14,972 (L8f), of which 4,813 frozen nets
     - 14,660 (L12f), of which 4,645 frozen nets
   * - router markers
     - 0
     - 0
     - 0
     - 3 shorts on M2


Run L13: the final patch
------------------------

L8 to L12 laid out the netlist of the rewritten patch in its first form (f4eccfc). The patch that was merged puts the
threshold field on top of the symbol record (3db16d2), so L13 lays out that netlist (synthesis eco-synth-3, the same
file byte for byte) with the stage of 9aceebe, which differs from the committed stage only in comments. It is
``make eco-lane THREADS=6`` from an empty ECO folder on a copy of the frozen lane, and took 16.3 minutes.

* Edit: 1,798 new flops, 5,527 gates copied, 284 frozen endpoints changed (283 with the moved pins), 160 frozen pins
  moved, 836 frozen cells removed.
* Repair on the global route ended at -26.3 ps setup and +3.3 ps hold on its own estimate, with every frozen cell in
  place and with its master.
* The scratch route ended with 0 markers after 13.0 minutes, with 980 held nets routed again near the markers of its
  first rounds.

Sign-off on L13, run L13s (``--only slack,electrical,frozen,placement,routing -j 4``, with the ``[frozen]`` table of
the frozen lane's ports, pins, pin order and outline)::

    PASS  placement    4 of 4 items passed, 120 s
    PASS  frozen       4 of 4 items passed, 336 s
    FAIL  electrical   11 of 13 items passed, 842 s
            fail slew/func/SS: 2 pins over; worst u_peak.square_high[0][4]$_DFF_P_/D 0.4096 ns (at most 0.32),
            rebuffer3562/Y 0.3781 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 844 s
            fail setup/func/SS: -0.037341 ns (at least 0), u_engine.profile_data[29]$_DFF_P_/QN to
            u_peak.square_high[0][23]$_DFF_P_/D; 5 of 20504 endpoints miss, by 0.152 ns in all
    PASS  routing      6 of 6 items passed, 1039 s
    figures: cell_area_um2=9114.2 setup_slack_ns=-0.037341 hold_slack_ns=0.006601

Every failing endpoint is a frozen square of the peak search fed from ``u_engine.profile_data``. In the flow's own
report of L13 the worst path spends 105 ps in one frozen ``AO21x1`` whose output net was among the held nets routed
again at the east strip's mouth, where the frozen lane has about 30 ps for that stage. L13 is the only layout of the
final patch and the only one since L8 whose route is clean, so it is the ECO lane that the whole sign-off and the top
with ECO lanes take. No further layout attempt was made.

Stage times
-----------

On six threads, with a sign-off run beside it: the ECO session (edits, placement, scan, clock, two incremental global
routes and the repair) takes 1.5 to 2.5 minutes, the scratch route 13.7 (L8, two rounds) to 22.5 minutes (L12, three
rounds), the splice half a minute, and reading the spliced DEF and the final report a few seconds each.
``--only slack,electrical`` took 10 to 12 minutes at ``-j 3``, ``--only frozen`` 5 and the routing check 21.

What failed or was not checked
------------------------------

* Setup at SS misses by 18.6 ps (L12s, ten endpoints) and the slew limit at six pins, so the pending row stays with
  the L12s figure. Three attempts of this approach ran to sign-off (L8, L11, L12); L9 and L10 were stopped before
  routing ended. What remains is the cost of routing frozen nets again: about 4,600 of them, mostly because new cells
  stand under their M1 and M2 wires (2,700 in L12) and near the east strip's mouth, where the scratch route needed
  890 more. A placement that keeps new cells off the sites under frozen wires would avoid most of them; it was not
  tried.
* L12 has three router shorts on M2 above the north-east corner of the east pilot macro. L8 is the run whose routing
  ended clean (0 markers), with setup at -63.6 ps. The flow's final report (``make eco-lane``'s last step) stops on
  L11 and L12, because extraction refuses a layout with a short (RCX-0577), so their timing comes from sign-off alone.
* The clock trunk's non-default spacing is not kept by the scratch route, because its held wires carry no rule. New
  wires run beside it at the least spacing, and in L8 every frozen flop was clocked 10 to 47 ps later than in the
  frozen lane. Blockages beside the trunk (L9) were not judged, since L9 was stopped. Sign-off's routing check holds
  nets with a non-default rule to the LEF's spacing only.
* Hold at FF is met at sign-off but by 6.0 ps, under the lane's margin of 10 ps for the top's flat timing. The repair
  on the global route reached 4.6 ps on its own estimate and stopped (RSZ-0064) on frozen-to-new paths into the pilot
  store's port registers. Nothing repairs after routing, because a routed repair would route again outside the
  scratch session.
* The request stages stand at the centroid of their loads after global placement, which puts them near the unit
  rather than beside the store's port registers: global placement draws the new logic between them towards the unit.
  Holding them at the registers that they serve during placement (L10) crowded the strips.
* ``make eco-lane-check`` passes on L12: all 11,146 endpoints of the routed netlist carry the new netlist's function
  in the simulation on 3,072 words, with the copy of one clock gate taken as such (40d1b97). A copy with another
  enable fails the comparison, and ``make eco-lane-check-fault`` still fails the frozen lane (290 endpoints). This is
  a simulation, not a proof; sign-off's ``equiv`` was not run.
* ``make eco-lane-scan`` on L12 shifts all eight chains (961 to 1,639 flops, chain 1 being the longest) and passes.
* The incremental route in the ECO's own session (``ECO_ROUTE=session``) was not run on the new netlist.
* The new netlist comes from the rewritten patch, which is not on this branch: ``eco/noise_threshold.patch`` here is
  still the patch of runs L3 to L7, so ``make eco-lane`` from this branch alone synthesizes that one. The runs copied
  the rewritten patch's synthesized netlist into ``build/eco/lane/synth.v`` and kept make from rebuilding it.
* Not run on L8 to L12: DRC, LVS, power and IR drop, the bench on the routed netlist, sign-off's ``equiv``, the clock
  spread check, the ECO lane's views and the top with ECO lanes.
