CPRI window and clock insertion
===============================

The frozen top's whole sign-off (S7) kept +1.4 ps of setup at SS and +0.15 ps of hold at FF on the CPRI inputs. The
budget counts from a reference register near the mean clock arrival, and the 5% derates act on the reference's and the
capture flop's full insertion delay, about 780 ps at SS and 430 ps at FF there, with no common-path credit. Hold at FF
then needs about 43 ps of delay on each input, and every picosecond of hold buffer at FF costs about two at SS.

Three changes went into layout R15, each judged at the clock-tree stage on placement parasitics and then routed:

1. SLVT clock buffers in both trees. At the same 211.68 um lane outline, the lane's tree took 383.5 to 394.1 ps with LVT
   buffers and 284.3 to 296.0 ps with SLVT buffers in clusters of at most 16 (an SLVT tree left free filled clusters of
   25, whose leaf wires reached 108 ps of slew once routed).
2. The clock pin moved from the west edge to the north edge on the channel's centre line between lanes 1 and 2, so the
   trunk starts at the middle of the spine.
3. The 132 CPRI capture flops clocked 35 ps early at SS, built as skew by the tree builder, in place of hold buffers.

The top's figures below come from the flow's own timing on R15's placement with the routed R15 lane's views. CPRI
slack is the worst over the 132 inputs, setup at SS and hold at FF, after the clock-tree stage's repair.

.. list-table:: Top clock-tree stage
   :header-rows: 1

   * - Layout
     - Clock pin
     - Early capture
     - Register latency, mean (ps, SS / FF)
     - Capture flops before the mean (ps, SS / FF)
     - CPRI setup / hold (ps)
   * - R14 (LVT trees, frozen)
     - west
     - no
     - 768 (largest, SS)
     - --
     - +0.05 / -2.6
   * - SLVT trees
     - west
     - yes
     - 639.5 / 433.2
     - 29.0 / 18.7
     - +0.26 / +13.4
   * - SLVT trees
     - north, centre
     - no
     - 540.7 / 365.0
     - -1.4 / -2.1
     - +0.23 / +16.1
   * - SLVT trees (R15)
     - north, centre
     - yes
     - 561.5 / 378.3
     - 30.3 / 16.2
     - +2.41 / +18.95

The clock-tree stage's hold repair pads the inputs in steps of one buffer (12 to 15 ps at FF), so its CPRI hold lands
well above the 3 ps aimed at, and setup near 0. The repairs on global routes and on extracted wires then trade some of
that hold back. Routed, R15's flow reads +21.9 ps of setup and +13.9 ps of hold on the CPRI inputs, with the top's
registers at 515.7 ps (SS) and 345.4 ps (FF) on average, the capture flops 29.9 and 16.1 ps before that mean.

The tree builder makes the early flops early partly by delaying the other registers: with the early capture the mean
rose by 21 ps at SS. Only the layout with all three changes was routed.

The sign-off command's slack and electrical checks alone on R15 (run SL1, ``--only slack,electrical``) passed at both
levels: the lane at +28.8 ps of setup and +14.5 ps of hold, the top at +27.4 ps of setup on the CPRI inputs (SS) and
+7.2 ps of hold (FF, inside the compressor); no CPRI input is among the ten worst hold paths there. The project's own
report on SL1's parasitics gives the CPRI inputs +22.6 ps of setup and +13.3 ps of hold.

The RTL change that followed (d506c71, f12a94e) moved synthesis's netlists, and the rebuilt layout R16 reads, by the
flow's extraction, +8.3 ps of setup in the lane and +15.5 ps at the top, with +16.5 ps of setup and +13.6 ps of hold
on the CPRI inputs and the top's registers at 501.6 ps (SS) and 334.3 ps (FF) on average.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R14 (frozen RTL, sign-off S7)
     - R16 (flow)
   * - top register insertion, SS
     - about 780 ps
     - 501.6 ps mean
   * - lane tree at the clock-tree stage
     - 345.4 to 364.6 ps
     - 255.7 to 271.6 ps
   * - CPRI setup at SS / hold at FF
     - +1.4 / +0.15 ps
     - +16.5 / +13.6 ps

The clean-checkout sign-off of R16 (run C3, ``signoff-3.rst``) reads +16.4 ps of setup at SS and +8.3 ps of hold at
FF on the CPRI inputs, against +1.4 and +0.15 ps in S7.
