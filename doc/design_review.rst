Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it, working concrete cases through it and
recomputing its budgets. A second reading of the plan against the requirements added the cases R2-1 to R2-6. M-1 was
found while the reference model was written. The revised specification then had its own review, which worked cases
through the changed parts and gave R3-1 to R3-12. The fixes of R3-2 (the slot table) and R3-3 (the delay in each
data section) had a review of their own in the same way, which gave R4-1 to R4-10. Every row held for the specification as it then stood. The fix is
what the specification now says, and the last column names the bench run or sign-off item that shows it. No row up
to R4-10 is open.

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
     - After the search, a floor pass over the pilot-store words of the window taps forms the floor, and a gate pass
       zeroes the window taps below the threshold in the pilot store, so the back transform keeps its frozen window.
       The engine's pipeline is unchanged.
     - ECO lane bench, cases ``lane_noise_threshold``, ``lane_noise_wide`` and ``lane_noise_reset``, and every frozen
       lane case with the field at 0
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
     - top bench runs ``top_core_reset`` (``rst_n`` during an APB write) and ``top_commit`` with ``presetn`` during a
       table copy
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
     - top bench run ``top_overrun``, ``axis_tready`` low for 20,000 cycles
   * - DR-10
     - A data symbol ahead of the slot's first DMRS used the delay of the comb position, not of the user, and delays
       stayed valid across reset and lock loss.
     - serious
     - Held delays have valid bits, cleared by reset and lock loss, and are kept across a slot only for continuing users.
     - lane bench, cases ``lane_user_change``, ``lane_after_reset`` and ``lane_abandon``
   * - DR-11
     - A core reset in mid-packet dropped ``axis_tvalid`` without ``axis_tlast``.
     - minor
     - The integration notes require ``rst_n`` to reset the packet engine's stream input as well.
     - top bench run ``top_core_reset``, ``rst_n`` in mid-packet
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
     - top bench runs ``top_relock`` and ``top_dead_link`` (link 1 silent while link 0 commits, promotes and commits
       again, then link 1 locks with a commit pending). Link 1 is also silent through the sweep of
       ``top_commit_margin``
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
     - top bench run ``top_commit`` (accepted with 726 samples left, and slot 2 symbol 0 runs the new table). Run
       ``top_commit_margin`` sweeps a commit for the next slot over four successive cycles around the first word with
       fewer than 512 samples left: accepted with its setup edge 2.1 and 1.1 cycles before that word, refused 0.1 cycles
       before and 0.9 after it (run bench-1). That run plays no symbol of the target slot
   * - R2-6
     - Under back-pressure a later DMRS symbol changed the held delay while a data symbol was still being read out, and
       overwrote the pilot store before its response was sent.
     - serious
     - Delays are copied into each data half, correlation waits until the pilot store is read out, and every half that
       is not free counts as busy in the overrun rule.
     - top bench run ``top_overrun``; lane bench overrun run, with ``out_ready`` low from before the response of DMRS
       symbol 7 until the transform of DMRS symbol 11, whose correlation waits for the pilot store
   * - M-1
     - A DMRS symbol with two users sharing all 273 PRBs sent a response per user, which took about 24,750 + 26,208 =
       50,950 cycles, past the 39,456-cycle symbol period.
     - serious
     - One response section per DMRS symbol over its users' PRB span, since one back transform serves both windows.
     - top bench workload with both users on all PRBs (``bench_symbol_cycles`` 38,440)
   * - R3-1
     - A DMRS symbol's table lived only in its data half, which is freed after correlation, so under back-pressure its
       response could leave with the next symbol's slot, span and comb.
     - serious
     - The table moves into a pilot-store copy at correlation and lasts until the response is read out.
     - lane bench runs with random ``out_ready``
   * - R3-2
     - Lanes of an unlocked link promoted a commit at once, and a relocked link was reloaded at once, so with a target 10
       slots ahead four antennas ran the next table for up to 5 ms while the other four ran the current one.
     - serious
     - The core keeps the active and the pending table. A commit writes only the lanes of locked links, and a relock
       writes the active table at once and then the pending one with its target, or the pending one at once when its
       slot has begun or passed on that link.
     - top bench run ``top_relock``: link 0 relocks two slots before a pending target and its lanes switch at slot 3
       symbol 1 with those of link 1. The previous RTL fails it with 41 errors.
   * - R3-3
     - Data is rotated by each user's delay but the response is not, and no packet field carries the delay or whether
       the data was rotated, so a DU cannot equalize rotated data with the response.
     - serious
     - A per-user rotated response does not fit the symbol period (M-1), so the delay goes into the section header. A
       data section's descriptor carries the delay that was applied to it, or 0 when it was sent unrotated, in bits 47
       to 38 of a 48-bit ``out_desc``, and ``sectionId`` is ``{delay, response, user}``. A response carries 0.
     - lane bench, every descriptor against the model: ``lane_dmrs_basic`` (-2 and 5) and ``lane_wide_windows`` (-490
       to 470, then rotation off with -21 held). Top bench, every ``sectionId`` against the model: ``top_workload``
       (-10 to 7, and ``LANE5`` with rotation off)
   * - R3-4
     - If a half copied the table at the symbol start, a symbol later dropped by overrun would overwrite the table of the
       symbol still being read out of that half.
     - serious
     - The table stays in a staging copy until the first kept sample and enters the half only when the half is free.
     - lane bench overrun run
   * - R3-5
     - A lock loss cleared the held delays at once, out of the engine's order, so a DMRS symbol in flight could set
       them again after the loss.
     - minor
     - Specified as built: a symbol already received when lock falls sets its delays at its peak search if ``in_lock``
       is high again by then, and the valid bits stay clear while ``in_lock`` is low.
     - lane bench, case ``lane_abandon``
   * - R3-6
     - When the first symbol after a promotion was dropped, the clearing of non-continuing users' delays was lost.
     - minor
     - A dropped or abandoned symbol passes the promotion mark to the next stored symbol.
     - lane bench, case ``lane_abandon`` for an abandoned symbol; no directed run for one dropped by an overrun
   * - R3-7
     - If the APB domain's copy of the core reset flag reset to "core in reset", an APB reset alone would make core
       addresses answer with ``apb_pslverr``.
     - minor
     - The flag resets to "running" in its own domain, as built, and the interface says so.
     - top bench run with ``presetn`` during a table copy
   * - R3-8
     - A reset pin changing inside a synchronizer's recovery window releases the domain one edge later than stated.
     - minor
     - The interface states the edges for a pin changing clear of a clock edge, and one edge later otherwise.
     - top bench reset runs
   * - R3-9
     - The order of a relock rewrite against the link's first symbol and against a commit copy was not stated.
     - minor
     - The core serializes them, rewrite first, and the rewrite's first table is in the lanes before the link's first
       sample.
     - top bench, case ``top_relock``
   * - R3-10
     - A valid user without PRBs would stretch the DMRS span down to PRB 0, and a symbol with no user PRBs had no
       section size.
     - minor
     - The span counts only valid users with PRBs, and no section is sent when there is none.
     - lane bench, case ``lane_dmrs_2_7_11``
   * - R3-11
     - The correlation budget left out the 102 zero words of the pilot store.
     - minor
     - The budget now gives the measured 822 cycles, zero words included.
     - lane bench ``bench_dmrs_cycles`` 24,439
   * - R3-12
     - The late change sized its pass for 64 taps a user, but a window can hold 127.
     - minor
     - The plan sizes the pass for 127 taps a user.
     - ECO lane bench, case ``lane_noise_wide`` (127 taps a user, ``dmrs_cycles`` 25,269)
   * - R4-1
     - Link 1 relocks at HFN 30, the start of target slot 4, while link 0 still waits for that slot. The plan's rewrite
       flipped the pointer, and link 0's first start of slot 4 flipped it back, so a later relock would write the old
       table. Two third-row relocks in one cycle did the same.
     - serious
     - A promotion sets the pointer to the held bank only while a bank is held. The other link keeps waiting, so
       commits stay refused until its lanes promote. The RTL already guarded the pointer, so the plan and interface
       were corrected.
     - top bench, case ``top_relock``: link 0 relocks in slot 3 while link 1 waits, a commit then is refused, and a
       relock in slot 5 gets the new table. A double flip changes 4 of its 24 packets in the model.
   * - R4-2
     - A commit decided between a link's lock (cycle 3 from the ``hfs`` word) and its rewrite took the link's writer
       first, so the rewrite's commit word reached the lanes in cycles 24 to 27, at or after the first sample. In
       cycles 3 to 5 the commit was also judged on the link's stale slot.
     - serious
     - A link counts as locked only from the start of its rewrite, and commits wait from cycle 3. A commit decided
       earlier writes only the other link. The rewrite always starts in cycle 6, with its commit word in cycle 17.
     - top bench run ``top_commit_margin``: timed commits across each lock, for slot 0 at HFN 7 and slot 1 at HFN 8
       (distance 0 once the link counts), accepted up to 2.8 and 2.4 cycles before the ``hfs`` word and refused
       from 1.8 and 1.4 cycles before it (run bench-1). The stale slot would refuse these commits too, and no symbol
       follows these locks, so the commit word ahead of the first sample still rests on the trace of ``top_relock``
   * - R4-3
     - Whether a commit word with bit 5 set, or ``in_lock`` low, cancels a target armed in the lanes was not stated.
       With a target left armed, a relock in the target slot promoted a half-written next copy.
     - minor
     - Stated as the lane is built: a bit-5 word disarms the target and ``in_lock`` low does not. The top opens every
       rewrite with a bit-5 word before the link's first sample and sends an unlocked link no symbol start.
     - top bench, case ``top_relock`` (relock with a target armed). Model test of the lane's target.
   * - R4-4
     - Lock lost or regained during a rewrite was undefined, and an ``hfs`` on every word made a lock edge every 6
       cycles, which could hold a commit and ``apb_pready`` indefinitely.
     - minor
     - Lock loss ends a write at once. A link rewrites at most once ahead of a waiting commit, so a commit is decided
       within 62 cycles.
     - top bench run ``top_dead_link`` with ``+flap_link=0``: link 0 gets an ``hfs`` on 120 words in a row, and the
       commit written meanwhile saw 26 lock changes and was answered after 4 wait states (run bench-1)
   * - R4-5
     - The plan's relock rule had no case for no held bank, so a relock in slot 10 after a commit for slot 7 had
       promoted would have flipped to the old table.
     - minor
     - The plan writes the active bank only, promoted at once, as the RTL does.
     - top bench, case ``top_relock`` (relock in slot 5)
   * - R4-6
     - A link's wait ended at antenna-carrier 0's symbol start, about 140 cycles before lane 3 took its own. A commit
       accepted in between overwrote lane 3's next copy and replaced its target, so lane 3 ran the old table through the
       target slot.
     - serious
     - The wait ends at the ``in_sym_start`` that the top sends to the link's last lane (3 or 7), and a new commit's
       first word reaches the lanes at least six cycles after it.
     - top bench run ``top_dead_link``: timed commits for slot 3 with setup edges 121.3 and 54.9 cycles before the
       word with lane 3's first sample of slot 1, both after lane 0's start, are refused, and one 11.5 cycles after it
       is accepted. Lane 3 then sends slot 1 symbol 0 with the promoted table (run bench-1). Model test of the window
   * - R4-7
     - The plan's held-delay rule left out the exception for a DMRS symbol dropped by an overrun.
     - minor
     - The plan names it.
     - top bench run ``top_overrun``
   * - R4-8
     - The plan gave the writer's start as 5 and as 6 cycles after the ``hfs`` word and the slot's arrival as 6 or 7,
       so the relock decision might read the slot before it arrived.
     - minor
     - One table of cycles from the ``hfs`` word, with the decision in cycle 6, one cycle after the slot is loaded.
     - trace of ``top_relock``
   * - R4-9
     - The first sample in cycle 24 holds for antenna-carrier 0 only.
     - note
     - Antenna-carrier ``a`` is stated at ``24 + 46a``.
     - trace of ``top_relock`` (24, 70, 116 and 162)
   * - R4-10
     - ``sectionId`` carrying the delay departs from O-RAN's matching of U-plane to C-plane sections, and delay 0 is
       also sent for unrotated data. ``numPrbu`` 0 for a section over 255 PRBs that does not start at PRB 0 is not
       standard.
     - note
     - The integration notes say how the DU reads these fields.
     - none needed

