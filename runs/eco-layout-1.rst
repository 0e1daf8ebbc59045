Layout of the noise threshold ECO, runs L1 and L2
=================================================

The ECO is a stage of its own on the frozen routed lane (``make eco-lane``, ``eco/eco_lane.mk``). It synthesizes the
patched RTL with the project's synthesis script, compares that netlist with the frozen routed netlist, edits a copy
of the frozen database and routes it. Run L1 started from the frozen lane whose ``6_final.def`` has the MD5 sum
``7eb5f91582c9ce8a0d344df66c859ca9``, built from the RTL before the removal of the 55 unread register bits, with
the noise threshold patch of the same date. It ran with four threads. Run L2 repeated it with one change to the
clock of the new flops (below).

Netlist edits
-------------

``eco/eco_cones.py`` simulates both netlists on 3,072 random words (half unbiased, half leaning to 0 or 1), with
ports, register states and memory outputs shared by name, and compares every register input, clock gate enable,
memory input and output port.

* 724 registers are new and none is removed: 675 in ``u_noise``, 16 in ``u_cfg``, eight in each of the four symbol
  copies and ``gate_start``. No register changes its clock.
* 484 frozen endpoints change. The 196 square registers of the peak search change because a multiplexer now stands
  in front of its squarers. With the new registers at rest (0) that multiplexer carries the frozen profile data, so
  the frozen squarers stay and their readers of the profile data move to the new multiplexer (1,264 frozen pins).
  A simulation of the frozen netlist with these moves leaves 287 endpoints changed: the pilot store's write data,
  address and controls, the engine sequence (``job``, ``token_*``, ``engine_on_pilot``) and two window mask bits.
* The cones of those 287 endpoints, of the new registers and of the substitution points are copied from the new
  netlist, back to frozen nets that carry the same word: 3,742 gates and 80 inverters. 989 frozen cells that then
  drive nothing are removed.

Two faults of the first edit lists were found and mended before L1:

* Moved readers included buffers on the scan chains, so links of three chains and the scan output of chain 0 took
  the multiplexer's output. Chain buffers now keep their input and their own readers move, and the stage traces
  every chain after stitching.
* Copied cones took frozen nets that lie behind a moved pin, which closed 70 combinational loops in the routed
  netlist. Such nets are no longer taken, and both netlists are searched for loops before they are simulated
  (``make eco-lane-check`` fails on the looped netlist).

Placement, scan and clock
-------------------------

The hard blockage over the reserve (85.55 to 105.55 um by 32.16 to 86.16 um) is removed and 101 taps are added in
the rows whose taps on either side stood two steps (49.9 um) apart. The unit's 2,977 cells are fenced into the
reserve; the other new cells are placed beside the frozen cells that they join. Frozen cells are locked through
placement and legalization.

The 724 new flops are scan flops of the drive that synthesis chose (``SDFHx1`` to ``SDFHx3``). The unit's 675 go
in four groups into the chains that pass nearest the reserve, the others behind the frozen flop nearest to each.
Every chain is traced from ``scan_in`` to ``scan_out`` after stitching:

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Frozen flops
     - 961
     - 961
     - 961
     - 961
     - 961
     - 961
     - 961
     - 962
   * - ECO flops
     - 961
     - 1,130
     - 1,177
     - 1,131
     - 1,130
     - 961
     - 961
     - 962

The new flops join the clock tree at leaf level. Clusters of 16 get a copy of a frozen leaf buffer, fed from that
leaf's parent net, and for the 676 flops on the root clock a middle level of six buffers keeps the frozen number of
stages. The leaf copied is the one within 60 um whose flops' clock arrival is nearest the median of the leaves there
(335 ps against 327 ps on placement's estimates).

Routing
-------

The incremental route (``global_route -start_incremental`` and ``-end_incremental``, then ``detailed_route``)
reroutes the 7,036 nets whose pins changed. It did not converge in any attempt: it stopped at 1,335 markers after
12 iterations (308 s) in L1, and at about 500 after 24 in an earlier attempt, all at the mouth of the pilot store's
east strip and above the east pilot macro (x 40 to 60 um, y 80 to 90 um). The stage then destroys every signal wire
and routes the lane again from a fresh global route, as the frozen flow does, which ended with 0 markers (global
route 51 s, detailed route 122 s). The whole stage took 15 minutes on four threads.

Timing
------

The stage repairs on extracted wires with the frozen detailed routing stage's margins (5 ps setup, 10 ps hold) and
the router's own repair, which kept 3 of 13 rounds. Sign-off then ran on the routed ECO lane (run L1s,
``signoff run signoff/fhgw_lane_eco.toml --only slack,electrical -j 2``), with SIGNOFF FAIL::

    FAIL  slack        35 of 36 items passed, 671 s
            fail setup/func/SS: -0.27097 ns (at least 0), u_noise.state[1]$_SDFFE_PP0P_/QN to
            u_peak.square_high[3][23]$_DFF_P_/D; 749 of 18359 endpoints miss, by 85.77 ns in all
    FAIL  electrical   9 of 13 items passed, 670 s
            fail slew/func/SS: 17 pins over; worst eco_cell_075836/A 0.4412 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst eco_cell_075836/A 0.3549 ns (at most 0.32)
    figures: period_ns=0.904 setup_slack_ns=-0.27097 hold_slack_ns=0.010224

