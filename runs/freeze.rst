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
