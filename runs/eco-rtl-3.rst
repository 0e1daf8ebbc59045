Local noise threshold patch
===========================

The layout ECO of the previous patch (runs L3 to L7) missed setup by 57.9 ps at best. That patch fed the noise unit's
words into the peak search's squarers through a multiplexer (``measure_select``) and borrowed the window unit's mask
(``mask_word``), so the fan-in cone of every square register changed. The netlist edit copied 5,514 gates and removed
3,270 frozen cells, and the layout ECO disturbed the whole lane. The plan now keeps the change local, and we rewrote
``eco/noise_threshold.patch`` to it (f4eccfc, with the field moved in 3db16d2).

Change
------

* ``noise_gate`` squares the pilot-store words itself, two points a cycle, and marks the window points from the peaks
  and window fields it registers at the pass start. The peak search only brings out its registered powers and their
  valid bit as ports. The window unit, the squarers and the butterflies are as frozen.
* The unit registers every frozen signal before its own logic: powers and valid, peaks, fields, ``M``, the clear and
  the start. Its requests leave its own registers for ``u_noise_port_west`` and ``u_noise_port_east``, one register
  stage for each pilot macro, whose outputs the store's bank routing gives to that macro in place of both ports. The
  read data of port 0 passes ``u_noise_capture`` at the store's output and the unit's input register. The end signal
  leaves a register of the unit.
* A read reaches the unit's input register six cycles after it leaves the unit, and its write-back leaves 11 cycles
  after the read. The read bank of port 0 follows a bank request's read, so the data returns on the first read port.
* The ECO bench names the DMRS latency of seven runs (``+dmrs_cycles``): 24,439 for four frozen cases and each noise
  case's own count. A run that names 24,440 on ``lane_dmrs_basic`` fails.
* ``lane_noise_reset`` now also cuts a DMRS symbol with a reset in the gate pass, 19,600 cycles after its last sample,
  and writes the table in the first cycle after each reset. ``lane_noise_wide`` has a symbol for E-9 of the second
  review, and ``lane_noise_threshold``'s slot 7 table has short windows and a multiple chosen to catch a longer
  window (see "Mutants").
* ``make eco-equiv`` proves the synthesized lane equal to the patched RTL, and CI runs it after the lane's function
  checks.
* The threshold field now sits on top of the symbol record (3db16d2). In f4eccfc it sat below ``rotate``, which
  moved ``rotate`` and so changed the cones of the rotator's and the readout's twiddle requests as well. The
  pilot-store copy takes the threshold and the bits below ``rotate``, so every frozen bit of the four copies keeps its
  place.

Synthesis
---------

Run eco-synth-3 is ``make eco-synth THREADS=4`` and ``make eco-synth-unit`` at 3db16d2. Its netlist is the one that
the layout ECO takes (``build/eco/lane/synth.v``). The same run at f4eccfc gave 49,792 cells with the same 9,487
registers, and was handed to the layout first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen lane
     - eco-synth-2 (7de1e2e)
     - eco-synth-3 (3db16d2)
   * - lane cells, registers
     - 42,561, 7,689
     - 46,975, 8,419
     - 49,513, 9,487
   * - lane area (um2)
     - 21,233.2
     - 21,810.5
     - 22,303.3
   * - registers added
     - --
     - 730
     - 1,798
   * - ``noise_gate`` alone: cells, registers, area (um2)
     - --
     - 3,058, 675, about 430
     - 5,570, 1,345, 843.0

The 1,798 registers are 1,345 in ``u_noise``, 138 in each request copy (enable, write, 8 address and 128 data bits),
128 in ``u_noise_capture``, the next and active field in ``lane_cfg``, eight bits in each of the four symbol copies
and ``gate_start``. Synthesis keeps both copies, whose address and data registers are equal, because the script keeps
every register: the register record lists all 138 registers of each copy as kept.

