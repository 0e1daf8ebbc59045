RTL freeze
==========

The RTL of both levels was frozen at commit 004f86e, after the last changes that the runs and reviews called for:

* the stores' ``read_bank`` stages held in a packed vector, from the lane's ``rtl`` check (``rtl-check-1.rst``);
* the active and pending tables in the core and both rewritten at relock, from finding R3-2 and the review of its
  fix (R4-1 to R4-10);
* each data section's applied delay in its descriptor and ``sectionId``, from finding R3-3, which widened the lane's
  ``out_desc`` to 48 bits;
* the RTL assertions disabled at time zero, from the top's gate-level runs (``signoff-top-1.rst``);
* the symbol timer's unread symbol-event outputs removed.

A later RTL change needs a reason from a report, a review or a failing test, and comes as a patch that make applies to
a copy, so that the frozen design's database can still be rebuilt.

The lane at freeze, as measured by its whole sign-off run S6 on the R13 layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis, registers
     - 42,375, 7,689
   * - Standard-cell area, routed
     - 7,723 um2
   * - Macro area (twelve memories)
     - 15,449 um2
   * - Die and core outline
     - 206.82 um square die, 202.5 um square core (41,006 um2)
   * - Utilization of the core
     - 57.0%
   * - Signal pins
     - 224, on M5 along the south edge between x = 50.27 and 139.84 um

Change after the freeze
-----------------------

The RTL was changed once after the freeze, at commits d506c71 (lane) and f12a94e (top), for two findings of a reading
of the RTL. Neither is meant to change what the design does. The change is made in the RTL itself, so make now
builds the changed RTL, while the databases of runs R13 and R14 were built before it.

Unread registers. The lane held register bits that nothing reads and that synthesis already removed. Each was traced
to its readers before it went:

* the low byte of each low partial sum of the shared complex product. Every user adds or subtracts the product with
  multiples of 256 (less one in a difference) and keeps bit 14 and up, so that byte never reaches a kept bit. This is
  32 bits in the two butterflies and, because the module is shared, 16 in the phase rotator's next-phase product;
* ``flight_shift`` and ``flight_window`` stages 5 to 7 of the engine (6 bits), because only stages 3 and 4 select
  the operands;
* ``pilot_context[135]``, the rotate flag of the pilot copy of the symbol record (1 bit). The output block ANDs it
  with ``!pilot_now``, so a pilot section never reads it. The register keeps its name and holds bits 0 to 134, and
  the record seen by the output block has rotate tied to 0.

The first-beat compare in the output block, six times the PRB count against 1, was always false (six times anything
is even) and is now the constant 0.

Slot wrap. The symbol timer counted slot 19 back to 0, but no input reaches that branch. A slot is 1,920 basic frames
and a hyperframe 256, so every even slot boundary, the end of slot 19 among them, is a hyperframe start. There the
count is skipped and the slot is loaded from the HFN two cycles later. The loads that give slot 19 (HFN 143 to 149)
set the offset to 1,664 or less, and the count stops 255 basic frames later at 1,919 at most, when the next hyperframe
start reloads it. A locked link gets a hyperframe start exactly 256 basic frames after the last one, or it drops lock
and the deframer gives no basic frames until the next ``hfs`` locks it, which is itself a hyperframe start. So a
frame without its marker or a lock that drops never reaches the branch, and an HFN outside 0 to 149 does not load slot
19 either. The branch was removed and no testbench case was added.

Equivalence
~~~~~~~~~~~

Each new synthesized netlist was compared with the synthesized netlist of a build of the freeze commit, using the
jobs that ``make lane-equiv-frozen`` and ``make top-equiv-frozen`` write (``FROZEN_BUILD`` set to that build):

.. list-table::
   :header-rows: 1

   * - Level
     - Claim
     - Result
   * - lane
     - register by register, ``scan_en`` held at 0, memories compared at their pins
     - equivalent, exit 0, 222 s, and again through ``make lane-equiv-frozen`` (exit 0, 16 minutes on three busy
       cores)
   * - top
     - both designs from the reset of both domains, two clocks, lanes compared at their pins
     - no answer, exit 2: the search used its 741 s share of a 900 s budget (the same job, run by hand before the
       make target existed)

