Whole sign-off of the ECO lane and of the top with ECO lanes, runs ET3, EW4, EW5, ET5 and F5
============================================================================================

Each run is a whole ``signoff run`` under ``/usr/bin/time -v``, with the peak resident size of its largest process.
The top with ECO lanes keeps the frozen top's layout, netlist and parasitics; only its GDS and the lanes' views
change with the lane (``eco/eco_top.mk``).

ET3: the top with L13 lanes
---------------------------

``signoff run signoff/fhgw_top_eco.toml -j 11`` at 16f255a on the build of layout L13, alone on the machine but for
the timing ECO's own runs. It ended after 2 hours 3 minutes, 19.9 GB at its largest process::

    PASS  drc          3 of 3 items passed, 7059 s
            note: the deck ran on 855 of the die's 4272 windows; --seed draws others
    OPEN  slack        41 of 42 items passed, 4663 s
            fail min_period/func/SS: -0.049935 ns (at least 0), u_lane0/clk; 8 of 8 endpoints miss
    FAIL  levels       0 of 1 items passed, 0 s
            fail fhgw_lane: build/signoff/fhgw_lane_eco/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fhgw_top_eco: run once with --record, and commit it
    SIGNOFF FAIL fhgw_top_eco (not signed off): 26 passed; failed: levels, record; open: slack

Every other check passed: DRC 0 in 855 windows, LVS, IR 0.31% (2.1 mV), power 776.6 mW with eight ECO lanes at
95.3 mW each, mutants 86.7% (control 80%), coverage 98.8% and 96.8%, setup +16.5 ps at SS and hold +3.2 ps at FF at
the top. The misses are L13's own (its setup miss as the lanes' minimum period, and its FAIL in ``levels``) and the
missing record row. It was the first whole run of the top with ECO lanes to end; ET1 had been stopped by the kernel
at 16.9 GB with two other sign-off runs beside it.

EW4: the ECO lane, layout L17
-----------------------------

``signoff run signoff/fhgw_lane_eco.toml -j 4 --record`` at 950b926, beside ET5. It ended after 1 hour 25 minutes,
11.1 GB at its largest process::

    PASS  frozen       7 of 7 items passed, 500 s
    PASS  equiv        6 of 6 items passed, 749 s
    PASS  electrical   13 of 13 items passed, 904 s
    PASS  slack        36 of 36 items passed, 913 s
    FAIL  clocks       8 of 10 items passed, 1572 s
            fail slew/func/TT: 71.822 ps (at most 60), u_noise_port_east.data[25]$_DFF_P_/CLK; 12 of 9487 pins over
    PASS  drc          3 of 3 items passed, 4807 s
    PASS  mutants      2 of 2 items passed, 5063 s
    figures: ... power_mw=95.468 period_ns=0.904 setup_slack_ns=0.006758 hold_slack_ns=0.009196 ...
    SIGNOFF FAIL fhgw_lane_eco (not signed off): 27 passed; failed: clocks

Setup +6.8 ps at SS and hold +9.2 ps at FF; equivalence on the edited netlist passes, so the 53 undecided multiplier
bits of EW2 are gone; DRC 0 in the sampled windows, IR 0.36% (2.5 mV), power 95.5 mW, coverage 99.1% and 97.5%,
mutants 93.3% (control 80%); frozen: 9,159 cells added, 861 removed, 40 resized, 0 moved, 14,010 nets routed again.
The clock slew miss lies on one leaf of the change (``runs/eco-timing-1.rst``) and now stands in ``signoff/pending``
as ``fhgw_lane_eco:clocks``; EW4 started before that row, so it reads FAIL. The run wrote the lane's figures to
``runs/signoff.csv``.