The lane's worst path at synthesis is in the frozen readout (-196.8 ps by ideal clocks and wires by fan-out, into
``u_out.u_descriptors``; -327.4 ps in a butterfly at f4eccfc). Its estimate of the layout meets the clock with 15 ps
to spare. The static timer on the lane netlist, with ideal clocks and no wire load, puts the worst ECO endpoint at
+99.4 ps (``u_noise.square_real[0][26]``), the paths from the copies into the store's port registers at +298.5 ps,
the worst path into those registers at +108.8 ps (from the engine) and ``read_bank[0][0]`` at +298.0 ps, against
+9.3 ps in the frozen readout. The unit alone misses by 60.5 ps at its squares by fan-out wires and meets by 5 ps by
the estimate of the layout.

The netlist edit of the layout ECO (``eco/eco_cones.py`` against the frozen routed lane of layout R19) finds only the
touch points of the plan among the frozen endpoints that change, and removes no frozen register::

    registers, clock gates and memories: 7715 frozen, 9513 new, 1798 added, 0 removed
    endpoints: 11146, 284 of the frozen ones changed
    copied gates: 5525, new nets: 7712, new flops: 1798

The 284 are the engine sequence's ``job`` (4), ``token_push``, ``token_pilot`` and ``engine_on_pilot``, and the pilot
store's port registers (``address_q`` 16, ``enable_q`` 2, ``write_q`` 2, ``write_data_q`` 256). Most of the copied
gates are the new unit's own 4,225 cells. At f4eccfc, with the field below ``rotate``, 290 changed, among them
``u_rotate.rotate_q`` and three port registers of the twiddle store, and 5,596 gates were copied.

We first wrote each square as the peak search does, in halves of eight bits, which gave 948.5 um2 and 6,561 cells.
Squaring the 16-bit parts directly and loading the write data register in every cycle took it to 843.0 um2. The unit
fills 78% of the 1,080 um2 reserved area before its flops become scan flops. Its flops are about 390 um2 of that, and
the 128-bit registers that the crossing rule and the write-back need (power inputs, read data, two held words and the
request data) are 640 of its 1,345 flops.

Function checks
---------------

Run N7 is ``signoff run signoff/fhgw_lane_eco.toml --only lock,design,bench,coverage,mutants -j 4`` at f4eccfc, and
run N8 the same at 6c628b8 with the cases of this record. Run N9 is ``--only design,bench`` on
``signoff/fhgw_top_eco.toml`` at 6c628b8. Runs N10 and N11 repeat N8 and N9 at 3db16d2, with the field on top. Each
gave SIGNOFF PARTIAL with every check that ran passing. The lock check had nothing to compare in the work tree (N/A)::

    N10  PASS  design       14 of 14 items passed, 21 s
    N10  PASS  bench        15 of 15 items passed, 74 s
    N10  PASS  coverage     3 of 3 items passed, 81 s
    N10  PASS  mutants      2 of 2 items passed, 631 s
    N10  figures: bench_dmrs_cycles=25529
    N11  PASS  design       14 of 14 items passed, 9 s
    N11  PASS  bench        9 of 9 items passed, 57 s
    N11  figures: bench_symbol_cycles=38440

.. list-table::
   :header-rows: 1

   * - Figure
     - Run N5
     - Runs N8 and N10
   * - ``lane_noise_threshold``, ``lane_noise_wide``, ``lane_noise_reset`` (``dmrs_cycles``)
     - 24,753, 25,269, 25,268
     - 24,841, 25,529, 25,528
   * - frozen cases with ready always high
     - 24,439
     - 24,439, checked in four runs
   * - lines, branches
     - 99.1% (1,472 of 1,486), 97.4% (573 of 588)
     - 99.1% (1,506 of 1,520), 97.5% (578 of 593)
   * - mutants over all modules, in control logic
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - the bench's runs together
     - --
     - 15.9 s and 15.5 s of the 40 s budget

Every uncovered line and branch is in frozen logic. The top bench with ECO lanes took 48 s, over its 40 s budget, as
the frozen top bench did in run C5 (66 s).

Mutants
-------

