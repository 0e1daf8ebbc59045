Lane routability
================

The first global route of the placed lane (run R1) failed with GRT-0116. Clock tree synthesis before it had met
timing (slow WNS +25.7 ps, hold +36.0 ps slow and +14.9 ps fast, 443 tree buffers, 3,044 hold buffers).

::

    [INFO GRT-9038] Overflow of the first routes: 132543 tracks on 54472 gcell edges
    Total          3228343       1324704           41.03%            13 / 11 / 45169
    [WARNING GRT-1285] 1465 nets must cross the edge of the area from (18.2, 0.0) to (31.4, 85.5) um, ... 540 tracks

Cause: the strips between facing macros were fenced with their named registers only. Synthesis leaves the registers'
gates (write hold muxes, the first level of bank select) unnamed, so placement put them outside the strip, and every
bit crossed the 12 um strip mouth two or three times (pair 0: 848 nets out of its strip, pilot store: 1,472).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - R2
     - gates join a strip when that removes wires through its mouth, nets over 8 pins not counted
     - pair 0 848 to 343 nets out of its strip, pilot 1,472 to 647, twiddle 810 to 226; congestion 45,169 to 38,640
   * - R3
     - soft placement blockages over the 6.7 um gaps between data pairs
     - congestion 17,180, hot spots left at the pilot strip
   * - R4 to R6
     - pilot store at the south edge, over channels of 8.64 and 17.28 um, and under the gap between pairs 0 and 1
     - every variant still failed with GRT-0116 (overflow 3,714 to 35,811 after repair)
   * - R7
     - pilot store with both macros' pins east: the east macro faces the logic with its own 12 um strip
     - no GRT-0116; 0 detailed-route violations; setup +5.9 ps after repair

The cause of R4 to R6 was found in the cut reports: the pilot store's two read and two write buses (about 540 wires)
sat under data pair 0 (about 300 wires), and both had to leave the west column through the 38 um between the macro
rows, about 1,000 tracks of M2 and M4, the lane's only horizontal layers. A lower layer adjustment (0.15, 0.10) did not
help, since GRT-9012 still reported 6% of the die above what detailed routing can fill. Facing the east pilot macro
to the logic removed the crossing.

.. list-table:: R7, lane, 904 ps
   :header-rows: 1

   * - Stage
     - Slow WNS (ps)
     - TNS (ps)
     - Hold slow / fast (ps)
     - Overflow
     - DRC
     - Area (um2), utilization
   * - placement
     - +36.8
     - 0
     - --
     - --
     - --
     - 22,852, 56%
   * - clock tree
     - +24.1
     - 0
     - +28.0 / +15.0
     - --
     - --
     - 23,300, 57%
   * - global route, after repair
     - -65.5
     - -5,272
     - +31.6 / +10.3
     - 2,013 over adjusted capacity, all with free tracks
     - --
     - 23,522, 58%
   * - routed, extracted, before repair
     - -45.5
     - -2,010
     - -- / +10.5
     - --
     - 0
     - --
   * - routed, after two rounds of repair
     - +5.9
     - 0
     - +27.9 / +10.5
     - --
     - 0
     - 23,520, 58%

The clock tree has 632 buffers (LVT, BUFx4 to BUFx12) and 396 leaves, depth 10 to 12, with an insertion delay of 356
to 364 ps at SS. After routing the registers' clock arrivals spread over 60 ps (26 ps between the 5th and 95th
percentiles). The areas include 15,450 um2 of macros.