The top's run named as the only points that differ the next states of ``slot[2]`` and ``slot[4]`` in both links'
timers, which are exactly the bits that the wrap changes (20 in place of 0), and found no run from reset that reaches
a state in which the designs part. A model checker run on the deframer with both versions of the timer (ABC's PDR
through SymbiYosys, outside the repository) had not finished after 900 s either.

The slot wrap, unit by unit
^^^^^^^^^^^^^^^^^^^^^^^^^^^

We then proved the wrap removal unit by unit. Every source of the top other than the symbol timer, and the top's
file list, are the freeze commit's (``make link-sources``), and the top reads the lane as a black box, so the two
tops differ only inside each link's timer. The unit is one link: the deframer and the timer wired as in the top
(413 registers, against the top's 7,115). Its input is free, any PCS word on any cycle and ``rst_n`` at any time
after the first reset, which covers all that the top can feed it.

The equivalence checker compared the unit synthesized from each timer from reset and gave no answer twice, again
naming only ``slot[2]`` and ``slot[4]``. The difference lies in states that only an invariant spanning both modules
rules out, and the checker found none. A k-induction proof (SymbiYosys with Yices) stands in for it. One deframer
feeds both timers, and from the first reset edge on it proves 16 claims:

* the frozen timer never takes the wrap branch;
* in slot 19 the frame offset plus the basic frames that the deframer can still give before the next hyperframe
  start (the one in flight counted) is at most 1,919, unless a load is pending;
* supporting claims on the deframer's position (word at most 95, the frame-end and expected-``hfs`` flags, a hyperframe
  start always with a frame start, the position just after a frame start), on the load pipeline (frame 0, word 1 to
  3 while a load is pending) and on the quotient (the product of twice the HFN and 2,185, shifted by 15, with twice
  the HFN even);
* both timers agree register by register, and so at every output.

The second claim is the reasoning above made inductive. The loads that give slot 19 leave a remainder of 13 or less,
so the offset starts at 1,664 or less with at most 255 frames to come. The proof reads the RTL, so the same target
that sweeps the tops also proves each top netlist equal to its own RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Budget and threads
     - Time
     - Result
   * - Q1
     - the link synthesized from each timer (1,456 and 1,446 cells), from reset, by hand
     - 900 s, 3
     - 553 s
     - no answer, exit 2: the search used its share of the budget
   * - Q2
     - ``make link-equiv-frozen`` at e32e3f6, the same job
     - 900 s, 3
     - 573 s of search, 9.6 minutes in all
     - no answer, exit 2, as Q1
   * - Q3
     - ``make link-wrap-proof`` at 12170d1, k-induction to depth 4
     - none set, 1
     - 1 s of proof, 6 s in all
     - pass, exit 0, all 16 claims
   * - Q4
     - ``make top-equiv-timer`` at 837ae88: the top with the freeze commit's timer (22,370 cells) against today's
       top (22,364 cells), registers paired by name, every point in one sweep
     - 900 s, 3
     - 5 s
     - 15,206 of 15,210 points proven equal, 0 undecided; the 4 that differ are ``slot[2]`` and ``slot[4]`` of both
       timers, which the target allows
   * - Q4
     - the same target: each of the two top netlists against its own RTL, from the reset of both domains
     - 900 s, 3
     - 13 s each, 54 s for the target
     - equivalent, exit 0, both

So the chain runs from one top netlist to the other: the netlist with the freeze commit's timer equals its RTL
(Q4), that RTL and today's differ only in the link, whose two versions agree from reset (Q3), and today's RTL equals
today's netlist (Q4). The sweep shows the same from the netlists' side, since all that differs between them is the
four slot bits that Q3 covers.

Each check was seen to fail on a frozen timer with a fault (``WRAP_FAULT``):

