Equivalence of the lane against its RTL, second round
=====================================================

The CI step ``make lane-equiv`` proves the stitched lane netlist (``3_2_scan_stitch``, scan held off, scan outputs
removed) against the RTL. It now passes in under a minute on 4 threads. Only the proof's job changed. Synthesis,
the RTL and the layout scripts are as they were, so the proof covers the netlist that the layout uses.

Cause
-----

The four attempts of the first round (Equivalence of the lane against its RTL) held the RTL's x values free, so the
netlist had to agree with every value that an x could take. The RTL has such values in case arms that match nothing,
in reads past the end of an array, and at the head of the 12-entry output FIFO (``u_out.u_beats``), whose read of
``entries`` is not defined past entry 11. Synthesis takes each of them as don't-care. With them held free the
equivalence checker found no relation between the registers and stopped at its budget. Taken as don't-care, as the
tool notes ask where the reference holds x values, the same job passes in 37 s with no other change (run E7).

The butterflies' partial-product registers were not the cause. Synthesis already keeps registers by name, and the
register record lists every bit of ``u_product`` as kept, but for bits 0 to 7 of ``real_low`` and ``imag_low`` in
each butterfly. These are removed as unread, because they reach only product bits below 2^8, which never carry into
the rounded result. The checker counts them among 276 registers of the RTL without a partner in the netlist, and
synthesis lists 282 register bits as removed. That is a note, not the reason for the missing verdict, and the passing
proof shows that the removed bits do not matter. So keeping those registers in synthesis would change nothing, and a
proof unit by unit, with the engine's products as black boxes, was not needed.

Attempts
--------

Runs E1 to E9 used the lane of 10496bf, and E10 the flow of 4c72445, whose lane floorplan and global placement
changed while the netlist of synthesis stayed the same. All ran with 4 threads, on a machine busy with other jobs
(load average 13 to 16).

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Time
     - Result
   * - E1
     - job as before, 600 s budget
     - 577 s
     - no verdict: no relation found, 5,436 RTL registers unknown
   * - E2
     - registers paired one to one
     - 146 s
     - no verdict: the reference's registers are unnamed word cells, so 11,498 registers found no partner
   * - E3
     - registers paired one to one, against the word-level reference that synthesis writes
     - 55 s
     - no verdict: all 7,703 registers paired and all points but ``out_data`` proved, which rests on the FIFO's x;
       that reference cannot take x as don't-care
   * - E4
     - as 3, registers free
     - stopped at 300 s
     - no verdict yet, stopped to free the threads
   * - E5
     - x as don't-care, search limited to registers that moved
     - 45 s
     - pass
   * - E6
     - x held free, search limited to registers that moved
     - 61 s
     - no verdict
   * - E7
     - x as don't-care, nothing else changed
     - 37 s
     - pass
   * - E8
     - ``make lane-equiv`` with the new job
     - 53 s (36 s proof)
     - pass, 1,699 points (117 outputs, 1,540 SRAM pins); 7,415 tap cells left out
   * - E9
     - ``make lane-place`` and ``make lane-equiv`` in an empty build folder, as CI runs them
     - 61 s and 42 s
     - pass
   * - E10
     - as E9, with the flow of 4c72445
     - 73 s and 52 s
     - pass

Run E3 is not a proof against the RTL, because the word-level reference is only simulated against the RTL by
synthesis. Run E7 became the job.

Faults
------

We ran the new job on two faulty copies of the netlist to see it fail:

* The carry input of the full adder that loads ``u_engine.g_unit[0].u_butterfly.u_product.real_high[5]`` moved to
  another input of the same adder: no verdict at the end of a 600 s budget, so the step fails.
* ``u_out.out_data[0]`` loading the data of ``out_data[1]``: no verdict at the end of a 300 s budget, so the step
  fails.

Neither ended as a difference with a trace. A faulty netlist therefore fails only once its budget runs out, and the
step's log then shows no failing path.

Not covered
-----------

* An x of the RTL may take any value in the netlist. The proof does not show that the RTL never reaches one. For the
  FIFO this follows from its pointers, which reset to 0 and wrap at 11, but that is reasoning, not a check.
* The proof holds ``scan_en`` at 0. Shift is covered by the scan shift simulation, not here.
* The lane has one clock, so crossings do not arise. Its guard against pulses on clocks and resets is a best effort.
* Later netlists (clock tree, routing) are compared with the synthesized one by the sign-off command's ``equiv``
  check, not by this proof.