EW5 is the same configuration at the same commit with the row in ``signoff/pending``, into a folder of its own, so
that the top's run (which reads the lane's default folder in ``levels``) was not disturbed. With three cores beside
ET5 it had passed 23 checks and read ``clocks`` as OPEN after 50 minutes::

    OPEN  clocks       8 of 10 items passed, 2868 s
            fail slew/func/TT: 71.822 ps (at most 60), u_noise_port_east.data[25]$_DFF_P_/CLK; 12 of 9487 pins over
            [open: clock slew at TT 71.8 ps against 60 ps at 12 flops of the change's request stages ...]

It was stopped after 71 minutes, with DRC at window 40 of 97 and mutants not begun, because it would not have ended
before this hand-in. No whole run of the ECO lane with an OPEN verdict has ended: EW4 is the whole run, and its one
failed check is now a listed row.

ET5: the top with L17 lanes
---------------------------

``signoff run signoff/fhgw_top_eco.toml -j 10 --record`` at 950b926 on the views of L17, started beside EW4. It ended
after 2 hours 1 minute, 19.3 GB at its largest process::

    PASS  slack        42 of 42 items passed, 4481 s
    PASS  clocks       16 of 16 items passed, 5704 s
    PASS  power        4 of 4 items passed, 6046 s
            note: the power of fhgw_lane is only what Liberty and power.macro_mw state, if anything, so power and IR
            drop are estimates
    PASS  drc          3 of 3 items passed, 7265 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail fhgw_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL fhgw_top_eco (not signed off): 27 passed; failed: levels

Every top path meets with L17 lanes: setup +16.5 ps at SS (the CPRI inputs, as with frozen lanes), hold +12.3 ps at
FF, where L13 lanes had left +3.2 ps from ``scan_in[0]`` (ET3); the lanes' minimum period now meets the 904 ps clock
(898.0 ps in the SS view). DRC 0 in 855 windows, LVS, crossings, clocks (skew 36.7 ps, port skew 26.2 ps), coverage
98.8% and 96.8%, mutants 86.7% (control 80%) pass. ET5 started at the same moment as EW4, which empties the lane's
folder first, so it found no judged run of the lane: ``levels`` failed, and power and IR counted the lanes by their
Liberty views alone (14.1 mW, IR 0.29%). Those two figures are not the top's; ET3's, with the lane's 95.3 mW in each
placement (776.6 mW, IR 0.31%), stand for them, and EW4's lane draws 95.5 mW. The power row was left out of
``runs/signoff.csv``. A top run must start after its lane's run has ended, as ``make signoff`` orders them.

F5: flat timing with ECO lanes
------------------------------

``make checks-eco TOP_SIGNOFF=...`` at 950b926 on the build of L17, with the lane's layout and parasitics from EW4 and
the top's from ET3 (the same top layout, netlist and parasitics as ET5's). Flat timing links the top with the lane's
netlist in all eight placements, each with the lane's SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - frozen lanes (F4)
     - ECO lanes (F5)
   * - setup, func, SS
     - +14.0 ps
     - -10.7 ps at ``cpri1_data[35]``, 5 endpoints, -207.6 ps in all
   * - hold, func, FF
     - +12.3 ps
     - +9.6 ps (inside each lane)
   * - hold, func, SS
     - --
     - +37.9 ps
   * - setup inside each lane, SS
     - --
     - +5.9 ps
   * - setup across each lane's ports, SS
     - --
     - +120.9 ps at the least (``u_lane6``, ``u_lane7``)
   * - shift mode, SS and FF
     - pass
     - pass (hold +9.6 ps at FF)

The five failing endpoints are the deframers' capture flops of links 0 and 1. Their paths are the top's own and did
not change; the SDC takes the CPRI inputs' reference from the registers' mean clock arrival, and in the flat netlist
those are mostly the lanes' (75,896 of 83,011), whose registers come 24 ps later on average with ECO lanes (318.2
against 293.7 ps at SS). The reference chosen was
``u_lane4/u_out.exponent_step[1][6]`` at 563.5 ps, against the top's mean of 536.9 ps. The top's own sign-off meets
these inputs by +16.5 ps (ET3 and ET5). The row ``eco_flat_timing`` lists the miss.

The other checks of ``make checks-eco``: scan shift through all 8 chains of the ECO lane and all 18 of the top with ECO
lanes, four-state reset at both levels, outline, pin sides, channels and SLVT share (1.5% lane, 1.5% over the chip)
pass. Utilization (57.18%) and the ECO lane's clock spread (116.6 ps at SS and 82.5 ps at FF over all 9,487
registers, limit 45 ps) fail and stand as ``eco_lane_utilization`` and ``eco_lane_clock_skew``. The spread comes from
the change's own clock: the noise unit's leaves clock at 270 ps and the request stages and captures at up to 386.6
ps, against 279 to 313 ps for the frozen registers. Each placement's registers stand 23.6 to 42.8 ps after the top's
mean (limit 45 ps).

Memory
------

.. list-table:: Largest process of each whole run
   :header-rows: 1

   * - Run
     - Configuration
     - Cores
     - Time
     - Peak resident
   * - ET3
     - ``fhgw_top_eco``
     - 11
     - 2 h 3 min
     - 19.9 GB
   * - EW4
     - ``fhgw_lane_eco``
     - 4
     - 1 h 25 min
     - 11.1 GB
   * - ET5
     - ``fhgw_top_eco``
     - 10
     - 2 h 1 min
     - 19.3 GB

The figure is the largest single process, the sign-off command's own, as ``/usr/bin/time -v`` gives it; the DRC
windows and simulations beside it add to the machine's use. With ET5 and EW4 side by side the machine used 25 to 28
GB in all.
