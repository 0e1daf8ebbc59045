Synthesis of the noise threshold ECO
====================================

The ECO's RTL is ``eco/noise_threshold.patch`` on a copy of ``rtl/`` (``make eco-rtl``). We synthesized the patched
lane (``make eco-synth``), the frozen lane in the same session of the tools (``make eco-synth-frozen``) and the new unit
``noise_gate`` on its own (``make eco-synth-unit``, clock of 904 ps with 27 ps of setup uncertainty, inputs at the
clock edge), all with the project's synthesis script at SS and three threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Area (um2)
     - Worst slack (ps), ideal clocks, before repair
   * - frozen lane
     - 42,387
     - 7,689
     - 21,216.5 (15,450 of it macros)
     - -229.1
   * - ECO lane
     - 47,882
     - 8,413
     - 21,924.1
     - -156.9
   * - ``noise_gate`` alone
     - 3,046
     - 675
     - 428.7
     - -13.5

Every register of the frozen lane keeps its name in the ECO lane. The 724 new registers are 675 in ``u_noise``, 16 for
the next and active field in ``u_cfg``, 8 in each of the staging copy, the two half copies and the pilot-store copy of
the symbol, and ``gate_start``. The lanes' other difference, about 2,400 cells and 280 um2 beyond the unit, is the
synthesis rebuilding the frozen arithmetic for a better worst path (outside the unit, 662 fewer full adders and
about 1,800 more XOR, XNOR and majority cells), not new logic. A layout ECO takes the new cones alone.

The unit's worst path before repair is the 34-bit word sum of the floor total (``word_sum[32]``), which synthesis built
as a carry chain::

    Endpoint word_sum[32]$_DFF_P_/D, slack -13.4836
    Startpoint pair_sum[0][0]$_DFF_P_/CLK, rising edge of clk

The shift-and-add product (51 bits) and the division step (17 bits) come next at +1 to +5 ps. The frozen lane's worst
paths before repair are 140 to 230 ps short and close with the flow's repair, so we left these for the layout ECO.
An earlier form of the unit decoded the multiplier bit from the step count and took the window mask in front of the
pair sums, and missed by 12 ps at the product and 3 ps at the pair sums. A shift register for the multiplier bits and
the mask applied to the read data as it is taken removed both.

The reserved area of the floorplan (``flow/lane_floorplan.tcl``) is 20 um wide, from 30 um above the lane's south edge
to the pilot store's top 84 um above it, 1,080 um2 in all. The unit's 428.7 um2 grow by about 49 um2 when its 675
flops become scan flops (``SDFHx1`` against ``DFFHQNx1``), to about 478 um2, 44% of the reserve before placement
buffers and repair, against the lane's 54%. The 49 registers outside the unit and the multiplexers in front of the
pilot store and the power unit lie outside the reserve.

Not run: placement, routing or timing with parasitics of the ECO lane, and the equivalence of its netlist with the
patched RTL. These belong to the layout ECO.
