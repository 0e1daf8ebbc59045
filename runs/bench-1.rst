Commit timing runs, shorter top cases and surviving lane mutants
================================================================

Five rows of the design review rested on the model or on one trace of ``top_relock``: the per-link dead-link rule
(R2-3), the refusal of a commit within 512 samples of its slot (R2-5), a commit that meets a relock (R4-2), a commit
while a lock flaps (R4-4) and a commit between lane 0's and lane 3's first symbol start of the target slot (R4-6). The
cases ``top_dead_link`` and ``top_commit_margin`` existed but were in no run. At the same time the five top runs took
47 s against the bench's 40 s::

    PASS  bench        9 of 9 items passed, 48 s
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow

Timed commits
-------------

A commit near a limit cannot be placed from the script's word-slot marks, because the APB access starts at the next
``pclk`` edge and the request crosses to the core through two flops. The bench now has timed commits: the setup phase
is taken at the first ``pclk`` edge at least a given number of cycles after one word of a link, and the bench checks
that this word is the named event (the first word with fewer than 512 samples of its slot left, a locking ``hfs``, or
lane 3's first sample of a slot). The bench cannot see the decision cycle. It fixes an outcome only where the whole
span from the request's arrival to one ``pclk`` period before the answer lies on one side of the change, and requires
every outcome of a series to fit one cycle of change. The test cases README gives the line format.

The APB clock runs 113 periods in 1,250 core cycles. Each approach of ``top_commit_margin`` lasts 36,249 cycles, so
its commits meet the words one core cycle later in every approach, and four approaches give four successive cycles.
Each sweep commit is placed where either outcome leaves the same tables, because the shadow table is the active one.

Runs added
----------

* ``top_commit_margin``: four approaches of link 0 to the end of slot 0 with link 1 silent. A commit for slot 1
  around the limit word, and commits around each relock at HFN 7 (slot 0, target 0) and HFN 8 (slot 1, target 1),
  which the core refuses once the lock counts. Past the last limit a commit for slot 2 is accepted.
* ``top_dead_link +flap_link=0``: link 0 gets an ``hfs`` on 120 words in a row while the first commit waits, and the
  bench requires a commit that saw at least four lock changes. Commits for slot 3 are timed from before lane 0's
  first start of slot 1 until one is accepted after lane 3's.

The sweep results of this run:

.. list-table::
   :header-rows: 1

   * - Series
     - Setup edges (cycles after the word) and outcome
     - Change
   * - ``e``, commit for slot 1 at the 512-sample limit
     - -2.1 and -1.1 accepted, -0.1 and +0.9 refused
     - between -1.1 and -0.1
   * - ``l7``, commit for slot 0 at the lock at HFN 7
     - -4.8, -3.8 and -2.8 accepted, -1.8 refused
     - between -2.8 and -1.8
   * - ``l8``, commit for slot 1 at the lock at HFN 8
     - -2.4 accepted, -1.4 and -0.4 refused
     - between -2.4 and -1.4
   * - ``s``, commit for slot 3 at lane 3's start
     - -121.3 and -54.9 refused, +11.5 accepted
     - between -54.9 and +11.5
   * - flapping lock
     - accepted after 4 wait states, 26 lock changes meanwhile
     - --

The three ``s`` outcomes are fixed by the bench's rule, so a commit accepted in the window of R4-6 fails the run. The
``e``, ``l7`` and ``l8`` outcomes lie within the crossing's span and are held only to a single cycle of change.

Shorter cases
-------------

* ``top_workload`` plays DMRS symbol 0 and data symbol 1, no longer data symbol 2. ``bench_symbol_cycles`` stays at
  38,440, from the data symbol with both users on all 273 PRBs.
* ``top_core_reset`` drops both links on a stray ``hfs`` before the core reset and relocks them at HFN 4, where DMRS
  symbol 8 starts 2,368 samples after the lock, in place of resuming at symbol 3 of HFN 0.
* ``top_commit``, ``top_commit_margin`` and ``top_dead_link`` run with ``+early_stream=1``. Their first symbol comes
  long after the first lock, so the stream starts while the lanes set up their twiddle tables, and STATUS reads leave
  out the ready bits until all eight are seen set.

The bench also accepts a case that expects no packet, and it adds the refusals of timed commits to every ``REFUSED``
that it reads.

Results
-------

``signoff run signoff/fhgw_top.toml --only bench,coverage,mutants -j 3 --out build/so_top`` on the cases of the first
commit, in which ``top_overrun`` also read out only 120 PRBs per user::

    PASS  coverage     3 of 3 items passed, 162 s
    PASS  bench        11 of 11 items passed, 175 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1642 s
            note: survivor 11 (all): rtl/top/lane_merge.sv:123: u_lane_merge.g_column[1].up_sent[0] stuck at 0

The mutant check caught 27 of 30 in the whole draw and 17 of 20 in control logic. Survivor 11 had been caught by
``top_overrun`` with all 273 PRBs, whose readout order depends on the merge's share. The shorter readout of that case
was therefore reverted, and the run is as before. ``--only bench`` on the final cases (``build/so_top_c``)::

    PASS  bench        11 of 11 items passed, 62 s
            note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow

.. list-table::
   :header-rows: 1

   * - Run
     - Before (us simulated, s)
     - After (us simulated, s)
   * - ``top_workload``
     - 162, 8.7
     - 126, 6.5
   * - ``top_commit``
     - 153, 7.2
     - 139, 7.7
   * - ``top_relock``
     - 195, 10.1
     - 195, 10.7
   * - ``top_overrun``
     - 198, 10.8
     - 198, 10.9
   * - ``top_core_reset``
     - 196, 10.0
     - 170, 9.8
   * - ``top_commit_margin``
     - not run
     - 134, 6.5
   * - ``top_dead_link``
     - not run
     - 125, 7.2
   * - all runs
     - 904, 47
     - 1,087, 59

The bench ran at 17 to 37 us of simulated time a second depending on the machine's load, so the seconds vary far more
than the simulated time. The same seven runs took 42 s in ``build/so_top`` and 59 s in ``build/so_top_c``.

The final cases, with the lane bench of step B, in ``build/so_top_final``::

    PASS  bench        11 of 11 items passed, 150 s
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 1717 s
    all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Survivor 11 is caught again, and the five that survive are the lane mutants below. The mutant check ran 1,717 s on
three cores, against 2,157 s for the sign-off's run on the previous cases.

Not met and not run
-------------------

* The budget is not met. The runs hold 1,087 us of simulated time, which took 42 to 59 s, against 40 s and the aim
  of 32 s on a loaded machine. That aim needs about 600 us at the loaded speed. The floor is set by whole symbol periods
  (35.7 us each), the lanes' twiddle setup of 15.7 us at the start of each run that cannot overlap its stream, and
  the four approaches of the sweep (33 us each). Meeting it would take dropping or merging runs, which was not done.
* ``top_workload`` no longer shows a data symbol following a data symbol. ``top_overrun`` plays four in a row.
* The sweeps of ``top_commit_margin`` play no symbol of the target slot, so that a commit accepted at the limit
  reaches every lane before slot 1 rests on ``top_commit`` (accepted with 726 samples left). The stale slot of R4-2
  would refuse the ``l7`` and ``l8`` commits too, so those commits do not tell it from the fix.
* Checks seen to fail on bad input: a timed commit placed one word slot off its limit word (``link 0 word slot 10962
  is not the event 'e'``), the ``s`` series with its outcomes swapped (``commit decided before the rule changed
  gave the later outcome``, ``series s: outcomes fit no single threshold``), and the ``e`` series moved 11 cycles
  later (``series e never changed its outcome``).

Lane mutants that survive
-------------------------

The top's mutant check (``build/so_top``) left five survivors in lane modules, in both of its draws, and the lane's
own check (``signoff run signoff/fhgw_lane.toml --only bench,coverage,mutants -j 3 --out build/so_lane``) left eight::

    PASS  mutants      2 of 2 items passed, 610 s
    all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

For each survivor we simulated the mutated design beside the unmutated one on every run of its bench and compared
every output in every cycle, valid or not. Only the top's survivor 97 was then given a test. The others changed no
output in any cycle of any run, and the reasons below show why none can. These are arguments checked by simulation,
not proofs: the sign-off command's proof of each one was undecided.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Verdict
   * - top 97, ``fhgw_lane``
     - ``grant`` ignores ``pass_active``, so a data section can start its readout while the engine runs a pass
     - Killed by the lane bench's overrun run, whose ``out_ready`` is now low from cycle 100,000 for 60,000 cycles
       (it was 125,000 and 40,000). The response of DMRS symbol 7 then waits, data symbol 8 is queued behind it, and
       it is taken during the transform of DMRS symbol 11. With the change the section shares the twiddle store and
       butterflies with that pass and its first beat is wrong (``section 2 beat 0: out_data ffebffaf001c0023, expected
       06e202d9fd730718``, 32 errors). It was checked on a copy of the RTL with that one line changed. No top run
       of this record lets a lane take a data section while one of its own passes runs. The top's extra run
       ``top_readout_wait`` does, and catches it from run B1 on (``bench-2.rst``)
   * - top 3, ``fft_engine``
     - ``inverse_q`` is cleared in ``IDLE`` in place of holding
     - Equivalent. ``inverse_q`` is read only through ``rotate_mode || inverse_q`` into the butterflies, whose clock
       runs in ``IDLE`` only with ``rotate_mode``, and it is loaded from ``inverse`` at every start
   * - top 4, ``lane_out``
     - ``user_index`` is set when a response section ends
     - Equivalent. It is cleared with the next token, and in ``FINISH`` and ``IDLE`` it feeds only signals that
       are used at a section start, a descriptor push or an issued beat, and beats in flight carry their own user
   * - top 105 and lane 98, ``addr_gen``
     - one bit of ``stage`` set or inverted while idle
     - Equivalent. A start clears ``stage`` in the cycle before the first valid pair and twiddle, and every output
       formed from ``stage`` is used only with ``pair_valid``, ``twiddle_valid`` or ``flight_valid``
   * - top 110, ``dmrs_corr``
     - ``n_id_q`` follows ``n_id`` except in the prepare cycle
     - Equivalent. It is read once, nine cycles after the prepare cycle, and the engine's half and its table do not
       change during the transform in which the multiply runs
   * - lane 1, ``butterfly``
     - bit 11 of ``half_real + product_real`` held at 0
     - Equivalent. The constant added next has no bits below 14, and ``scale_down`` keeps bits 15 and up, so
       clearing a set bit 11 never changes them
   * - lane 14, ``store_pair``
     - ``reading`` is not reset
     - Equivalent in effect. It differs only in the first cycle of a reset, when it can take the last read's data
       once more, and every user of that data waits for a later enabled read
   * - lane 32, ``fft_engine``
     - the profile is also taken in the last stage of the back transform
     - Equivalent. The extra profile words come in the last stage of the back transform, after the window has used
       the peaks in its first stage, and the next DMRS symbol clears the search before its own profile
   * - lane 90 and 103, ``fft_engine``
     - ``flight_valid`` not cleared by reset, or its reset value 0 held at 0
     - 103 changes nothing. 90 leaves writes in flight after a reset, but ``data_engine`` and ``engine_on_pilot``
       are reset, so no store takes them
   * - lane 104, ``dmrs_corr``
     - bit 8 of ``pilot_word`` inverted where it is read
     - Equivalent for the correlation's fixed schedule. Inverting bit 8 on every read adds 256 in every cycle, and
       the correlated words come every second cycle from the start, so the words are counted and addressed as before
   * - lane 105, ``lane_out``
     - ``last_beat`` compares six times the PRB count with 0 in place of 1
     - Equivalent. Neither is ever true for a section with PRBs, and an empty section moves on before ``last_beat``
       is used

Step B changes only the lane bench's overrun run. The lane bench's twelve runs took 10.5 s (``build/so_lane``), and
the lane's bench, coverage and mutant checks passed. Top 97 stayed a survivor of the top's check, as a miss of the
top bench, until the extra run of ``bench-2.rst``. The lane's own draw does not hold that change, so its count is
unchanged.