.. list-table::
   :header-rows: 1

   * - Fault
     - ``link-equiv-frozen``
     - ``link-wrap-proof``
     - ``top-equiv-timer``
   * - ``frame``: the slot ends at basic frame 1,792, reached about 100 cycles after reset
     - not equivalent, exit 1, with a trace of 315 cycles from reset, 6 s (Q5)
     - fails, the induction step breaks the claim that the timers count alike (Q5)
     - fails, 20 points differ, ``slot`` and ``frame_offset`` bits of both timers (Q5)
   * - ``slot``: the wrap at slot 18, first reached about 12,300 cycles after reset
     - no answer, exit 2, at 572 s of search, naming ``slot[0]``, ``slot[1]`` and ``slot[4]`` (Q6); so it fails,
       but no better than Q2 shows, because the difference lies as deep
     - fails, as for ``frame`` (Q6)
     - fails, 6 points differ, ``slot[0]``, ``slot[1]`` and ``slot[4]`` of both timers (Q6)

The RTL proof of Q4 run on the ``frame`` netlist against today's RTL ended with no answer, exit 2, at its 900 s budget
(Q7), so it fails on a bad netlist but without a trace. Two edits of the proof's own claims, made by hand, were also
seen to fail: the bound of the second claim at 1,918 in place of 1,919 (the state with offset 1,919 and no frames
left is reached after HFN 149), and the second claim dropped, after which the first no longer follows.

Weaknesses and what was not checked:

* The k-induction proof reads the RTL through Yosys's SystemVerilog front end, not through synthesis. The RTL proofs
  of Q4 tie each netlist to the RTL as synthesis reads it, so the chain rests on both front ends reading the two
  modules alike.
* The deframer's assertion on the PCS pace is dropped from the proof. The claims hold for any pace, so none rests
  on it.
* The checker's own comparison of the link (Q1, Q2) has no verdict. A longer budget was not tried, because the
  search lacks an invariant rather than time.
* The faults of the k-induction proof fail in the induction step, not with a trace from reset. The ``slot`` fault's
  first real difference lies some 12,300 cycles deep, and only the checker's ``frame`` trace is a run from reset.
* Both tops of Q4 are synthesized with the lane view of this build, from today's lane RTL, not the netlists of the
  freeze build (22,400 and 22,385 cells in the table below). The freeze build's top netlist itself is not compared.
* The two-clock jobs of Q4 run with the control rule off and crossings on a best-effort basis, so they do not judge
  glitches or crossings. The top's crossings are unchanged sources.
* No testbench case runs a link through the end of slot 19 (see Testbenches).
* The sweep's count of points that differ or stay open reads fields of the checker's JSON report that its help
  does not describe. In one fault run the report's diagnosis gave 5,059 undecided points while its verdict gave 0,
  which is not explained.

Size and registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Cells
     - Registers
     - Area (um2)
   * - lane, frozen
     - 42,387
     - 7,689
     - 21,216.5
   * - lane, changed
     - 42,561
     - 7,689
     - 21,233.2
   * - top, frozen
     - 22,400
     - 7,115
     - 182,169.5
   * - top, changed
     - 22,385
     - 7,115
     - 182,168.6

Each level keeps exactly the same set of register names. The lane has 174 more cells, although every register taken out
of the RTL had already been removed by synthesis. Synthesis of the lane is sensitive to small edits of the RTL: the
product change alone gives 42,552 cells and the engine, pilot and compare changes alone 42,722, against 42,387 for the
freeze commit, which synthesis repeats exactly. The lane's layout built from the changed RTL will therefore not match
R13 cell for cell, and its timing and utilization have to be seen again.

Testbenches
~~~~~~~~~~~

The sign-off command's ``bench`` and ``design`` checks were run alone on the changed RTL of both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - ``bench``
     - ``design``
   * - lane
     - pass, 15 of 15 items, ``bench_dmrs_cycles`` 24,439 as before
     - pass, 14 of 14 items
   * - top
     - pass, 9 of 9 items, ``bench_symbol_cycles`` 38,440 as before
     - pass, 14 of 14 items

No top case runs through the end of slot 19, so the benches do not exercise the frame boundary where the wrap stood.
The rest of the sign-off (gate-level runs, coverage, mutants, the ``rtl`` check and every layout check) was not run on
the changed RTL.
