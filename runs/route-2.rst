Both levels routed
==================

Run R8 routed the top on the R7 lane. Detailed routing stopped at 19 violations, all same-net spacing on M6 and M5
at lane pins two M5 tracks apart, on the lane edges at y = 213.0 and 253.1 um. The lane's pins now stand six tracks
apart, and the top then routed with no violation. Its timing before the next fix:

.. list-table:: R8, top, on the lane with pins six tracks apart
   :header-rows: 1

   * - Stage
     - Slow WNS (ps)
     - TNS (ps)
     - Hold slow / fast (ps)
   * - clock tree
     - -95.6
     - -5,367
     - +30.5 / +0.9
   * - global route
     - -60.8
     - -4,035
     - +29.7 / -3.5
   * - routed, repaired
     - -27.7
     - -623
     - +37.7 / +0.8

The worst path was ``cpri1_data[23]`` into the deframer's word register, with eight hold buffers (190 ps at SS) on a
316 ps budget. The top's clock reaches the spine registers at 863 to 923 ps at SS, because it must arrive at each lane's
clock pin (433 to 465 ps) early by the lane's insertion delay (about 390 ps). The 5% OCV on that latency costs about
88 ps on each port path, and the hold margins of 15 and 10 ps had bought buffers that the setup side could not afford.
Run R9 lowered the top's hold margins to 3 ps and rebuilt both levels with ``make views`` in 9 min 40 s from the lane's
floorplan.

.. list-table:: R9
   :header-rows: 1

   * - Level, stage
     - Slow WNS (ps)
     - TNS (ps)
     - Hold slow / fast (ps)
     - Overflow
     - DRC
   * - lane, global route
     - -60.3
     - -2,851
     - +35.7 / +0.1
     - 1,975 and 2,350 over adjusted capacity, all with free tracks
     - --
   * - lane, routed, repaired
     - +6.8
     - 0
     - +41.6 / +14.1
     - --
     - 0
   * - top, clock tree
     - -119.1
     - -1,719
     - +23.9 / +1.1
     - --
     - --
   * - top, global route
     - -25.0
     - -1,136
     - +23.6 / -0.7
     - no GRT-0116
     - --
   * - top, routed, repaired
     - +8.8
     - 0
     - +24.1 / +3.3
     - --
     - 0

The GDS is 110 MB for the lane and 302 MB for the top with the lane merged. These figures are the flow's own timing on
extracted parasitics; the top has had no whole sign-off run yet, and flat timing across the placements has not run.
