Both levels from the first sign-off fixes to RTL freeze
========================================================

Run R10 rebuilt both levels with ``make views`` (10 min 37 s from the lane's floorplan) on 0e63e4f, with one memory
on each clock leaf of the lane and a buffer on every switching port. Run R11 followed the top's first whole sign-off
(S4, ``signoff-top-1.rst``) and kept the port buffers through setup repair, read the final parasitics for each
corner, streamed the top GDS with the lane's LEF and GDS by full path, and gave extraction the platform's via
resistances. Without the vias the flow's extraction had read the top's deep clock branches 20 ps early, so CPRI input
hold passed in the flow (+12.1 ps at FF) and missed at sign-off (-7.5 ps).

.. list-table:: R10 and R11, the flow's own timing
   :header-rows: 1

   * - Level, stage
     - Slow WNS (ps)
     - TNS (ps)
     - Hold slow / fast (ps)
     - Overflow
     - DRC
     - Area (um2, utilization)
   * - R10 lane, global route
     - -53.4
     - -3,384
     - +36.9 / +10.5
     - 2,212 and 2,639 over adjusted capacity, all with free tracks
     - --
     - --
   * - R10 lane, routed, repaired
     - +5.5
     - 0
     - +35.2 / +10.8
     - --
     - 0
     - 23,403 (57%)
   * - R10 top, global route
     - -34.6
     - -290
     - +8.5 / -17.2
     - 3,969 and 3,702 over adjusted capacity, all with free tracks
     - --
     - --
   * - R10 top, routed, repaired
     - +6.0
     - 0
     - +40.5 / +11.3
     - --
     - 0
     - 346,909 (86% with the lanes)
   * - R11 lane, routed, repaired
     - +13.0
     - 0
     - +39.3 / +10.4
     - --
     - 0
     - 23,410 (57%)
   * - R11 top, routed, repaired
     - -2.3
     - -2.3
     - +37.6 / +3.8
     - --
     - 0
     - 346,735 (86% with the lanes)

The lane's clock tree has 534 buffers, 11 to 13 deep, with 383 to 398 ps of insertion at SS. The top's clock reaches
the lanes' clock pins at 406 to 429 ps (SS) and the spine registers at 787 to 842 ps, and ``pclk`` has 134 buffers
with 5.9 ps of skew.

The one R11 path that misses is ``u_lane7/scan_out[0]`` to ``scan_out[8]`` in the functional mode: the chain leaves
lane 7, in the south-east corner, and crosses 430 um east to west and the whole lower row south to north to reach the
scan ports in the channel between lanes 1 and 2, through seven repeaters (about 300 ps of wire at SS) against the
90 ps that the outside keeps.

Run R12 moved the scan ports of chains 0 to 16 to the west and east edges beside the spine (chain 17 and ``scan_en``
stay north with APB), and took in the RTL of findings R3-2 and R3-3 and the packed ``read_bank`` of the lane's
stores (``rtl-check-1.rst``). The lane outline grew to 206.82 um. The top's first sign-off slack run on R11 then
showed why the flow and sign-off disagreed on the CPRI ports::

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.016544 ns (at least 0), cpri1_data[25] to g_link[1].u_deframer.word_data[25]$_SDFF_PP0_/D; 131 of 13692 endpoints miss

The port budgets count from a reference register whose clock arrives at the mean, and the SDC chooses that register
when it is read. The flow read the SDC before any parasitics, so its reference clock arrived 27 ps earlier than
sign-off's (755.7 against 782.7 ps at SS), and the flow saw +3.4 ps where sign-off saw -16.5 ps. The flow now reads
the SDC again on the routes' and the extracted parasitics, and the final report and flat timing read it once, after
the parasitics. Routed repair also moves clock arrivals, so the top reads the SDC again after it and repairs a
second time (R13). Without the second pass the repair saw +2.0 ps setup and +5.3 ps hold while the final report saw
-3.7 and -3.2. Run R14 is the frozen RTL.

.. list-table:: R13 and R14, the flow's own timing
   :header-rows: 1

   * - Level, stage
     - Slow WNS (ps)
     - TNS (ps)
     - Hold slow / fast (ps)
     - DRC
     - Area (um2, utilization)
   * - R13 lane, routed, repaired
     - +13.7
     - 0
     - +33.6 / +10.1
     - 0
     - 23,389 (57%)
   * - R13 top, routed, repaired twice
     - +6.1
     - 0
     - +31.3 / +1.4
     - 0
     - --
   * - R14 top (frozen RTL), global route
     - -29.9
     - -41.8
     - +6.6 / -13.5
     - --
     - --
   * - R14 top (frozen RTL), routed, repaired twice
     - +2.5
     - 0
     - +31.2 / +4.1
     - 0
     - 348,320 (86% with the lanes)

The R14 lane is the R13 lane, whose scripts and inputs did not change.

Tries that did not help, each on a copy of the build:

* The top's clock on M6 and M7 (two thirds of M5's resistance) brought the lanes' clock pins from about 410 to
  375 ps, but the spine registers stayed balanced to the lanes' flops at about 780 ps, and global route lost 18 ps.
* Copies of the lane's clock gates for each group of 32 flops, by script, and the tree builder's own gate copies
  with clusters of 64 flops, both left the lane's insertion at 405 to 443 ps, because the main tree grew deeper
  as the gate's own tree went.
* Useful skew of up to 80 ps in the top's tree builder left the tree as it was. Clocking the CPRI flops earlier by
  hand would also move the port registers' mean, which sets the budgets, and sign-off holds port registers within
  45 ps of it.

The CPRI window stays narrow because the port budgets' reference register and the capture flops share no credit
for their common clock path, so 5% OCV on about 780 ps of insertion at SS and 430 ps at FF costs about 86 ps of
setup and 55 ps of hold, and every picosecond of hold padding at FF costs about 2.7 at SS.
