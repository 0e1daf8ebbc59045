Layout of the noise threshold ECO with registered selects, runs L3 to L7
========================================================================

These runs put the patch with both selects registered (eco-synth-2) onto the rebuilt frozen lane, layout R19, whose
``6_final.def`` has the MD5 sum ``1cedc943821a5fa7a90d7c3c3905a401``. Each run is ``make eco-lane THREADS=4`` from
its commit, which builds the frozen lane, synthesizes the patched RTL, computes the edits and runs the ECO stage.
Sign-off runs are ``signoff run signoff/fhgw_lane_eco.toml --only slack,electrical -j 3``, each into a folder of its
own.

The edit list is the same in every run:

* 730 registers are new and none is removed, 5,514 gates are copied from the new netlist (5,407 cones and the
  inverters of moved pins) and 1,789 frozen pins move to new nets.
* 490 frozen endpoints change, 509 with the moved pins, and 3,270 frozen cells that then drive nothing are removed.
* 6,238 new cells are placed, 2,981 of them fenced into the reserve, with 101 taps added there.

Run L3: the stage as it was
---------------------------

At 4e0218b the stage differs from the one of runs L1 and L2 only in its chain trace. It first stopped after
placement with ``chain 4 does not end on scan_out[4]``: the rebuilt frozen lane links two flops of chain 4 through a
``CKINVDCx20`` that the frozen repair put there, and the trace and the edit list followed buffers and plain
inverters alone. Both now follow clock inverters too. The edit list came out the same.

L3 then ran to its end and failed there. The incremental route of the 9,857 changed nets left 5,995 markers after
12 iterations, and the full route that follows ended after 33 minutes with one short on M4 (``eco_net_033562``
against ``eco_net_033622`` at 47.70, 87.98 um). Extraction refuses a layout with a short, so the stage
stopped before any repair on extracted wires, and L3 gave no timing figure.

Causes and fixes
----------------

