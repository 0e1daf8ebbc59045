Size at first synthesis
=======================

The specification estimates 26,000 cells for a lane and 16,000 for the top's own logic. We counted cells at the first
synthesis of each level with scan-ready flops and clock gates, in the flow's synthesis step (``make lane-synth`` and
``make top-synth``).

.. list-table::
   :header-rows: 1

   * - Level
     - ``BUTTERFLIES``
     - Commit
     - Cells
     - Registers
     - Cell area (um2)
   * - lane
     - 2
     - none, a first netlist of the RTL while it was being written
     - 51,014
     - 8,412
     - --
   * - lane
     - 2
     - 59123ba
     - 42,111
     - 7,629
     - 6,030 (macros 15,450 more)
   * - top, lanes as black boxes
     - --
     - b4302ea
     - 20,851
     - 6,457
     - about 4,800

Only ``BUTTERFLIES = 2`` is built. Settings 3 and 4 add butterflies and multipliers to the same lane, so they can only
move the count further from the estimate, and 2 stays the choice. We tried no other setting.

The lane is 62% over the estimate. Registers explain most of it: 7,629 flops, each an ASAP7 flop with an inverter
beside it to keep the register's polarity, are about 15,000 cells before any logic. The table copies (next and active,
and one in each data-store half), the strip registers of the four data-store pairs and the three-stage butterflies
hold most of them. The top's own logic is 30% over its estimate, most of it in the skid buffers of the lane merge's
column stages. We neither padded nor cut the function.

The larger lane sets a 206.6 um outline at 54% utilization, against the plan's 190 um, and a top die of
869.2 x 466.0 um.