Hold passes in both modes at every corner, and so does setup in the shift mode. The failing setup endpoints fall into
these groups (SS, functional mode):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Start
     - Count
     - Worst (ps)
   * - peak search squares
     - ``u_noise.state``
     - 167
     - -271
   * - pilot store write data, address and enables
     - ``job``, ``engine_on_pilot``
     - 276
     - -256
   * - noise unit registers
     - ``rst_n`` (synchronous reset), ``u_peak.power``, the unit's own
     - 131
     - -205
   * - frozen registers of the engine, correlator, peak search and data store
     - pilot and data-store read data, ``rst_n``, ``u_engine.flight_span``
     - 172
     - -172
   * - window mask
     - ``job``
     - 3
     - -119

The worst group is the patched RTL's own. ``measure_select`` is decoded from ``u_noise.state`` without a register
and selects the squarers' inputs in front of the peak search's squarers, which were the frozen lane's closest paths
(+25 ps in the final report of the frozen lane that L1 started from). Synthesis already put it at -157 ps with ideal
clocks and no wires (``u_noise.state[1]`` to ``u_peak.square_high[3][23]``, run eco-synth-1). In L1 the select takes
275 ps from the flop's clock to the multiplexer, the multiplexer 81 ps and the squarer 712 ps, and the new flops are
clocked 66 ps after the squares' flops (323 against 257 ps): the leaf copied for them read 335 ps on placement's
estimates, like its neighbours, but the routed tree runs earlier there. The pilot store's group is alike:
``job==JOB_GATE`` is decoded without a register and steers 256 multiplexers in the pilot store's strips, 140 um of
wire away from the reserve (the plan, "Noise threshold ECO", "Implementation"). Neither can be closed by repair
alone: a register for each select in the RTL takes the decode off these paths.

The 172 frozen endpoints met timing in the frozen lane. They lost slack to the loads that the change adds (the pilot
store's read data and the peak search's powers now also reach the unit, and ``rst_n`` now also reaches the unit's
registers) and to the full route, which rerouted every net of the frozen lane without the frozen stages' repairs.

.. list-table:: Attempts before L1 (same frozen lane, final report of each stage, SS)
   :header-rows: 1

   * - Attempt
     - Change
     - Setup (ps)
     - Hold (ps)
     - Outcome
   * - 1
     - all new cells in the reserve, timing repair on placement's estimates
     - -162 (estimate)
     - --
     - repair resized 51,405 frozen cells; stopped
   * - 2
     - limits only before routing, incremental route alone
     - --
     - --
     - about 500 markers after 24 iterations at the east strip's mouth; stopped
   * - 3
     - full route when the incremental route leaves markers
     - -315
     - 10.3
     - routed clean; the netlist held 70 loops, found later
   * - 4
     - frozen SPEF read for the frozen nets before repair, hold margin 15 ps
     - -616 (routed, before repair)
     - -34
     - 1,273 hold buffers and 1,944 pins over their limits; reverted
   * - L1
     - loops and chain buffers mended, clock leaf by nearby latency
     - -285 (-271 at sign-off)
     - 10.7 (10.2 at sign-off)
     - routed clean by the full route

Layout checks
-------------

Run L1l, ``signoff run signoff/fhgw_lane_eco.toml --only frozen,placement,macros,grid,antenna,routing -j 2``, gave
SIGNOFF PARTIAL with every check that ran passing::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 93 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  frozen       4 of 4 items passed, 290 s
    PASS  macros       11 of 11 items passed, 315 s
    PASS  routing      6 of 6 items passed, 885 s
    figures: die_area_um2=44808 core_area_um2=42998 cell_area_um2=8384.8 wire_length_um=6.5783e+05

The ``[frozen]`` table holds ports, pin shapes, pin order and outline to the frozen ``6_final.def``, and all four
hold. Its figures show what else changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - L1l
   * - cells added
     - 4,970
   * - frozen cells removed
     - 1,009
   * - frozen cells resized
     - 157
   * - frozen cells moved
     - 49
   * - nets rerouted
     - 38,640 (every net, by the full route)
   * - cell area (um2), utilization
     - 8,384.8, 55.9%
   * - router markers
     - 0