Eight of the 50 mutants fall in the change (``noise_gate``, both port modules, the capture register and the store's
bank routing), and N8 and N10 catch all of them. In N7 one survived: ``u_noise.post_q[4]`` stuck at 1, which lengthens
a window of fewer than 16 taps after its peak by 16 taps in the unit's marks. It moved the floor too little to change
a tap in any case, and a window of 4 and 12 taps keeps its echoes inside. ``lane_noise_threshold``'s slot 7 table now
has windows of 4 and 3 taps, so the echoes lie outside, and the generator picks the multiple (139) at which a window
16 taps longer on either user changes the kept taps. Copies of the RTL with that bit stuck for user 0 and for user 1
each fail the case in its slot 7 response (``ERROR cycle 120560: section 1 beat 0``), and N8 catches the mutant there.

The six survivors of N8 and N10 are frozen lane mutants, the same as in N5 (``butterfly.sv:131``,
``store_pair.sv:87``, ``fft_engine.sv:168`` twice, ``addr_gen.sv:102`` and ``dmrs_corr.sv:299``), for which the record
"Commit timing runs, shorter top cases and surviving lane mutants" gives the reason why none changes an output.

Checks seen to fail
-------------------

These copies were made of the RTL of f4eccfc.

* A copy with the write-back 12 cycles after the read fails the unit's assertion in ``lane_noise_wide``
  (``%Error: noise_gate.sv:412: Assertion failed in fhgw_lane_tb.dut.u_noise``).
* A copy whose engine sequence does not wait for the end of the passes fails the store's assertion
  (``%Error: fhgw_lane.sv:925: Assertion failed in fhgw_lane_tb.dut``).
* A copy whose marks follow user 1's fields while it is not valid fails ``lane_noise_wide`` in the new symbol
  (``ERROR cycle 356674: section 9 beat 0``).

Equivalence
-----------

``make eco-equiv`` proves the synthesized lane equal to the patched RTL from ``rst_n``, with ``scan_en`` at 0, the
reference's x values as don't-care and the synthesis stages as hints. Run E13 on the netlist of f4eccfc took 58 s on
4 threads (and 2.9 minutes on one), and run E15 on that of 3db16d2 took 54 s. Both proved the netlist equivalent,
with the registers matched freely rather than paired one to one. From a clean clone at c20649f the CI step (patch,
synthesis and proof) took 1.2 minutes on 4 threads and wrote the same netlist, byte for byte.

Run E14 swapped the enable inputs of the two request copies in a copy of the netlist. The checker found no relation
between the registers before its 900 s budget ran out and ended without a verdict (exit 2), which the target takes as
a failure. A faulty netlist therefore costs CI the whole budget (600 s) of the step.

Not run
-------

* The layout ECO and every layout and timing check of the ECO lane. The routed slack, the crossings' wire delays and
  whether the unit fits its reserved area stay open.
* Gate-level simulation of the ECO lane, and the scan shift simulation with the new flops.
* The mutants of one draw only count for the bars. A probe with another draw (``--seed 2``, at 3db16d2) caught 25 of
  30 over all modules, below the bar of 26, and 20 of 20 in control logic. Six of its mutants fall in the change
  and five of them are caught. The sixth, ``two_bank_store.sv:82`` (``u_noise_port_west.write`` stuck at 0 in
  ``~bank_request_write``), lets a write-back of the west macro set port 0's read bank. The read data of that cycle
  is taken by nothing (the unit takes it only after its own reads, and the readout and the engine do not use the
  store during the passes), so no test can show it. Its other four survivors are frozen logic (``sync_fifo.sv:43``,
  ``lane_cfg.sv:95``, ``lane_out.sv:143`` and ``fft_engine.sv:126``), among them ``next_scale_fft[1]`` stuck at 1,
  which every case sets.
* The ``dmrs_cycles`` check in the lane bench was added with this patch by the RTL's author, and the bench still takes
  only the largest latency of a run.
* The figure of 24,438 with ``M`` = 0 after ``lane_noise_reset``'s resets comes from a probe case on both lanes that
  is not in ``tests/cases``.
