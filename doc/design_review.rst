Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it, working concrete cases through it and
recomputing its budgets. A second reading of the plan against the requirements added the cases R2-1 to R2-6. Every row
below held for the plan as it then stood. The fix is what the specification now says, and the last column names the
bench run or sign-off item that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The Gold sequence was seeded once per slot. With DMRS on symbols 2, 7 and 11 and N_ID = 0, ``c_init`` is 393,216,
       1,048,576 and 1,572,864, so symbols 7 and 11 correlated against the wrong sequence and showed no peak.
     - serious
     - ``dmrs_corr`` forms ``c_init`` for each DMRS symbol from N_ID, n_SCID, slot and symbol and restarts the generator
       during the 4,096-point transform.
     - lane bench, case ``lane_dmrs_2_7_11``
   * - DR-2
     - A comb response of 273 x 6 = 1,638 REs makes 136.5 compression groups, so exponents straddled PRBs.
     - serious
     - Responses go out as whole PRBs with the other comb zeroed.
     - lane bench, case ``lane_full_273``; top bench workload
   * - DR-3
     - Block scaling tied the output scale to each symbol's data, so a symbol after a louder DMRS symbol reached the DU
       at half scale.
     - serious
     - A fixed shift per stage from the shared scale words, the same for every symbol and lane.
     - lane bench, case ``lane_power_mix``
   * - DR-4
     - The late change needs a noise floor before the back transform's first read, but the windows are known only after
       the inverse transform's last write-back, with taps in bit-reversed order.
     - serious
     - A short pass over the window taps after the search, and a keep mask applied where the window already zeroes
       points. Operand read to write-back is eight cycles in the frozen design.
     - ECO bench runs (not built yet)
   * - DR-5
     - Bits 31 to 24 of the lane word are read by nothing in the frozen lane, so their flops are removed and the change
       must add them.
     - minor
     - ``lane_cfg`` is in the change's scope. Other table words use every bit of ``cfg_data``, so no lane pin is unread.
     - sign-off ``structure`` (unread inputs) on the lane
   * - DR-6
     - A reset in mid-transform never reached gated pipeline flops, so stale write-backs landed in the next symbol.
     - serious
     - ``clock_gate`` ORs its domain's synchronized reset into the enable.
     - lane bench run with ``rst_n`` in mid-transform; four-state reset simulation
   * - DR-7
     - The APB side could not see a core reset, so a write hung ``apb_pready`` and was applied after the reset.
     - serious
     - Reset synchronizers in both domains. APB answers core addresses with ``apb_pslverr`` during a core reset, and the
       core acts only on a request it has seen low since its reset ended.
     - top bench runs with ``rst_n`` during an APB write and ``presetn`` during a table copy
   * - DR-8
     - Commits were not bound to a slot, so with link 1 lagging by 10 us the two links used different tables in one slot.
     - serious
     - A commit carries its target slot, written last, and lanes promote at a symbol of that slot. Late and overlapping
       commits are refused and counted.
     - top bench, case ``top_commit``
   * - DR-9
     - With ``axis_tready`` low for 14,640 cycles the next table reached an unfinished readout, and past 16,656 the symbol
       after next overwrote the half being read.
     - serious
     - Each half carries its symbol's table. A lane drops a symbol whose half is not free and counts it.
     - top bench run holding ``axis_tready`` low for 20,000 cycles
   * - DR-10
     - A data symbol ahead of the slot's first DMRS used the delay of the comb position, not of the user, and delays
       stayed valid across reset and lock loss.
     - serious
     - Held delays have valid bits, cleared by reset and lock loss, and are kept across a slot only for continuing users.
     - lane bench, cases ``lane_user_change``, ``lane_after_reset`` and ``lane_lock_loss``
   * - DR-11
     - A core reset in mid-packet dropped ``axis_tvalid`` without ``axis_tlast``.
     - minor
     - The integration notes require ``rst_n`` to reset the packet engine's stream input as well.
     - top bench run with ``rst_n`` in mid-packet
   * - DR-12
     - The IR split was backwards: the data-store band alone runs at 1.5 W/mm2, which puts the top near 2.5% with point
       sources.
     - serious
     - 0.5% in the lane and 2.0% in the top, bumps as points on the M9 straps under each pad, M8 and M9 widened over the
       data-store bands.
     - IR estimate on each level's first floorplan; sign-off ``power`` and ``ir``
   * - R2-1
     - User 1 with a true delay of 5 peaks at 1,029, and a ramp of 1,029 adds 90 degrees per bin. User 0 two samples early
       peaks at 2,046, and a ramp of 2,046 instead of -2 is 180 degrees off on every odd bin.
     - serious
     - Each delay is a signed offset, the peak less 0 or 1,024, wrapped to -512 to 511.
     - model self-test with physical delays; lane bench, case ``lane_dmrs_basic``
   * - R2-2
     - A reset flag from the far domain fell asynchronously into running logic, so two flops could see it on different
       edges and an APB access could hang.
     - serious
     - Each far-domain flag passes two further ordinary flops of the receiving domain before use.
     - sign-off ``crossings``; top bench reset runs
   * - R2-3
     - With link 1 down, a commit never became "used" by lanes 4 to 7, so every later commit was refused, or a lagging
       link lost its next table.
     - serious
     - Commits are tracked per link, an unlocked link does not count, and a link's lanes are reloaded when it relocks.
     - top bench, case ``top_commit``
   * - R2-4
     - Two users sharing every PRB each need their own ramp, but the plan sent each bin once.
     - serious
     - Shared PRBs are read out once per user, and the readout, merge and compressor are budgeted for 26,208 cycles.
     - lane bench, case ``lane_full_273``
   * - R2-5
     - A commit accepted a few cycles before its slot reached the lanes after the slot's first symbol, so symbol 0 used
       the old table and symbols 1 to 13 the new one.
     - serious
     - A commit is refused when fewer than 512 samples of the slot before the target remain.
     - top bench, case ``top_commit``
   * - R2-6
     - Under back-pressure a later DMRS symbol changed the held delay while a data symbol was still being read out, and
       overwrote the pilot store before its response was sent.
     - serious
     - Delays are copied into each data half, correlation waits until the pilot store is read out, and every half that
       is not free counts as busy in the overrun rule.
     - top bench run holding ``axis_tready`` low
