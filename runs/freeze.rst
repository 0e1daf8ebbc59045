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

The top's run names as the only points that differ the next states of ``slot[2]`` and ``slot[4]`` in both links'
timers, which are exactly the bits that the wrap changes (20 in place of 0), and adds that no run was found that
reaches a state in which the designs part::

    diagnosis: points that differ, with registers paired by name or behaviour (4): g_link[0].u_timer.slot[2]$_SDFFE_PP0P_:data, ...
    diagnosis: no trace: no run was found that reaches a case in which the designs part
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ...

So the lane's removals are proven, and the top's wrap removal rests on the reasoning above. A model checker run on
the deframer with both versions of the timer (ABC's PDR through SymbiYosys, outside the repository) had not finished
after 900 s either. The top has no other change, because it reads the lane as a black box.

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
