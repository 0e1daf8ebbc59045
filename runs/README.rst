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

Records
-------

* ``size.rst``: cell counts at the first synthesis and the choice of ``BUTTERFLIES``.
* ``place-1.rst``: the first placement of both levels at 904 ps.
