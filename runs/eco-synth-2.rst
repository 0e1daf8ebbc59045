Registered selects of the noise threshold ECO
=============================================

The routed ECO lane missed setup by 271 and 306 ps at SS (runs L1s and L2s), worst from ``u_noise.state`` into the
peak search's squares. The patch decoded two selects without a register. ``measure_select`` was ``state == FLOOR ||
state == GATE`` of the noise unit and chose the squarers' input word, and ``job == JOB_GATE`` chose the pilot store's
port inputs and the window unit's first mask word. Both decodes sat in front of wide multiplexers, far from their
loads in the layout (in run L1, 275 ps from the state flop's clock to the squarers' multiplexer). We gave each select
a register loaded from the next state, so that the select is a flop output that can be placed among its loads.

Rebase
------

The removal of 55 unread register bits (d506c71) changed two hunks of ``fhgw_lane.sv`` under the patch, which no
longer applied. The pilot copy of the symbol record now leaves out the record's top bit, so the rebased patch puts the
new ``threshold`` field just below ``rotate`` rather than on top. A copy with the field on top loses bit 7 of ``M``
and fails ``lane_noise_wide`` with 29 errors. The rebase is c0e7e9c. ``make eco-rtl`` applies it with no fuzz, and
``make eco-rtl-fault`` still sees it refused when the peak search's ``busy`` line, which a hunk holds as context, is
changed.

Change
------

At 7de1e2e:

* ``noise_gate`` forms its next state in a block of its own and gives ``measure_next`` (next state ``FLOOR`` or
  ``GATE``) in place of the decoded select.
* ``peak_search`` registers ``measure_select`` from it, in four copies, one for the 32 multiplexers of each point.
* The engine sequence sets ``gate_job`` in the transition into ``JOB_GATE`` and clears it in the one out of it. One
  copy selects the pilot store's port 0 and the other the window's mask word.
* The gate pass switches port 0 alone. Port 1's address and data, which its low enables leave unused, stay with the
  readout and the correlation, which takes 146 loads off the select.

The registers hold what the decodes gave in every cycle, so no cycle count changes. The three ECO cases give the
``dmrs_cycles`` that they gave before the change (24,753, 25,269 and 25,268), and the frozen cases 24,439.

Synthesis
---------

We ran ``make eco-synth``, ``make eco-synth-unit`` and ``make eco-synth-frozen`` with three threads, on the rebased
patch before the change and again after it. The paths through the selects were read from a second synthesis of each
patched lane with the same script and inputs, which gave the same figures, with its timing report restricted to the
select registers or the old state and job registers as start points.

.. list-table::
   :header-rows: 1

   * - Figure (ideal clocks, before repair)
     - Frozen lane
     - ECO lane, c0e7e9c
     - ECO lane, 7de1e2e
   * - cells, registers
     - 42,561, 7,689
     - 48,015, 8,413
     - 46,975, 8,419
   * - area (um2)
     - 21,233.2
     - 21,917.4
     - 21,810.5
   * - worst slack (ps), TNS (ps)
     - -166.0, -52,947
     - -136.4, -36,170
     - -191.0, -40,728
   * - worst endpoint
     - ``u_engine.g_unit[0]`` butterfly product
     - ``u_corr.write_data[124]``
     - ``u_twiddle_init.z[13]``
   * - select into the squares (ps)
     - --
     - -109.1 from ``u_noise.state[1]``
     - -78.6 from ``u_peak.measure_select[2]``
   * - select into the window mask (ps)
     - --
     - +1.5 from ``job[1]``
     - -8.1 from ``gate_job[1]``
   * - select into the pilot store (ps)
     - --
     - +60.6 from ``job[1]``
     - +93.4 from ``gate_job[0]``
   * - endpoints of the worst 300 reached from a select, first rank
     - --
     - 76, 21st
     - 12, 161st
   * - ``noise_gate`` alone: cells, registers, worst slack (ps)
     - --
     - 3,046, 675, -13.5
     - 3,058, 675, -1.0

After the change no path runs from ``u_noise.state`` or ``job`` into the squares, the pilot store or the window mask.
The 730 registers beyond the frozen lane are the 724 of run eco-synth-1 and the six select copies. The worst paths of
both ECO runs and of the frozen run lie in frozen arithmetic (correlator, butterflies, twiddle setup, readout),
which the frozen flow closes with repair. Their slack moved by up to 70 ps between runs that differ only in the
selects (table below), because synthesis rebuilds that arithmetic differently each time.

