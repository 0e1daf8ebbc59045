Runs
====

One row for each run that decided something. WNS and TNS are setup at SS with 5% OCV and 27 ps uncertainty, hold is
the worst hold slack at the stage's corner, and area is the standard-cell area with the macros in brackets. Placement
rows time ideal clocks. A dash means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - size-1
     - 59123ba
     - lane
     - synthesis
     - -178 (estimate)
     - -49,206
     - --
     - --
     - --
     - 6,030 (15,450)
   * - place-1
     - 6213036
     - lane
     - detailed placement
     - +33.3
     - 0
     - -10, 80 to 92 endpoints, not yet repaired
     - --
     - --
     - 7,320 (15,450)
   * - place-1
     - 6213036
     - top
     - detailed placement
     - +22.1
     - 0
     - not yet repaired
     - --
     - --
     - 4,809 (eight lanes, 341,303)
   * - R1
     - flow scripts before a6b13aa, not committed
     - lane
     - global route, failed (GRT-0116)
     - +25.7 (clock tree)
     - 0
     - +36.0 slow, +14.9 fast
     - 45,169
     - --
     - 7,657 (15,450)
   * - R7
     - flow scripts before a6b13aa, not committed
     - lane
     - routed, extracted, repaired
     - +5.9
     - 0
     - +27.9 slow, +10.5 fast
     - 0 (2,013 over adjusted capacity, all with free tracks)
     - 0
     - 8,070 (15,450)
   * - S1
     - flow scripts before a6b13aa, not committed
     - lane
     - whole sign-off on R7, FAIL (electrical, rtl, record, a stale pending row)
     - +10.3
     - 0
     - +10.2
     - --
     - 0 beyond stock rules
     - 7,855 (15,450)
   * - R9
     - a6b13aa
     - lane
     - routed, extracted, repaired
     - +6.8
     - 0
     - +41.6 slow, +14.1 fast
     - 0
     - 0
     - --
   * - R9
     - a6b13aa
     - top
     - routed, extracted, repaired
     - +8.8
     - 0
     - +24.1 slow, +3.3 fast
     - 0
     - 0
     - --
   * - S2
     - a6b13aa
     - lane
     - whole sign-off on R9, stopped early; FAIL (clocks, electrical)
     - passed
     - 0
     - passed
     - --
     - not reached
     - --
   * - rtl-1
     - 47066f8 with the stores' ``read_bank`` packed, not committed
     - lane
     - global route, failed (congestion)
     - +26.4 (clock tree)
     - 0
     - +17.4 slow, +15.0 fast (clock tree)
     - 9,385
     - --
     - 7,717 (15,450)

Records
-------

* ``size.rst``: cell counts at the first synthesis and the choice of ``BUTTERFLIES``.
* ``place-1.rst``: the first placement of both levels at 904 ps.
* ``route-1.rst``: the lane's routability, runs R1 to R7.
* ``signoff-lane-1.rst``: the first whole sign-off of the lane, run S1.
* ``route-2.rst``: both levels routed, runs R8 and R9.
* ``signoff-lane-2.rst``: the second whole sign-off of the lane, run S2.
* ``equiv-1.rst``: the attempts to prove the lane netlist equal to its RTL.
* ``rtl-check-1.rst``: the lane's ``rtl`` check, traced to the numbering of the stores' ``read_bank`` stages.
