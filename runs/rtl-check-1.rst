Register pairing in the lane's RTL check
========================================

The sign-off command's ``rtl`` check failed on the lane at its whole sign-off runs, while ``equiv`` (final netlist
against synthesis) passed and the top's ``rtl`` check passed::

    fail registers: 275 of 7697 registers' next states differ from the RTL: u_engine.g_unit[0].u_butterfly.u_imag[0][0], ...

The registers that differed were the three ``read_bank`` stages of ports 0 and 1 of the pilot store and of port 0 of
the twiddle store, and the first registers behind the stores' read data: ``u_real[0]``, ``u_imag[0]``, ``v_real``,
``v_imag``, ``w_cos`` and ``w_sin`` of the butterflies, and ``phase_cos``, ``phase_sin`` and ``response_beat`` of the
rotator. The multiplier registers that rest on random runs, and the 39 registers that nothing reads, were not part of
the failure.

Cause
-----

``two_bank_store`` held the bank of each read in ``logic read_bank [2][3]``, an unpacked array of single bits with
the stage as the second index. Synthesis names such bits by element, so its ``read_bank[0][0]`` is the first stage,
loaded from the parity of the address, and ``read_bank[0][2]`` the last, which selects the read data. The RTL
reader of the sign-off turns the array into two rows of three bits with the first element in the high bit, so there
``read_bank[0][2]`` is the first stage and ``read_bank[0][0]`` the last. The check pairs registers by name, so it
compared the first stage with the last, and through the select every register that takes the stores' read data. The
netlist itself was right: only the numbering of the stages differed.

Fix
---

``read_bank`` is now a packed vector for each port (``logic [2:0] read_bank [2]``), whose bits both readers number
by stage. The function is unchanged. ``signoff run --only lock,design,bench`` passed on it (15 of 15 bench items,
DMRS symbol in 24,439 cycles), and so did ``--only coverage,mutants`` (eight survivors noted, none in the stores).

We also tried naming the bits of all unpacked arrays in synthesis the way the sign-off's reader does, with the RTL
unchanged. That cleared the stores, but synthesis then joined the rows of arrays that only constant indexes reach
(``point_delay``, ``previous``, ``keep_q``, the ``flight_*`` pipeline), which the check's reader keeps apart, so other
registers failed. It was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Netlist and layout
     - ``rtl`` check
   * - as frozen
     - synthesis of that RTL, routed
     - FAIL, 275 of 7697 registers differ
   * - as frozen
     - synthesis with arrays named as the sign-off's reader, clock tree
     - FAIL, 217 of 7607 registers differ, 215 more unmatched
   * - packed ``read_bank``
     - synthesis of that RTL, clock tree
     - PASS, 7133 of 7699 registers proved, 566 on 64 random runs of 20,000 cycles without a difference
   * - packed ``read_bank``
     - synthesis of the frozen RTL, routed with the scripts of eff01d1, unchanged
     - PASS, 7133 of 7699 registers proved, 566 on 64 random runs of 20,000 cycles without a difference

The last run shows that the routed lane of the frozen RTL already matches the packed RTL, so the pending row of the
``rtl`` check is removed. The runs on other files were made with a copy of the configuration that names them, and
the run on the clock-tree DEF stood in for a routed one because our rebuilt lane did not pass global routing.

Routability of a rebuilt lane
-----------------------------

Both changes altered the synthesized netlist throughout, not only at the stores. The packed RTL gives 42,408 cells
against 42,111 (area 21,202 against 21,169 um2). Global routing, which stops on any edge short of tracks, failed on
both changed netlists and passed on the frozen RTL's netlist, rebuilt from the same scripts in our build:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Over capacity after repair
     - Global route
   * - frozen RTL
     - 42,111
     - 2,184
     - passed
   * - arrays named as the sign-off's reader
     - 42,136
     - 1,934, with 16 edges short of tracks
     - failed
   * - packed ``read_bank``
     - 42,408
     - 9,385, with 33 edges short of tracks, up to 142% at (45.6, 86.6) um
     - failed

So the lane's routing has little margin, which fits the utilization of 57% against the specification's 54%. The
lane of the packed RTL with the section delay of R3-3 (42,617 cells) did route with the later flow scripts of run R12,
whose repair and parasitics follow sign-off's port reference (``route-3.rst``).

Not checked
-----------

* The equivalence proof of the stitched netlist against the RTL (``make lane-equiv``) was not run again. Its
  undecided points lie in the multipliers and do not depend on the register names.
* ``u_data_store`` holds ``logic [1:0] read_bank [2][3]``. Its bits have three indexes in synthesis and two in the
  sign-off's reader, so no names coincide and the check pairs them by function. It passes and was left as it is.
* Why port 1 of the twiddle store did not fail as well was not traced.
* The RTL holds 39 register bits that nothing reads, which synthesis removes: the low bytes ``real_low[7:0]`` and
  ``imag_low[7:0]`` of both butterflies' products, which never carry into bit 8 of the sums, ``flight_shift`` and
  ``flight_window`` stages 5 to 7 of the engine, and ``pilot_context[135]``. They do not fail the check and were
  left as they are.