The squares remain the closest paths that the ECO touches. The squarers' input multiplexer lies on their data paths
as well, which keep little at synthesis (+9.8 ps from ``u_engine.profile_data`` and -19.1 ps from ``u_noise.word_q``
after the change, +23.5 and +11.9 before). The select register reaches the multiplexer through the buffers of its 32
loads at 164 ps, 55 ps after the noise unit's data word reaches the same gate::

    Endpoint u_peak.square_high[2][19]$_DFF_P_/D, slack -78.5677
    Startpoint u_peak.measure_select[2]$_SDFF_PP0_/CLK, rising edge of clk
       69.6820    69.6820 ^      2     2.9961    49.0117  u_peak.measure_select[2]$_SDFF_PP0_/CLK -> QN (DFFHQNx1_ASAP7_75t_L) _007115_
       12.6143    82.2963 v      2     2.0127    17.3079  _053695_/A -> Y (INVx3_ASAP7_75t_L) _011775_
       81.5833   163.8796 v     27    26.1110    76.4907  _053728_/A -> Y (BUFx4_ASAP7_75t_R) _011808_
       26.5990   190.4786 ^      1     0.9043    32.3092  _072900_/B -> Y (NAND2x1_ASAP7_75t_L) _031738_
       42.8501   233.3287 ^      4     5.7110    41.6402  _072901_/B -> Y (OA21x2_ASAP7_75t_L) _031739_

Before the change the select reached the multiplexer at 285 ps, through the state decode and a two-level buffer tree.
The 121 ps gained there gave 30 ps at the squares, because this run built the squarers slower. We also synthesized the
lane, from copies of the patched RTL that were not kept, with other numbers of copies of this select:

.. list-table::
   :header-rows: 1

   * - Copies
     - Select into the squares (ps)
     - ``profile_data`` into the squares (ps)
     - Worst slack of the lane (ps)
   * - 1
     - -95.1
     - +12.3
     - -153.5
   * - 4 (kept)
     - -78.6
     - +9.8
     - -191.0
   * - 8
     - -50.2
     - +12.1
     - -155.3
   * - 16
     - -44.7
     - -17.1
     - -123.0

More copies bring the select closer to the data but cannot pass it, and a further run that split only the window's
select moved the squarers' select path to -53.2 ps with nothing changed in the peak search. We kept one copy for each
point. The window's select drives ten multiplexers in both polarities from a flop of the smallest drive, which repair
sizes up. Its data path from the engine's word keeps +50.3 ps.

Function checks
---------------

Run N5, ``signoff run signoff/fhgw_lane_eco.toml --only design,bench,coverage,mutants -j 3``, at 7de1e2e, gave
SIGNOFF PARTIAL with every check that ran passing::

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        15 of 15 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 598 s
    figures: bench_dmrs_cycles=25269

.. list-table::
   :header-rows: 1

   * - Figure
     - Run N3
     - Run N5
   * - ``bench_dmrs_cycles``
     - 25,269
     - 25,269
   * - lines, branches
     - 99.0% (1,450 of 1,464), 97.4% (556 of 571)
     - 99.1% (1,472 of 1,486), 97.4% (573 of 588)
   * - mutants over all modules, in control logic
     - 28 of 30, 15 of 20
     - 28 of 30, 16 of 20

Every uncovered line and branch is in frozen logic. Four mutants of the draws fall in the noise unit. Three are caught
by ``lane_noise_reset`` (the divisor, the gate pass's pace and the division's first step), and the sign-off proved
the fourth, in the new next-state block, equivalent. The six survivors are frozen lane mutants (``butterfly.sv:131``,
``store_pair.sv:87``, ``fft_engine.sv:168`` twice, ``addr_gen.sv:102`` and ``dmrs_corr.sv:299``), for which the
record "Commit timing runs, shorter top cases and surviving lane mutants" (section "Lane mutants that survive") gives
the reason why none changes an output.

Because the top with ECO lanes takes the same patch, we also ran ``signoff run signoff/fhgw_top_eco.toml --only
design,bench -j 3`` (run N6). Both checks passed (9 of 9 bench items, ``bench_symbol_cycles`` 38,440), with the present
``top_eco_workload``, which had not run on the RTL before. The frozen lane's bench (``--only bench`` on
``signoff/fhgw_lane.toml``) passed 15 of 15 with ``bench_dmrs_cycles`` 24,439. Nothing under ``rtl/`` or ``tb/``
changed.

Not run
-------

* The layout ECO (``make eco-lane``) and the sign-off's slack and electrical checks on it. The row
  ``fhgw_lane_eco:slack`` stays open until they run.
* Before repair, the select into the squares still misses at synthesis by 78.6 ps, the noise unit's data word into
  them by 19.1 ps and the window's select by 8.1 ps. Whether the routed lane closes them is open.
* Gate-level simulation, equivalence with the RTL and every layout check of the ECO lane.
* The equivalence checker compared the patched lane's netlists of c0e7e9c and 7de1e2e from reset, twice with three
  threads, the second time with the registers that the reset leaves unset chosen freely. Both runs ended with no
  answer after about 680 s of search: they found no partner for the six new registers, and no trace in which the two
  designs part. That is no proof that the change keeps every cycle, which rests on the bench alone.