**Scan enable.** The unit's 675 flops took the scan enable of the frozen flop that each of their four groups follows.
Four frozen leaf nets of the scan enable tree then carried 184 to 186 pins each (L3's placement), and L2s read 476 ps
of slew there, behind the few buffers that the limit repair had put on them on placement's estimates. The unit's flops
now have a tree of their own from the ``scan_en`` port: 29 leaves of 24 flops by rows of the reserve, four middle
buffers and a root at the reserve's south edge. The frozen tree keeps its buffers and loads, and the 55 new flops
outside the reserve stay on the frozen leaves, one to three each.

**Select registers.** Global placement left each copy of ``measure_select`` and ``gate_job`` between its loads and
the next-state logic in the reserve, up to 17 um from the centroid of the gates that it selects. Each copy is now
moved to that centroid before legalization, and each buffer of its fan-out to the centroid of its own loads:

.. list-table:: Select copies in run L4 (routed, the flow's extracted parasitics)
   :header-rows: 1

   * - Register
     - Loads
     - Place (um)
     - Farthest load (um)
     - Clock (ps)
   * - ``measure_select[0]``
     - 70
     - 36.5, 100.4
     - 15.2
     - 318.4
   * - ``measure_select[1]``
     - 81
     - 102.1, 94.8
     - 9.8
     - 173.4
   * - ``measure_select[2]``
     - 66
     - 108.5, 74.0
     - 10.7
     - 321.8
   * - ``measure_select[3]``
     - 74
     - 52.3, 110.2
     - 9.3
     - 318.4
   * - ``gate_job[0]``
     - 14
     - 112.6, 69.7
     - 18.1
     - 319.5
   * - ``gate_job[1]``
     - 19
     - 113.8, 36.7
     - 9.4
     - 320.3

**Clock of the new flops.** The stage copied one frozen leaf for clusters of 16 new flops ordered by rows, across the
whole lane. The copies of ``measure_select`` west of the reserve (x 50 and 52 um in L3) then shared a leaf buffer 37
um away with flops of the reserve. Flops outside the reserve now join the frozen leaf nearest to them. In the reserve,
the middle level hung on the parent of one leaf: it put 35 fF on that net (69 ps of slew) and clocked the unit at 346
ps at the global route of attempt 1 (below), against 299 ps at the squares that it feeds. Each middle buffer now hangs
on a frozen net of its own near the reserve, whose arrival lets the flops below come out at the median of the frozen
flops nearby. At L4's global route the unit's flops were clocked at 308 to 352 ps (median 325.3) against 169 to 350 ps
(median 326.6) for the 1,869 frozen flops within 20 um of the reserve, and after routing at 292 to 336 ps (median
317.2) against 319.8. One such leaf in L4 stood high in the tree and clocked ``measure_select[1]`` 150 ps early, so L5
and L6 pass over leaves more than one level above the median depth.

**Routing.** The incremental route never converged at the pilot store's east strip (L1 to L3), so the stage now
routes every signal net from a fresh global route, as the frozen lane was, and calls detailed routing again while
markers remain.

**Repair.** L4 repaired on that global route as the frozen global route stage does: the clock tree evened out by the
router's own command with the frozen aims (25 ps skew, 55 ps slew), then ``repair_design``, ``repair_timing -setup``
with 5 ps and ``repair_timing -hold`` with 10 ps, and after routing the repair on extracted wires with the same
margins. L5 repaired only limits on the global route, and only on the change, and L6 returns to L4's repair without
the clock step (below).

Attempts at global route
------------------------

We judged these changes at the ECO's global route, each a run of the stage script in a folder of its own with L3's
edit list. The figures are the stage's own estimate at SS after its repair on the global route.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup (ps), TNS (ns)
     - Outcome
   * - 1
     - scan enable tree, select places, repair of the whole lane on the global route; L3's clock
     - -103.9, -21.9
     - routed and repaired: -74.0 at SS; unit clocked 47 ps after the squares; frozen arithmetic at -62
   * - 2
     - leaves on the parents of the nearest frozen leaves, two to a parent
     - -88.3, -18.7
     - clusters reached parents up to 73 um away, 72 ps on one leaf; stopped
   * - 3
     - middle buffers on frozen nets by arrival, within 10 ps of the aim
     - -89.5, -22.0
     - one middle buffer took 44 ps at the end of a long wire; stopped
   * - 4
     - the same within 20 ps, nearest net first
     - -91.0, -19.9
     - unit at a median of 325.3 ps against 326.6; kept
   * - 5, 6
     - timing repair of the change alone, frozen cells and nets held (setup and hold, then setup alone)
     - -510 (limits only)
     - the router's repair took both back whole, for lost hold on held scan links
   * - 7
     - attempt 4 with the clock tree evened out first (the script of L4)
     - -94.6, -18.6
     - same as L4
   * - 8
     - attempt 7 with ``u_noise.word_q`` moved to its loads at the squarers
     - -96.0, -21.5
     - detailed routing at 154 markers after 14 iterations against 22 in L4; stopped

Run L4
------

L4 ran at 33c6eb1. Routing ended with no marker, and the repair on extracted wires kept four rounds (-166.8 ps after
routing, then -166.5, -76.9, -73.5 and -72.8). The final report gave -72.8 ps of setup at SS (TNS -14.4 ns) and
hold of 36.5 ps at SS and 10.0 ps at FF, with no pin over a limit. Sign-off on it, run L4s (``--out
/var/cache/fhgw/so_eco3_1``), gave SIGNOFF FAIL::

    FAIL  electrical   13 of 14 items passed, 740 s
            fail pending/*: nothing fails under the pending row fhgw_lane_eco:electrical: remove the row
    OPEN  slack        35 of 36 items passed, 742 s
            fail setup/func/SS: -0.05786 ns (at least 0), u_engine.g_unit[1].u_butterfly.w_cos[10]$_DFF_P_/QN to
            u_engine.g_unit[1].u_butterfly.u_product.real_high[22]$_DFF_P_/D; 355 of 18371 endpoints miss, by
            10.6 ns in all
    figures: period_ns=0.904 setup_slack_ns=-0.05786 hold_slack_ns=0.009309

Every slew and capacitance limit holds at every corner; the closest pin is ``u_pilot_store.u_pair.address_q[0][1]``
at 308 ps against 320 at SS. The one electrical item that fails is the pending row itself, which is therefore
removed. Setup fails at SS in the functional mode alone. The failing endpoints fall into these groups:

.. list-table:: Failing setup endpoints of L4s (SS, functional mode)
   :header-rows: 1

   * - Endpoints
     - Start
     - Count
     - Worst (ps)
   * - butterfly products, both units (frozen)
     - the butterflies' own operand registers
     - 104
     - -57.9
   * - phase rotation (frozen)
     - ``u_rotate.step_now``
     - 48
     - -57.4
   * - readout beat count and descriptors (frozen)
     - ``u_out.half_now``
     - 8
     - -56.9
   * - peak search squares
     - ``u_noise.word_q``
     - 89
     - -56.4
   * - pilot store port registers
     - ``engine_on_pilot``, ``u_out.response_index``
     - 4
     - -52.6
   * - peak search squares
     - ``u_peak.measure_select``
     - 20
     - -48.9
   * - noise unit
     - ``u_peak.power``, ``u_noise.product``
     - 6
     - -47.2
   * - correlator and butterfly inputs (frozen)
     - data store read data, ``u_engine.flight_window``
     - 69
     - -34.0
   * - reset of a few registers
     - ``rst_n``
     - 7
     - -27.8

The frozen arithmetic meets by 16.9 ps in the frozen lane under the same final report, and it has no path to the
change. It lost its slack to the repair on the global route, which works on estimated wires over the whole lane: it
resized 16,636 cells, took out 1,673 buffers and rebuilt 1,063 cones of logic, so that 5,079 frozen cells went,
3,825 took another footprint and 5,735 moved. The clock step also sized frozen tree buffers down
(``clkbuf_5_9_0_clk`` from ``BUFx6f`` to ``BUFx4``). The repair on extracted wires then ends with the frozen arithmetic
and the squares within 2 ps of each other. The change's own paths (squares, pilot store ports, noise unit) close to
within 47 to 57 ps, against 271 and 306 ps in L1s and L2s.

``make eco-lane-check`` on L4 passed: all 10,078 endpoints of the routed netlist (8,445 registers, clock gates and
memories) carry the new netlist's function in the simulation. ``make eco-lane-scan``, with ``ECO_LANE`` set to a copy
of L4's outputs, shifted all eight chains (961 to 1,171 flops) and passed.

Runs L5 to L7
-------------

L5 (6c0e174) held the frozen cells and the nets between them and repaired only limits on the global route, so that
the frozen arithmetic keeps its cells, and left timing to the repair on extracted wires. It also passed over leaves
high in the tree for the new flops outside the reserve. The change's own paths then came out of routing 478 ps short
(TNS -166.5 ns, 82 pins over limits), and the repair on extracted wires kept rounds at -478.4, -348.6, -313.8,
-312.2, -311.5, -314.8 and -314.6 ps. We stopped it after nine rounds and took the repair of limits alone back.

L6 (106c9c0) repairs the whole lane on the global route as L4 did, but leaves the frozen clock tree as it is: the
clock step had sized frozen tree buffers down in L4 and gained nothing against attempt 1, which ran without it. It
keeps L5's choice of leaves, which clocks ``measure_select[1]`` at 307.7 ps, and the unit's flops come out at a
median of 299.2 ps against 299.8 ps for the frozen flops around the reserve. Routing ended with no marker, at
-344.1 ps, and the repair on extracted wires kept nine rounds down to -161.1 ps (TNS -10.5 ns in the final report,
hold 34.7 ps at SS and 12.1 ps at FF). Sign-off on it, run L6s (``--out /var/cache/fhgw/so_eco3_2``), with the
electrical row gone from the pending list::

    PASS  electrical   13 of 13 items passed, 732 s
    OPEN  slack        35 of 36 items passed, 733 s
            fail setup/func/SS: -0.14499 ns (at least 0), u_noise.word_q[12]$_DFFE_PP_/QN to
            u_peak.square_high[0][17]$_DFF_P_/D; 305 of 18371 endpoints miss, by 7.386 ns in all
    figures: period_ns=0.904 setup_slack_ns=-0.14499 hold_slack_ns=0.011508

Without the clock step the frozen arithmetic lost less (butterfly products from their own operands -42.6 ps and from
the readout state -48.9 ps, phase rotation -27.3 ps, readout -35.4 ps), and TNS fell from 10.6 to 7.4 ns, but one
endpoint stands far behind the rest. Its path ends in an ``XOR2x2`` of rebuilt logic (``remap9902``), with 91 ps in
the gate and 58 ps of wire to ``u_peak.square_high[0][17]``. The next worst endpoint misses by 73.9 ps. The groups
that the change touches in L6s are the squares from ``u_noise.word_q`` (80 endpoints, -145.0 and then -73.9 ps), the
squares from ``measure_select`` (29, -55.7 ps), butterfly inputs from the pilot store's read data (32, -55.8 ps) and
the pilot store's port registers from ``gate_job`` and ``engine_on_pilot`` (7, -48.0 ps).

L7 (7866e3d) kept L6's stage but held, during the repair on the global route, the 53,300 frozen cells that share no
net with a new cell, so that frozen arithmetic away from the change keeps its cells. That repair then kept its work
(773 frozen cells took another footprint, against 3,461 in L6), but the squarers of the peak search are such frozen
cells, and the squares from ``u_noise.word_q`` stood at -144.0 ps on the global route against -92.7 ps in L6. After
routing (-259.7 ps) the repair on extracted wires kept rounds at -259.7, -226.4, -184.4, -167.7 and -167.8 ps (TNS
-18.0 ns). We stopped it there, after seven rounds, and took the hold back (6fbfe31).

The branch keeps L6's script, which leaves the frozen clock tree as it is (585dbab later changes only a comment and
drops an unused list, and 6fbfe31 returns to it). L4 gave the better worst slack, with the clock step that changed the
frozen tree.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, functional mode)
     - L2s
     - L4s
     - L6s
   * - frozen lane (``6_final.def`` MD5)
     - ``7eb5f915...``
     - ``1cedc943...``
     - ``1cedc943...``
   * - setup at SS (ps), failing endpoints, TNS (ns)
     - -306, 717 of 18,359, -92.6
     - -57.9, 355 of 18,371, -10.6
     - -145.0, 305 of 18,371, -7.4
   * - worst setup endpoint
     - squares from ``u_noise.state``
     - butterfly product (frozen)
     - square from ``u_noise.word_q``
   * - setup at FF and TT (ps)
     - met
     - +194.4, +119.2
     - +200.3, +124.6
   * - hold at SS, FF, TT (ps)
     - 8.9 (worst)
     - 34.6, 9.3, 21.6
     - 34.2, 11.5, 20.6
   * - pins over the slew limit at SS, TT
     - 45, 14
     - 0, 0
     - 0, 0
   * - pins over the capacitance limit
     - not in the record of L2s
     - 0
     - 0
   * - shift mode, setup and hold
     - met
     - met (worst hold 9.3 at FF)
     - met

What failed or was not checked
------------------------------

* Setup at SS still misses: -57.9 ps in L4s and -145.0 ps in L6s, whose script the branch keeps. Two causes remain.
  Every frozen wire is routed anew and the whole lane is repaired on the estimate of that global route, which costs
  frozen arithmetic that has no path to the change up to 58 ps and leaves single far gates such as L6s's worst. The
  change's own paths miss by 47 to 74 ps, worst from ``u_noise.word_q`` to the squarers of points 0 and 3, some
  75 um west of the reserve.
* What we would try next: keep the frozen wires and cells, which the incremental route could not (it leaves
  thousands of markers at the east strip's mouth), by routing the changed nets alone against the frozen wires held
  as special wires and splicing them into the patched DEF; and register the noise unit's word beside the squarers
  in the patch, so that the 75 um lie between two registers, which would need the bench and the cycle counts again.
  Moving ``u_noise.word_q`` out to the squarers in the layout alone (attempt 8) crowded the routing, and holding the
  frozen cells away from the change (L7) left the squarers unrepaired.
* L3 failed at extraction and gave no timing figure. L5 and L7 were stopped in their repair on extracted wires and
  not signed off.
* The attempts at global route are the stage's own estimates, not sign-off, and attempts 2, 3, 5, 6 and 8 were
  stopped before routing ended. L4 and L6 differ in two changes (the clock step and the choice of leaves), so the
  gain of each alone is not measured.
* ``make eco-lane-check`` passed on L4 and L6, and ``make eco-lane-scan`` passed on both (eight chains, 961 to
  1,171 flops). The check is a simulation on 3,072 words, not a proof, and sign-off's ``equiv`` was not run.
* ``make eco-lane-views`` ran on L6 and wrote the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
  without an error; the views themselves were not checked.
* The project's clock spread check (``scripts/check_clock_tree.tcl``, limit 45 ps), run by hand on L6 with the
  parasitics of L6s, passed: 8,419 registers between 283.3 and 321.9 ps at SS (38.6 ps) and 26.2 ps apart at FF. It
  was not run on L4.
* Sign-off's ``frozen`` check on L6 (run L6f, ``--only frozen -j 3 --out /var/cache/fhgw/so_eco3_3``) passed, 4 of
  4 items: the ports, the pins' shapes and order and the outline are those of the frozen ``6_final.def``. It was not
  run on L4.
* Sign-off's placement, macros and grid checks on L6 (run L6l, ``--out /var/cache/fhgw/so_eco3_4``) passed, 4, 11
  and 7 items, with a cell area of 8,550.7 um2 in the die of 44,808 um2.
* Sign-off's routing check on L6 (run L6r, ``--out /var/cache/fhgw/so_eco3_5``) passed, 6 of 6 items, with
  658,000 um of wire; nets with a non-default rule were held to the LEF's spacing only.
* Not run on L4 or L6: DRC and LVS, power and IR drop and the bench on the routed netlist.
* The hold margin of 10 ps that the lane keeps for the top's flat timing is met in L6s (11.5 ps at FF) but not in
  L4s (9.3 ps at FF).
* The top with ECO lanes was not run again.
