A data readout behind a transform, and the top bench's run time
================================================================

The top's sign-off C5 left mutant 97 alive, and ``bench-1.rst`` lists it as a miss of the top bench. The report of
C5 names it::

    survivor 97 (control): rtl/lane/fhgw_lane.sv:366: '!pass_active' stuck at 1, in the logic of u_lane6.u_out.grant

In placement ``u_lane6`` the line ``grant = grant_request && !pass_active`` becomes ``grant = grant_request``, so a
data readout may start while a transform pass or the correlation runs, and both then read the twiddle store. The
plan forbids this: a pass that has started runs to its end, and a readout that waits for it starts afterwards.

No top run reached the case. A data readout asks for the grant only when its symbol is next in readout order, and
while it asks no pass may start (``free_to_start``). A pass is therefore only running at that request when the data
symbol waited behind a DMRS response, whose readout uses the pilot store alone, and the next symbol's transform
started in the meantime. In ``top_workload`` the response leaves long before that, and ``top_overrun`` has no DMRS
symbol.

New run
-------

The case ``top_readout_wait`` (written by ``model/gen_cases.py``) plays DMRS symbol 0 and data symbols 1 and 2 of
slot 0 in all eight lanes, with both users rotated on PRBs 20 to 109. The run holds ``axis_tready`` low for 57,900
cycles from word slot 21,000, before the first response beat, to word slot 40,300. The responses are then still in
the lanes when symbol 2, which took the half that symbol 0 freed, starts its transform. The eight responses of 540
beats leave after the stall, inside that transform, and each lane's symbol 1 sections must then wait for its end.

The run simulates 148 us. The main bench's seven runs already take more than 40 s on this machine (below), so it is
an ``[[extra_bench]]`` of the top in ``signoff/fhgw_top.toml``, with the same testbench.

.. list-table:: Events of the run on the RTL (cycles)
   :header-rows: 1

   * - Event
     - Cycle
   * - stream starts, lanes ready
     - 17,360
   * - ``axis_tready`` low
     - 80,360 to 138,260
   * - CPRI stream ends, after symbol 2
     - 136,651
   * - mutant 97: first wrong beat of lane 6's symbol 1 section
     - 142,577
   * - run ends, 40 packets compared, none dropped
     - 163,964

Results
-------

Run B1 is ``signoff run signoff/fhgw_top.toml --only bench,coverage,mutants -j 4 --out build/so_top_1``::

    PASS  coverage     3 of 3 items passed, 260 s
    PASS  bench        11 of 11 items passed, 263 s
            note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1407 s
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

``mutants.csv`` gives mutant 97 as ``caught`` by ``fhgw_top_tb.case=top_readout_wait,...``. The new run passes on
the RTL in the coverage and mutant checks (the bench check runs only the main bench) and in B2 and B3. With mutant
97 on it fails at beat 2 of lane 6's first symbol 1 section, with 30 errors::

    ERROR cycle 142577 (128890060): lane 6 packet 1 (frame 165 slot 0 symbol 1) beat 2: ff 3bb9ce68bb14ef04, expected ff 278dd99306b3a003

.. list-table:: The top's mutant check
   :header-rows: 1

   * - Draw
     - C5
     - B1
   * - all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - survivors
     - 3, 4, 97, 105, 110
     - 3, 4, 105, 110

The new run does not catch 3, 4, 105 or 110. Each passed it with its mutant on, in B1 and before that in single runs
on the mutated bench of C5 (``+signoff_mutant=N``). Their arguments in ``bench-1.rst`` stand.

Run time
--------

Run B2 is ``signoff run signoff/fhgw_top.toml --only bench -j 1 --out build/so_top_t1``, one run at a time, followed
by the new run on the same bench. Load average was 9.3 before and 7.6 after. The machine also ran other work that we
did not start: a whole sign-off of the lane (routing, timing, gate simulation and DRC), a layout ECO of the lane on 6
threads, a compile and a run of the model's case generator.

.. list-table:: Seconds per run
   :header-rows: 1

   * - Run
     - Simulated (us)
     - B2 (s)
     - B1, 4 at a time (s)
   * - ``top_workload``
     - 126
     - 5.4
     - 9.8
   * - ``top_commit``
     - 139
     - 6.1
     - 7.4
   * - ``top_relock``
     - 195
     - 9.7
     - 8.5
   * - ``top_overrun``
     - 198
     - 7.6
     - 13.7
   * - ``top_core_reset``
     - 170
     - 7.1
     - 7.8
   * - ``top_commit_margin``
     - 134
     - 7.9
     - 7.0
   * - ``top_dead_link``
     - 125
     - 6.0
     - 5.8
   * - main bench
     - 1,087
     - 50
     - 60
   * - ``top_readout_wait`` (extra)
     - 148
     - 8.8
     - 8.9 and 11.4 (the mutant check's clean runs)
   * - all eight
     - 1,235
     - 59
     - --

A repeat at a load average of 13 to 14 (run B3, ``build/so_top_t2``) gave 59 s for the main bench and 7.0 s for the
new run. In B2 the bench ran at 17 to 26 us of simulated time a second, and the main bench needs 27 us/s to meet its
40 s. It is not met on this machine even one run at a time, so ``top_bench_time`` stays in ``signoff/pending`` with
B2's figure, the lower of the two.

We looked for cuts that keep every rule under test, and found none that would close the gap:

* Every run without ``+early_stream=1`` spends about 17,400 cycles on the lanes' twiddle setup before its stream,
  and its first symbol must start after that setup, so nothing can overlap it.
* Every run ends 300 APB cycles after its last packet. ``top_workload`` is the throughput run, and ``top_overrun``
  catches mutant 11 only with all 273 PRBs (``bench-1.rst``), so their readouts stay full-band.
* ``top_relock`` needs its full hyperframe at HFN 8, because the lock loss under test is an ``hfs`` that does not come.
* One approach fewer in ``top_commit_margin`` would save about 1.6 s and shorten a sweep that the design review
  cites.

Not run and weaknesses
----------------------

* At a release only the design's own bench counts, and there mutant 97 survives again (85% of control logic).
* Gate simulation was not run, and we did not see whether it takes the extra bench.
* The mutant sits in ``u_lane6`` in this draw. A lane and the merge hold a few tens of beats, far short of a
  540-beat response, so no response ends before the stall does. All eight had left by cycle 142,577, when lane 6's
  wrong section came out, and symbol 2's transform runs until about cycle 148,700. The change in any other placement
  should therefore fail the run too, but this was reasoned, not simulated.
* The testbench sees only the ports, so the run shows the wait through the sections' contents, not through the grant.
* The top with ECO lanes (``signoff/fhgw_top_eco.toml``) does not have the new run, and the model's test of frozen top
  cases on ECO lanes does not include it.
* The effect on CI time of one more run in the top's mutant check was not measured. B1's mutant check took 1,407 s on
  four cores on a loaded machine.
