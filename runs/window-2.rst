Data-store pairs on the strap pitch and the CPRI window, layouts R18 and R19
===========================================================================

Run C3 found 92 markers of rule M4.S.2 at the east pin column of data-store pair 1's west macro in every lane
(``signoff-3.rst``). Layout R17 placed the four pairs a whole number of the lane's 2.7 um M5 strap pitches apart,
which cleared the gaps, but the top's rebuilt tree put the CPRI capture flops 42.8 to 50.1 ps before the other
registers' mean at SS, over the 45 ps by which port registers may lie from it. This record gives the trials that
followed on R17's lane, whose routed DEF is the same in every trial below (MD5 ``1cedc943...``).

Early capture latency
---------------------

The tree builder takes the capture flops' latency (``set_clock_latency`` on their clock pins, built as skew) in steps
of its levels, so the result moves unevenly with the setting. Each trial rebuilt the top from its clock-tree stage to
the routed layout. The figures are the flow's: CPRI setup at SS and the worst hold at FF from the final report, and
the capture flops' offset from the others' mean by the project's clock-tree check on the flow's SPEF, at SS and FF.

.. list-table:: Top from the clock-tree stage, R17's lane
   :header-rows: 1

   * - Trial
     - Latency set (ps)
     - CPRI hold buffers at global route
     - Before the mean, SS (ps)
     - Before the mean, FF (ps)
     - Setup at SS (ps)
     - Worst hold at FF (ps)
   * - R17
     - 35
     - kept
     - 40.2 to 47.9
     - 22.5 to 27.8
     - +25.0
     - +10.2
   * - R18
     - 28
     - kept
     - 31.0 to 35.0
     - 15.5 to 19.3
     - +5.4 (CPRI)
     - +13.0
   * - W1
     - 31
     - kept
     - 31.3 to 36.1
     - 24.8 to 28.0
     - +6.4 (CPRI)
     - +14.2
   * - W2
     - 32
     - kept
     - 34.5 to 40.7
     - 27.8 to 32.0
     - +9.6 (CPRI)
     - +13.5
   * - W3
     - 33
     - kept
     - 37.9 to 44.0
     - 27.9 to 32.3
     - +13.1
     - +14.4
   * - W4
     - 34
     - kept
     - 40.3 to 46.1
     - 17.5 to 21.4
     - +15.2
     - +6.8
   * - W5
     - 32
     - placed again
     - 36.8 to 43.0
     - 30.3 to 34.6
     - +22.4 (CPRI)
     - +13.5
   * - W6
     - 31
     - placed again
     - 29.0 to 33.7
     - 23.6 to 26.7
     - +5.5 (CPRI)
     - +14.2
   * - W7
     - 30
     - placed again
     - 30.0 to 36.7
     - 18.3 to 25.4
     - +5.7 (CPRI)
     - +13.7
   * - R19
     - 28
     - placed again
     - 28.7 to 33.0
     - 13.3 to 17.3
     - +18.0 (CPRI)
     - +12.7

Sign-off's slack check on W2 (run SL3, ``--only slack,electrical,clocks``, stopped after slack and electrical
passed) gave +5.2 ps of CPRI setup at SS, 4.4 ps below the flow's figure. Its path (``cpri0_data[17]``) had an input
buffer, the input gate and three hold buffers (111 ps at SS), and a timing query on sign-off's own parasitics gave
the CPRI inputs +28.7 ps of hold at FF: the inputs were padded about 25 ps more than they needed. All three hold
buffers on that path came from the clock-tree stage's hold repair, which works on placement's estimate of the new
tree. Later stages add hold buffers but never take them out.

Hold buffers placed again at global route
-----------------------------------------

The global route stage of the top now takes out every hold buffer that lies between a CPRI port and its capture flop
(249 to 342 in the trials; in W5 the tool left seven that it does not count as plain buffers) before it repairs the
design, and its hold repair then works on the global routes' parasitics. On W5 this took CPRI setup at SS
from +9.6 to +22.4 ps at an unchanged worst hold. The gain is not the same at every latency: on W6 and W7 the
stage's hold repair, which also pads narrow hold paths against coupling, put back enough delay on a few inputs to
leave +5.5 and +5.7 ps of setup. The build is deterministic (the main build at 8 threads gives R19's DEFs byte for
byte, MD5 ``f6abf9e7...`` for the top), so the figures of a chosen layout stand, but the window's margin depends on
the latency setting more than a plain trend shows.

R19 keeps the latency at 28 ps, which leaves the capture flops 12 ps inside the 45 ps limit at SS, and the hold
buffers placed at global route. Sign-off's slack, electrical and clocks checks on R19 (run SL4, the top alone, with
R19's lane views):

* PASS slack (42 items), electrical (13) and clocks (16);
* setup +16.5 ps at SS, at the CPRI inputs (``cpri1_data[35]``);
* hold +12.3 ps at FF, from a capture flop to the deframer; the CPRI inputs themselves keep +15.5 ps by a timing query
  on sign-off's parasitics;
* port skew 26.2 ps (34.6 ps in C3).

The whole sign-off of R19 is run C5 (``signoff-4.rst``). Run C4 was stopped before the top's DRC.