Noise threshold ECO
-------------------

The plan of the noise threshold ECO (design plan, "Noise threshold ECO", and the lane word in the interface
description) had a review of its own in the same way. Cases were worked through the field, the floor and keep rule,
both passes on the pilot store, the cycle count, the floorplan and scan, and gave E-1 to E-5. The ECO's plan was
later rewritten so that the change stays local, with the unit's own squarers and window marks and a register at every
long crossing, and the changed plan had a second review in the same way, which gave E-6 to E-12. The plan now states
each fix. E-4 is closed by the scan shift runs on the layout ECO.

What held is summarized here rather than listed. The widest windows add 3 x 254 + 65 = 827 cycles, which gives 25,266
from the frozen lane's 24,439 (run S6) and 25,561 from the plan's own budget of 24,734, both under the specification's
bound of 25,830. At ``M`` = 255 and full-scale powers ``M S`` stays below 2^50 and ``T`` below 2^35, so the stated
widths and the 37 division steps hold. For valid users the floor pass counts each point of ``W`` once, also when the
windows overlap, wrap or share every pilot-store word.

That was the first plan's schedule. In the second review the widest windows gave 24,439 + 4 x 254 + 68 = 25,523
cycles by the changed plan's budget (25,529 measured in run N10), reads in even cycles and write-backs in odd ones never
gave a macro two accesses, a register-to-register path over the 140 um wire needed about 300 of the 904 ps at SS,
and the widths of ``S``, ``M S`` and ``T`` held. The review's estimate of the unit's area, 470 to 560 um2 with 675
flops, did not hold: synthesis gives 843 um2 with 1,345 flops (run eco-synth-3), 78% of the reserved area, because
the crossing registers and the words held for the write-back are about twice the flops that the estimate counted.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The plan keeps the frozen tests and changes nothing at the top, but the top's sustained workload (case
       ``top_workload``) commits ``LANE3`` = 0xAB000003. On a top with ECO lanes, lane 3 runs DMRS symbol 0 with ``M`` =
       171 (10.7 times the floor) and windows of 4 and 12 taps, so its response leaves about 167 cycles later. The
       model of the ECO lane, run on this case, gives a lane 3 response packet that differs from the frozen one in
       2,725 of its 7,660 bytes. The frozen expected packets then fail, and the top cannot be re-signed on its own
       workload.
     - serious
     - The plan states how the top is re-signed ("Top with ECO lanes"). The top's RTL stays frozen. A design
       description of the top with ECO lanes takes the patched lane and the frozen top bench, with its own sign-off
       configuration on the top's limits and the ECO lane's views. The model writes the case ``top_eco_workload``
       from the inputs of ``top_workload`` with the packets of ECO lanes and lane 3 at ``M`` = 255, and seven lanes
       run with the field at 0. Since the workload was shortened to one data symbol, its own ``M`` = 171 zeroes no
       tap of lane 3, and every frozen top run gives the same packets on both lanes (model tests).
     - ECO top bench, ``top_eco_workload`` and the four frozen top runs, PASS (run N4, on the case before the
       workload was shortened and lane 3 moved to 255); not yet run on the present case.
   * - E-2
     - The gate pass reads a word every second cycle on the pilot store's first port and writes it back, but the plan
       gives the write no cycle. Each ``fakeram_256x128`` has a single port. With the frozen eight cycles from operand
       read to write-back (DR-4), the write of residue ``r`` falls in the cycle that reads residue ``r + 4``, nearly
       always in the same macro. That is 250 of the 254 words of the widest windows. Every even distance collides and
       every odd one fits.
     - minor
     - The plan asks for an odd distance from a read to its write-back, counting every register on the way, so each
       write falls between two reads. The rewritten patch writes back 11 cycles after the read. An assertion beside
       the pilot store fails a run when a macro gets more than one access in a cycle, and one in the unit when a read
       and a write-back would leave in the same cycle.
     - every ECO lane and ECO top bench run with the assertions, PASS (runs N3, N4 and N8 to N11). In the rewritten patch
       a copy with the write-back at 12 cycles fails the unit's assertion, and one whose back transform does not
       wait for the passes fails the store's, both on ``lane_noise_wide``.
   * - E-3
     - A residue of user 1 that lies in user 0's range is skipped, but the plan does not ask user 0 to be valid. Take
       user 1 alone (peak 1,029, 4 and 12 taps) with user 0's fields left at 63 and 63 and its search peak at 3. All 17
       residues of user 1 lie in that range, so none of its window points is counted or gated. ``C`` is 2,048
       instead of 2,031, ``S`` holds the peak's own power, and no tap is zeroed.
     - minor
     - The rule reads "in user 0's window residues when user 0 is valid", in the floor pass and in the gate pass. The
       model and the RTL already skipped only for a valid user 0, so neither changed.
     - model test of this case (2,031 points outside). ECO lane case ``lane_noise_wide``, third table, PASS (run
       N3). An RTL copy that skips regardless of user 0 fails it with 30 errors.
   * - E-4
     - The ECO adds about 200 flops and keeps every pin. They are eight bits in each of the six table copies and
       ``noise_gate``'s 43-bit sum, window count, 51-bit product, 37-bit quotient and residue address. The plan puts
       none of them on a scan chain. Left out, they break full scan. Stitched into the lane's eight chains, they
       lengthen chains 0 to 15 of the top, which the frozen top's scan shift simulation does not cover.
     - minor
     - The plan states that every new flop is a scan flop and joins the lane chain that runs nearest to it in the
       layout ECO, with ``scan_in`` and ``scan_out`` where they are. Synthesis of the rewritten patch counts 1,798 new
       registers (run eco-synth-3), not about 200. The scan shift simulation runs on the ECO lane and on the top with
       ECO lanes.
     - scan shift on layout L13 (``make eco-lane-scan``): all 8 lane chains of 961 to 1,628 flops, and all 18
       chains of the top with eight ECO lanes (``check-scan`` of ``make checks-eco``), PASS
   * - E-5
     - The plan calls the pilot store a facing pair and gives only the reserved area's width. The floorplan places
       both pilot macros with their pins east, and the reserved area is 20 by 54 um (1,080 um2), from 30 um above the
       core's south edge to the top of the store. The west macro's port registers sit in the strip between the
       macros, whose only wide opening is its north end, so the wires from ``noise_gate`` to them run about 140 um
       around the store.
     - note
     - The plan describes the store as placed, with both macros' pins east, and gives the reserved area as 20 x 54
       um (1,080 um2). At the platform's average signal wire RC (32.3 ohm and 0.173 fF per um) a 140 um wire adds
       about 55 ps (estimate) on register-to-register paths. No design change is made.
     - sign-off timing of the ECO lane, in the layout ECO (not yet run)
   * - E-6
     - "Cycles" counted ``4 L`` plus 68 cycles, but its table (run N5) and the figures after it followed ``3 L`` plus
       68: 830 cycles added and 25,269 for the widest windows, where ``4 L`` gives 1,084 and 25,523. The interface
       gave a response "by at most 830 cycles" later, so a bench written from it fails a lane built to the plan by
       254 cycles.
     - serious
     - One schedule: the passes take ``4 L + 75`` cycles up to the back transform, derived item by item in "Cycles",
       and the lane's phase takes one back, so a DMRS symbol takes ``4 L + 74`` longer (measured). The table and the
       figures after it, and the interface's bound, follow it.
     - ECO lane bench, each noise case checking its exact ``dmrs_cycles`` (24,841, 25,529 and 25,528), PASS (run N10)
   * - E-7
     - The 730 new registers of run eco-synth-2 cannot hold the crossing stages: the two request copies (276), the
       registered inputs (310) and the total and product (94) already pass 675 in ``noise_gate``.
     - minor
     - The rewritten patch was synthesized with every crossing stage: 1,798 new registers, of which 1,345 are in
       ``noise_gate``, 138 in each of ``u_noise_port_west`` and ``u_noise_port_east`` and 128 in
       ``u_noise_capture``. The plan names the copies and places each beside its macro's port registers. They join
       the nearest lane chain, as every new flop does.
     - run eco-synth-3; the chain lengths stay open with E-4
   * - E-8
     - ``lane_noise_reset`` measured one cycle less than ``lane_noise_wide`` with the same windows, and the plan did
       not say why, nor whether ``M`` = 0 keeps the frozen count after such a reset.
     - minor
     - The cycle lies in frozen logic before the passes: after the resets the peak search ends 18,781 cycles after the
       last sample, against 18,782. The frozen lane and the ECO lane with ``M`` = 0 both give 24,438 on the same
       inputs with the field at 0, so ``M`` = 0 keeps the frozen count. The plan says both.
     - ``lane_noise_reset`` checking 25,528, PASS (run N10); the comparison with ``M`` = 0 was a probe on both lanes,
       not a bench case
   * - E-9
     - Only an invalid user 0 was said to mark nothing. With user 0 valid (peak 0, 4 and 12 taps) and user 1 not
       valid (63 and 63, search peak 1,024), marks that followed user 1's fields in user 0's words would take points
       1,020 to 1,036 off the floor, giving ``C`` = 2,014 instead of 2,031.
     - minor
     - The plan states that only valid users mark, for user 1 as for user 0. The unit already marked only valid
       users. The model tests this case, and ``lane_noise_wide`` has a symbol with it, whose ``M`` (174) changes
       the kept taps if user 1's fields mark.
     - model tests; ECO lane bench ``lane_noise_wide``, PASS (run N10). An RTL copy that lets user 1 mark while not
       valid fails that symbol.
   * - E-10
     - "Scan" counted four registered selects of the power unit's input in the peak search, a change to frozen
       logic that "Implementation" did not list.
     - minor
     - The rewritten patch has no select there. The peak search only brings out its registered powers and their
       valid bit as ports, which the plan lists among the signals that the unit reads.
     - the patch's change to ``peak_search.sv`` (two ports, two assignments); ``make eco-equiv``, EQUIVALENT (run
       E13 and E15)
   * - E-11
     - The end of the passes had no register on the engine sequence's side, and the plan gave no distance from the
       reserve to the sequencer. ``M`` and the two valid bits were missing from the list of registered reads.
     - note
     - The end signal leaves a register of the unit, and the sequence's state register lies 9 um east of the
       reserved area in the frozen layout, within its height, so the wire needs no second register. The plan lists
       ``M`` and the valid bits, which the unit registers with the other fields.
     - frozen layout R19; sign-off timing of the ECO lane, in the layout ECO (not yet run)
   * - E-12
     - The plan's cycle budget totals about 24,750 for the frozen symbol, and adding the ECO's count passes 25,830,
       while the margin rested on the measured 24,439 without saying that it holds in every case.
     - note
     - The budget has a row for the passes (``4 L + 74``, at most 1,090), and the plan states that the frozen lane
       measures 24,439 in every frozen lane case (one less after the resets of ``lane_noise_reset``), on which the
       ECO's margin rests.
     - ECO lane bench, four frozen cases checking 24,439, PASS (run N10)