Clock spread and run L2
-----------------------

The project's clock check (``scripts/check_clock_tree.tcl``, with the limit of 45 ps) on L1, with sign-off's
parasitics (run L1k), failed at SS: 8,413 registers between 294.1 and 367.4 ps, 73.4 ps apart. The late ones were the
eight new ``u_cfg.next_threshold`` flops and the two frozen ``u_cfg.next_lane`` flops beside them, which their clock
gate drives directly: its load grew from two flops to ten at the frozen drive. Every other register lay within
325 ps. The stage now sizes such a gate up with its load (``ICGx1`` to ``ICGx4`` here), and run L2 repeated L1 with
that change and two threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - L1
     - L2
   * - clock spread at SS (FF), ps
     - 73.4 (34.2)
     - 34.8 (26.6)
   * - setup at SS, final report, ps
     - -285
     - -322
   * - hold at SS and FF, final report, ps
     - 16.7, 10.7
     - 39.5, 10.2
   * - cells added, frozen cells removed, resized, moved
     - 4,970, 1,009, 157, 49 (sign-off's ``frozen``, L1l)
     - 5,049, 1,009, 59 to another footprint, 34 (the stage's own count)
   * - ``make eco-lane-check``, ``make eco-lane-scan``
     - pass, pass
     - pass, pass

L2's clock check read the flow's own parasitics. Its setup differs from L1's by the full route alone, which drew
other wires: the incremental route again stopped with markers (1,544), and the stage took 19 minutes on two threads.
Sign-off on L2 (run L2s, the same ``--only slack,electrical -j 2``) gave SIGNOFF FAIL again::

    FAIL  slack        35 of 36 items passed, 725 s
            fail setup/func/SS: -0.30593 ns (at least 0), u_noise.state[1]$_SDFFE_PP0P_/QN to
            u_peak.square_low[3][24]$_DFF_P_/D; 717 of 18359 endpoints miss, by 92.63 ns in all
    FAIL  electrical   9 of 13 items passed, 724 s
            fail slew/func/SS: 45 pins over; worst u_noise.word_q[113]$_DFFE_PP_/SE 0.4761 ns (at most 0.32)
            fail slew/func/TT: 14 pins over; worst u_noise.word_q[113]$_DFFE_PP_/SE 0.3313 ns (at most 0.32)
    figures: period_ns=0.904 setup_slack_ns=-0.30593 hold_slack_ns=0.008855

The worst slews of L2 are on the scan enable of the unit's flops, behind the buffers that the limit repair put on
the net that they share with the frozen flop they follow.

What failed or was not run
--------------------------

* Setup and slew fail at sign-off (above). The two selects need a change of the patch, which then reruns the stage
  unchanged (``make eco-lane``). The slew misses lie on copied gates behind the long select nets in L1 and on the
  unit's scan enable in L2.
* The frozen lane was rebuilt after L1 from the RTL without the 55 unread register bits (``6_final.def`` MD5
  ``83a9804e982c4f67ac5f21a26f0126c8``). The noise threshold patch does not apply to that RTL: two hunks of
  ``fhgw_lane.sv`` fail, and the cleanup stores the pilot copy of the symbol record without its top bit, which the
  patch makes the top of the new ``threshold`` field. L1 and L2 therefore ran on a rebuild of the earlier frozen
  lane from commit bec7d7c, whose ``6_final.def`` has the MD5 sum that the first copy had (``7eb5f915...``), in a
  folder of its own, with the stage script of 9cf76a4 and 11cabaa. The stage has not run on the rebuilt frozen lane.
* ``make eco-lane-check`` (every register input, clock gate enable, memory input and output of the routed ECO
  netlist against the synthesized patched netlist, by simulation) passes on L1 and L2, and ``make
  eco-lane-check-fault`` shows it failing on the frozen netlist (484 endpoints differ). It is a simulation on 3,072
  words, not a proof: sign-off's ``equiv`` was not run.
* The scan shift simulation (``make eco-lane-scan``, run L1c, and again on L2) shifts all eight chains of the ECO
  lane, 961 to 1,177 flops long, and every one passes.
* Sign-off's DRC was started on L1 with two jobs and stopped after 27 of its 97 windows, to leave the cores to L2;
  it gave no verdict.
* Not run on the ECO lane: LVS, power and IR drop, the bench on the routed netlist, sign-off's ``equiv``, and the
  project's own floorplan checks.
* The new flops' clock leaves were chosen by placement's estimates of latency; the routed tree there runs about 60
  ps earlier, which costs the new-to-frozen paths that much.
