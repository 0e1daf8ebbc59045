Equivalence of the lane against its RTL
=======================================

The CI step ``make lane-equiv`` proves the stitched lane netlist (scan held off, scan outputs removed) against the
RTL. No attempt has reached a verdict.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setting
     - Result
   * - first try
     - default job, 1,200 s budget
     - no relation between the registers found within 1,107 s of search
   * - second try
     - hints from synthesis
     - registers do not pair one to one: a register's pin rests on a register with no partner
   * - CI rehearsal, clean clone
     - hints from synthesis, 1,800 s budget
     - undecided after 1,432 s of search; 5,376 registers of the RTL stayed unknown
   * - datapath registers left unset after reset
     - as above, 2,400 s budget, registers without reset chosen after it
     - undecided after 1,674 s of search

The sign-off command's own checks point the same way: ``equiv`` (final netlist against synthesis) passes, and ``rtl``
fails on 275 registers of the butterflies' partial products. The likely cause is that synthesis restructures the
three-stage multiplier pipeline, so its registers no longer match the RTL one for one. Proving the engine unit by unit
is the next step. Until then the CI step reports a listed miss (``ci_lane-equiv`` in ``signoff/pending``).

The ``rtl`` failure was later traced to the numbering of the pilot and twiddle stores' ``read_bank`` stages, not to
the multipliers (Register pairing in the lane's RTL check). The undecided proof is a separate matter.
