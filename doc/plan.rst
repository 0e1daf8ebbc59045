Chengdu-FHGW design plan
========================

Chengdu-FHGW converts the uplink of one 8T8R 100 MHz NR radio (30 kHz subcarriers, 273 PRBs) from two CPRI links into
O-RAN 7.2x U-plane sections on a 64-bit AXI4-Stream. Each of the eight antenna-carriers gets its own lane. A lane
removes the cyclic prefix, transforms the symbol, estimates the channel impulse response of each user from the DMRS
comb, windows it, and hands the DU a denoised response for DMRS symbols and phase-corrected data bins for the other
symbols. The kit is ASAP7 and the core clock is 1.10592 GHz (904 ps), nine times the 122.88 Msps sample rate.

The ports, registers, lane configuration words and the packet format are specified in the interface description
(``doc/interface.rst``). This document holds the data path, its arithmetic, the schedule, clocks and resets, and the
physical plan. The reference model in ``model/`` follows both documents bit for bit.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimate
     - Planned size
     - Memories
   * - top
     - ``fhgw_top``
     - one
     - 16,000 cells of its own
     - 22,392 cells of its own
     - none
   * - lane partition
     - ``fhgw_lane``
     - ``u_lane0`` to ``u_lane7``, one master
     - 26,000 cells each
     - 42,375 cells each
     - ten ``fakeram_256x128`` and two ``fakeram_256x64`` each

Link 0 feeds lanes 0 to 3 (its antenna-carriers 0 to 3) and link 1 feeds lanes 4 to 7.

The planned sizes are the first synthesis of the full RTL with ``BUTTERFLIES`` = 2, the count that the frozen
layout was built from. The specification's ceiling is twice the estimate (52,000 and 32,000 cells), because synthesis
settings alone move a count by half. The lane comes out 60% over its estimate for three reasons. Its 7,689 registers
are about a fifth of its cells, and every one is a scan flop. The ASAP7 library has no wide complex gates or
multi-bit flops, so the butterflies' multipliers map to full-adder trees of small cells. Synthesis also keeps
registers that are equal or constant from reset, so that the sign-off command's RTL check can pair them, which
costs about 5% more cells. The top's count grows for the same reasons, with the compressor's and section
builder's wide multiplexers.

Numbers and notation
--------------------

* ``N = 4096`` points per symbol, 3,276 subcarriers (273 PRBs of 12), subcarrier ``n`` in 0 to 3,275.
* Subcarrier ``n`` sits at FFT bin ``k = (n - 1638) mod 4096``. Its signed frequency index is ``n - 1638``.
* A sample has 15-bit I and Q. Inside a lane every point is a complex number of two 16-bit two's-complement parts,
  stored as ``{Q[15:0], I[15:0]}`` (I in the low half).
* ``rnd(v, s)`` is ``v`` for ``s = 0`` and ``(v + 2^(s-1)) >> s`` (arithmetic shift) for ``s >= 1``.
* ``sat16(v)`` clamps ``v`` to -32,768 and 32,767.
* ``bitrev_b(x)`` reverses the ``b`` low bits of ``x``.

Twiddle table
-------------

Every transform and the phase rotator take their twiddles from one quarter-wave table ``T[r] = (C[r], S[r])`` for
``r`` in 0 to 1,023, close to ``32767 cos(2 pi r / 4096)`` and ``32767 sin(2 pi r / 4096)``. ``twiddle_init``
computes the table after reset with an integer CORDIC in rotation mode, and the model repeats it exactly:

* angle unit: 2^-24 of a turn, so ``z0 = r * 4096``;
* arctangent constants for ``i`` = 0 to 15: 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215,
  2608, 1304, 652, 326, 163, 81;
* start ``x0 = 159183``, ``y0 = 0``; ``x`` and ``y`` are 20-bit signed, ``z`` 25-bit signed;
* iteration ``i``: if ``z >= 0`` then ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``z' = z - A_i``; otherwise
  ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``z' = z + A_i``;
* after 16 iterations ``C = (x + 4) >>> 3`` and ``S = (y + 4) >>> 3``.

The result stays within 0 to 32,767 and within 1.71 of the ideal value. The full circle is folded from the quarter.
For ``e`` in 0 to 4,095, with ``q = e >> 10``, ``r = e & 1023`` and ``(c, s) = T[r]``, the pair ``(cos_e, sin_e)`` is
``(c, s)``, ``(-s, c)``, ``(-c, -s)`` or ``(s, -c)`` for ``q`` = 0, 1, 2 or 3.

The lane raises ``status_ready`` when the table is written, within 20,000 cycles of the end of its reset. Symbols
that start before that are ignored.

Transforms
----------

The 4,096-point transform and the 2,048-point inverse transform of the profile are radix-2 decimation in frequency,
in place, natural order in and bit-reversed order out. The 2,048-point back transform of the windowed profile is
decimation in time, in place, bit-reversed order in and natural order out, so it takes the profile where the inverse
transform left it. A transform of ``M`` points has ``L = log2(M)`` stages, and an exponent ``e`` on the ``M``-point
circle is ``e * 4096 / M`` on the table's circle. With ``(c, s)`` the folded twiddle, the complex product ``p = v W`` of
a value ``v`` is ``pr = vr c + vi s`` and ``pi = vi c - vr s`` for a forward transform, and ``pr = vr c - vi s`` and
``pi = vi c + vr s`` for the inverse one. ``sh`` is the stage's shift bit (0 or 1).

* Decimation in frequency, stage ``t`` (0 to ``L - 1``): the half span is ``h = M >> (t + 1)``, and every pair
  ``(i, i + h)`` with ``(i mod 2h) < h`` forms one butterfly with exponent ``e = (i mod h) << t``. With ``a = x[i]`` and
  ``b = x[i + h]``: ``x[i] = sat16(rnd(a + b, sh))`` and ``x[i + h] = sat16(rnd((a - b) W, 15 + sh))``, per part.
* Decimation in time, stage ``t``: the half span is ``h = 1 << t``, and every pair ``(i, i + h)`` with
  ``(i mod 2h) < h`` forms one butterfly with exponent ``e = (i mod h) << (L - 1 - t)``. With ``p = rnd(b W, 15)`` per
  part: ``x[i] = sat16(rnd(a + p, sh))`` and ``x[i + h] = sat16(rnd(a - p, sh))``.

Sums and differences are formed at full width before rounding, so nothing wraps.

Each stage's shift bit comes from the shared scale words (``SCALE_FFT`` and ``SCALE_CIR`` in the interface
description), bit ``t`` for stage ``t``. The shift is fixed per stage, so every symbol and every lane leaves a transform
at the same scale. The order in which butterflies of one stage run does not change any result.

Symbol processing
-----------------

Ingest
~~~~~~

A symbol begins at a sample with ``in_sym_start``. ``lane_ingest`` drops the first 352 samples when ``in_long_cp`` is
set and 288 otherwise, and writes the next 4,096 samples in natural order, four to a 128-bit word, point ``p`` of the
word in bits ``32p + 31`` to ``32p``. I and Q are sign-extended from 15 to 16 bits.

A symbol is taken only when the lane is ready, ``in_lock`` is high, the lane is enabled (``LANE[0]``) and at least one
user of the active table is valid. It is a DMRS symbol when bit ``in_symbol`` of the DMRS mask of the active table is
set. The lane holds the active table and the symbol, slot and frame in a staging copy from the symbol start, and
copies them into the half at the first kept sample, when the half is known to be free. A later table change never
reaches a symbol in flight, and a dropped symbol never touches another symbol's copy.

Data store halves
~~~~~~~~~~~~~~~~~

The data store has two halves of four macros. Consecutive stored symbols go to alternate halves. A half is free,
filling, waiting for the engine, in the engine, or waiting for or in readout. When the first kept sample of a symbol
arrives and its half is not free, the lane drops the whole symbol, pulses ``status_overrun`` once, and the next taken
symbol goes to the same half again. A symbol is abandoned when ``in_lock`` falls or the next symbol starts before its
last kept sample. It then behaves like a dropped symbol without the overrun pulse: its half is freed, and the next taken
symbol goes to that same half.

The engine takes full halves in the order they were filled.

Data symbol
~~~~~~~~~~~

1. The engine copies the held delays and their valid bits into the half (see below).
2. 4,096-point forward transform with ``SCALE_FFT``, 12,288 cycles at two butterflies a cycle.
3. Readout through the rotator. The half is freed when its last beat has left the lane.

DMRS symbol
~~~~~~~~~~~

1. 4,096-point forward transform.
2. Correlation into the pilot store. It waits until the pilot store's previous response has been read out. For ``m``
   in 0 to 2,047, ``Y[m]`` is zero when ``m >= 1638`` or when PRB ``m div 6`` is outside the allocation of both valid
   users. Otherwise ``X`` is the transform output at bin ``(2m + comb - 1638) mod 4096`` and
   ``P = (1 - 2 g(2m)) + j (1 - 2 g(2m + 1))``, where ``g`` is the Gold sequence of TS 38.211 section 5.2.1 with
   ``c_init = (2^17 (14 slot + symbol + 1)(2 N_ID + 1) + 2 N_ID + n_SCID) mod 2^31`` formed for this symbol.
   ``Y = sat16(rnd(X conj(P), 1))``, that is ``Yr = rnd(xr pr + xi pi, 1)`` and ``Yi = rnd(xi pr - xr pi, 1)``.
   ``Y`` is written in natural order. The symbol's table, symbol, slot and frame move with it into a pilot-store copy,
   which lasts until its response has been read out, and the data half is then freed.
3. 2,048-point inverse transform of ``Y`` with ``SCALE_CIR[10:0]``. The profile point ``n`` lands at position
   ``bitrev_11(n)``. The peak search reads the last stage's write-back.
4. Peak search. The power of profile point ``n`` is ``pr^2 + pi^2``. User 0 searches points 1,536 to 2,047 and 0 to
   511, user 1 points 512 to 1,535. The highest power wins, and on equal power the lower point index. The user's delay
   is the signed offset of its peak: for user 0 the peak less 2,048 when the peak is 1,024 or more, and for user 1 the
   peak less 1,024, so both lie in -512 to 511. For each valid user the delay and a set valid bit become that user's
   held delay.
5. Window. Point ``n`` is kept when, for a valid user ``u`` with peak ``q``,
   ``(n - q + pre_u) mod 2048 <= pre_u + post_u``. Every other point is zeroed. The window is applied as the back
   transform reads its first stage. The ECO lane also zeroes window points below its noise threshold (see
   "Noise threshold ECO").
6. 2,048-point forward transform (decimation in time) of the windowed profile with ``SCALE_CIR[21:11]``, on the pilot
   store. Its output ``R[m]``, in natural order, is the denoised comb response.
7. Readout of the response from the pilot store.

Held delays
~~~~~~~~~~~

Each user position has a held delay and a valid bit. Reset clears the valid bits, and ``in_lock`` low clears them and
keeps them clear until it rises. A promotion marks the first stored symbol that carries the new table, and a dropped or
abandoned symbol passes the mark on to the next one. When the engine starts the marked symbol, it clears the valid bit
of each user that the new table does not mark as continuing. A DMRS symbol sets the delays of its valid users at its
peak search, including a user whose PRBs are all cut. Because these happen in the engine's order, a data symbol sees the
delays of the most recent DMRS symbol that came before it on air. There are two exceptions. A DMRS symbol already
received when ``in_lock`` falls sets its delays at its peak search if ``in_lock`` is high again by then, and a data
symbol already received but not yet started is sent unrotated. A DMRS symbol dropped by an overrun sets no delays, so
the data symbols after it keep the delays of the last DMRS symbol that was processed.

Readout
~~~~~~~

``lane_out`` sends the symbols' sections in the order the symbols arrived. A PRB range is cut at PRB 272, and a user
whose allocation is empty after the cut counts as having no PRBs. REs go out two a cycle, subcarriers ``n`` and
``n + 1`` with ``n`` even.

A data symbol has one section for each valid user with PRBs, in the order 0, 1, over that user's PRBs. Two users may
share PRBs, and each then gets its own copy of them with its own rotation. A DMRS symbol has one response section over
the PRBs from the lowest first PRB to the highest last PRB of its valid users with PRBs, and none when no valid user has
PRBs. Its descriptor has the user bit clear.
One back transform serves both windows, so the response is the comb's, and a second copy per user would only double
the readout.

* Data symbol: RE ``n`` is the transform output ``X`` at bin ``(n - 1638) mod 4096``, rotated when ``LANE[1]`` is set
  and the user's delay copied into the half is valid. With ``d`` that delay and ``e = ((n - 1638) d) mod 4096``, the
  rotation factor is ``Q(n) = (cos_e, sin_e)`` for even ``n``, and ``Q(n + 1) = sat16(rnd(Q(n) Q_d, 15))`` per part, with
  ``Q_d`` the folded twiddle of ``d mod 4096``. The rotated RE is ``sat16(rnd(X Q, 15))``, that is
  ``xr qr - xi qi`` and ``xi qr + xr qi`` before rounding.
* DMRS symbol: RE ``n`` is ``R[n >> 1]`` when ``n mod 2`` equals the comb, and zero otherwise.

The response is never rotated, because a rotated copy for each user would not fit the symbol period. Instead the
descriptor of a rotated data section carries ``d``, and that of any other section carries 0. The section builder puts
it into ``sectionId``, where the DU finds the delay by which to rotate the response before it equalizes the section
(interface description, "Packets").

A data readout and a transform never run together, because both read the twiddle store. A transform pass that has
started runs to its end, a data readout that has started sends all of its symbol's sections first, and when both wait
the readout goes first.

Cycle budget
------------

.. list-table:: DMRS symbol at two butterflies a cycle
   :header-rows: 1

   * - Step
     - Cycles
   * - 4,096-point transform, 12 stages of 1,024
     - 12,288
   * - Correlation, two data-store words a cycle, one pilot word every two cycles, zero words included
     - 822 (measured)
   * - 2,048-point inverse transform, 11 stages of 512
     - 5,632
   * - Window and 2,048-point forward transform
     - 5,632
   * - Stage turnarounds, 34 at up to 10 cycles
     - up to 340
   * - First response beat
     - about 20
   * - Total, last sample to first response beat (``dmrs_cycles``)
     - about 24,750
   * - Noise threshold passes of the ECO lane with ``M`` not 0 (see "Noise threshold ECO")
     - ``4 L + 74``, at most 1,090

The specification's bound on ``dmrs_cycles`` is 25,830. The frozen lane measures 24,439 in every frozen lane case of
the bench (run S6), and one cycle less after the resets of the ECO case ``lane_noise_reset``. The ECO lane adds at
most 1,090 to that (25,529). Added to the budget's estimate of about 24,750 the ECO would pass the bound by 10
cycles, so the ECO's margin rests on the measured count. A data symbol takes the 12,288-cycle transform and its
readout. At the top the compressor takes two REs a cycle, so 273 PRBs in all eight lanes take 13,104 cycles, and
26,208 when two users share every PRB of a data symbol. A data symbol's longest path is then 12,288 + 26,208 = 38,496
cycles and a DMRS symbol's about 24,750 + 13,104 = 37,854, both inside the 39,456-cycle symbol period. A DMRS response readout uses only the pilot store, so it can overlap the next symbol's
transform.

Slot table
----------

The slot table at the top keeps two banks of the core table (slot, users, scales and the eight lane words, 386 bits
each) and a pointer to the active bank. An accepted commit fills the other bank from the copy of the shadow registers
that the APB bridge took with the commit's request, and marks it held. A promotion sets the pointer to the held bank and
clears the mark. With no bank held a promotion does nothing, so one commit never moves the pointer twice, however many
links and rewrites promote it. A lane write in progress latches its bank when it starts and never reads a table that
changes under it. Each link has its own writer on its own ``cfg_*`` path, and a table takes 10 cycles: five shared
words, the four lane words one lane at a time, and the commit word to all four lanes.

* A commit is judged only when both writers are idle and no link is between its lock and the start of its relock
  rewrite. The writers of the locked links then write the held bank with its target slot.
* A link waits for the target until its last lane (antenna-carrier 3, in the column farthest from the slot table) takes
  the first symbol start of the target slot. The slot table registers that lane's own ``in_sym_start`` and ``in_slot``
  as they leave the top. The link's pending bit clears in the cycle after the lane promotes, and the first word of a
  later commit reaches the lane pins at least six cycles after that start left the top.
* The first such start on a link that waits promotes the held bank. A later start on the other link only clears that
  link's pending bit.
* A relock rewrite writes what the core holds when it starts. With no bank held it writes the active bank only,
  promoted at once. With a held bank whose target is 1 to 10 slots ahead of the link's own slot it writes the active
  bank at once and then the held bank with its target, and the link waits. Otherwise (distance 0 or more than 10) it
  promotes the held bank and writes it at once in one pass. A link that still waits keeps its pending bit, so commits
  stay refused until its own last lane has promoted.
* Lock loss ends the link's write at once and clears its pending bit. Its lanes can be left with a part-written next
  copy and an armed target. They get no symbol start while the link is unlocked, and the rewrite at the next lock begins
  with a commit word that promotes at once, which disarms the target in the lane.

We count the relock sequence in cycles from the ``hfs`` word on the link's pins:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - The deframer's input flop takes the ``hfs`` word.
   * - 2
     - The deframer is locked and holds the HFN.
   * - 3
     - The slot table registers the lock. Commits are held from here until the rewrite starts.
   * - 5
     - The symbol timer holds the link's slot, loaded from the HFN.
   * - 6
     - The slot table registers the slot, and the rewrite starts and decides from it.
   * - 8
     - The first word of the first table is on the lane pins.
   * - 17
     - The commit word of the first table is on the lane pins. The lanes promote it at the end of cycle 18.
   * - 24
     - The link's first sample of antenna-carrier 0 is on lane pins. Antenna-carrier ``a`` follows ``46a`` cycles
       later (15 words per antenna-carrier and one flop per column).
   * - 27
     - The commit word of the second table, when there is one, is on the lane pins.

A commit decided in cycle 2 or earlier never writes the relocking link, whose rewrite then writes the new tables. Any
later commit waits for the rewrite, so the rewrite always starts in cycle 6. The one exception bounds the wait of a
commit while a lock flaps. After a link's rewrite has started while a commit waited, a further lock of that link waits
for the commit's decision, and the commit is judged with that link counted as unlocked. A commit is therefore decided
within three table rewrites and its own decision, 62 cycles, of reaching the core. The late rewrite can then start up
to 62 cycles after cycle 6, so the first symbol of that link after such a lock may run with the table its lanes held.

A relock and a commit never start in the same cycle, because a relock waits while a commit is being decided. So the
pointer and the filling of a bank never meet, and the interface description lists the orders that can.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - core
     - ``clk``
     - 904 ps
     - 10 ns
     - deframers, timers, lanes, slot table, merge, compressor, section builder
   * - APB
     - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and its shadow registers

The clocks are asynchronous. The crossings are the APB bridge, a four-phase request and acknowledge, and the reset
flags. The core starts an access under the synchronized request, within three ``clk`` cycles of the request's ``pclk``
edge, and then takes the held address and data and a copy of the whole shadow table. Nothing on the APB side can change
them before the next ``pclk`` edge, and a commit decided later, an APB reset in between included, uses that copy. The
APB side takes the core's answer under the synchronized acknowledge.

* ``rst_n`` resets the core domain and ``presetn`` the APB domain. Each drives two-stage synchronizers of
  ``DFFASRHQNx1_ASAP7_75t_R``, one in its own domain and one in the other domain. These are left out of the scan chains.
* A synchronizer that sits in the other domain clears asynchronously, so its output passes two further ordinary flops of
  the receiving domain before any logic reads it. The flag falls and rises on that domain's clock, and a reset held for
  at least three cycles of the slower clock is always seen.
* Every other flop of the top, the bridge's answer register aside, resets synchronously from its domain's synchronized
  reset. The ``clock_gate`` wrapper ORs that reset into the enable, so gated flops take the reset too.
* The answer register in the core has no reset. A core reset clears the acknowledge, but one that has already entered
  the APB side's synchronizer still ends the access there, and it must carry the core's answer.
* An APB reset drops the request. The core finishes an access that it has started and does not acknowledge it, because
  the APB side may already wait for the answer to its next access.
* The top drives each lane's ``rst_n`` from a flop, so a lane has no asynchronous input.
* Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. There is no separate
  capture mode.

What a reset of one domain alone does at the ports is stated in the interface description.

CPRI input window
~~~~~~~~~~~~~~~~~

The CPRI inputs arrive 588 ps after the registers' mean clock arrival and have a minimum delay of 0. The sign-off
command counts the budget from a reference register whose clock arrival is closest to that mean, and applies the 5%
derates to the reference's latency and to the capture flop's latency with no common-path credit. Setup at SS therefore
loses about 10% of the insertion delay, and hold at FF needs about 10% of the insertion at FF in delay on the data
path. Every picosecond of hold buffer at FF costs about two at SS, so the window is set by the insertion delay.

* Both trees are built of SLVT buffers, which are about 16% faster than LVT at SS and vary less between corners. The
  lane's tree keeps clusters of at most 16 registers.
* The clock enters at the middle of the die (see the floorplan below).
* The 132 flops that take the CPRI words (``word_data``, ``word_valid`` and ``word_hfs`` of each deframer) are clocked
  early. A clock path costs about 1.5 ps at SS for each picosecond of hold it gives at FF, against about 2 ps for a
  hold buffer. They are set 28 ps early, which the tree builds as 21 to 24 ps before the others' mean at SS on the
  routed layout R21 (36 to 40 ps on R20, 29 to 33 ps on R19, and 35 ps set gave 40 to 48 ps there), within the 45 ps
  by which port registers may lie from the mean.
* The clock tree stage pads the CPRI inputs for hold on placement's estimate of the tree, which left them about
  25 ps more hold at FF than needed once routed. The global route stage takes those hold buffers out and repairs
  hold again on the routes' parasitics.

The first layout had about 780 ps of insertion at SS and kept +1.4 ps of setup and +0.15 ps of hold at sign-off.
The figures of the present layout are in the run records.

Floorplan
---------

The lane is a square set by 54% utilization over its routed cells and its macros. The macro area is
10 x 16.72 x 84 + 2 x 16.72 x 42 = 15,450 um2. The synthesized lane has 6,642 um2 of cells with scan flops, and the
clock tree, repair and hold buffers add about 16% by the end of routing (7,723 um2 in the frozen lane's first
layout). The floorplan scales the synthesized area by that growth, which gives a 207.36 um core and a 211.68 um die
(44,808 um2). A first outline sized on the synthesized area alone (206.82 um) came out at 57.0% once routed. Its pins
are on the south edge between x = 50 and x = 140 um. The 224 signal pins, six M5 tracks (0.288 um) apart, need
64.5 um of those 90 um.

* The eight data-store macros stand upright along the north edge in four facing pairs. A pair is one macro flipped with
  its pins east, a 12 um strip and one macro with its pins west, 45.4 um in all, and four pairs take 181.8 um. The strip
  holds its pair's bank select and read and write registers. The pairs stand a whole number of the 2.7 um M5 strap
  pitches apart, so the straps cross each pair's pin columns as they cross the first's; a strap 0.11 um inside a pin
  column put the memory grid's via 36 nm from the router's wire at the pin, under M4's 40 nm spacing.
* The pilot store stands at the south-west with the pins of both macros facing east. The west macro faces a 12 um
  strip between the two, and the east macro faces a 12 um strip against its pins. East of that strip come the window
  unit (25 um wide) and a reserved area of 20 x 54 um (1,080 um2) for the late change, both from 30 um above the
  core's south edge to the top of the store. The ECO's ``noise_gate`` takes the reserved area.
* The twiddle store is a facing pair of the 42 um macros at the south-east.
* The engine, address generator, correlator, peak search, rotator, ingest and output sit in the middle of the south
  half, between the stores and the pins.

The top places lanes 0 to 3 in an upper row and lanes 4 to 7 in a lower row mirrored about the x axis, so all lane pins
face a horizontal spine of about 40 um. Channels between lanes in a row are 10 um, within the specification's 12 um.
With 211.68 um lanes the die is 889.5 x 476.3 um.

* CPRI enters the west edge within the spine's height, link 0 above link 1. The deframers and their input flops sit at
  the west end, because only 316 ps of the period are left after the 588 ps input delay.
* The APB slave, the bridge and the slot table sit at the middle of the spine. APB, the resets, ``scan_en`` and the APB
  chain's scan pins are on the north edge above the channel between lanes 1 and 2.
* Chains 0 to 15 run west to east through a row of lanes and chain 16 along the spine, so their ``scan_in`` pins are on
  the west edge and their ``scan_out`` pins on the east edge, in 40 um bands beside the spine (chains 0 to 7 and 16
  above it, 8 to 15 below). A chain that ended in the north channel would need a 900 um return wire from lane 3 or 7.
* The lane merge runs east along the spine with a register stage at each lane column. The compressor, section builder
  and skid buffer sit at the east end beside the AXI4-Stream pins.
* ``clk`` enters on the north edge, on the centre line of the channel between lanes 1 and 2. The trunk runs down the
  channel to the middle of the spine, so the longest branch, to either end of the spine, is about 650 um rather than
  the 890 um from the west edge. The top's tree reaches each lane's clock pin earlier by the lane's own insertion
  delay.

Lanes route on M1 to M5 and the top on M1 to M7, using M6 and M7 over the lanes. M8 and M9 carry power only.

Power grid and IR drop
----------------------

The drop budget of 2.5% is split 0.5% in the lane and 2.0% in the top, because the top carries the bumps, the thin M8
and M9 and the via stacks down to M5. The lane grid is M1 and M2 rails with M5 straps, and its supply pins are M5 shapes
where the top's M8 straps cross, so the lane's own IR run is fed where the top feeds it. The lane counts 3 mW for each
256x128 and 1.5 mW for each 256x64, which is 1.5 W/mm2 over the data-store band before any logic. The top is fed at
16 um bump pads on a 50 um pitch for each rail, given to sign-off as points along the M9 straps under each pad. The top's
M8 grid is symmetric about the spine's centre line, so the mirrored row sees the same crossings. The M9 straps are
symmetric about the die's vertical centre line, which lies midway between a VDD and a VSS strap, so each net has a
strap within 33 um of either edge. The via stacks from the lanes' M5 pins and the top's M5 straps up to the 1.6 um M8
straps keep eight rows of cuts, because their M6 landings may be at most 0.64 um wide.

Scan, clock gating and threshold voltages
-----------------------------------------

* The lane has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. The top has 18: chains 0 to 7 thread the same
  chain of lanes 0 to 3, chains 8 to 15 the same of lanes 4 to 7, chain 16 holds the top's core flops and chain 17 its
  APB flops. A chain never mixes clocks and never ends on a synchronizer's first stage.
* Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, with ``scan_en`` on SE. They gate the engine pipeline
  while idle, the table copies and the APB shadow registers.
* Synthesis uses RVT and LVT. SLVT serves only the clock trees' buffers, well within the 35% of cells allowed.

Noise threshold ECO
-------------------

After freeze the window gained a noise threshold, built as an ECO on the frozen lane master. The ECO lane zeroes every
window tap whose power is below a programmable multiple of the profile's noise floor, which it measures over the
points outside both windows. The outline, every pin and the frozen RTL, tests and scripts stay as they are. The RTL
change is a patch in ``eco/`` that make applies to a copy of ``rtl/`` (``make eco-rtl``), and the patched lane has its
own sign-off configuration, ``signoff/fhgw_lane_eco.toml``, with the frozen lane's limits.

Field
~~~~~

The multiple ``M`` is bits 31 to 24 of the lane word (``LANEn``), an unsigned number from 0 to 255 read as ``M / 16``,
so the threshold runs from 1/16 to 255/16 (15.94) times the floor in steps of 1/16. ``M = 0`` turns the threshold off,
and the lane then gives exactly the frozen lane's outputs in the same cycles, because it skips both passes below.

The field is part of the table like the rest of the lane word. It is written into the next copy, promoted with it, held
in the staging copy from the symbol start and carried with the symbol into its half and the pilot-store copy. A DMRS
symbol therefore uses the field of the table that was active at its own symbol start, even when a later promotion
changes the active table while the symbol is still being processed.

Floor and keep rule
~~~~~~~~~~~~~~~~~~~

Let ``W`` be the set of profile points that the frozen window keeps (step 5 of the DMRS symbol), which holds the
windows of valid users only, ``P(n) = pr^2 + pi^2``
the power of profile point ``n`` as the peak search forms it, and

* ``C = 2048 - |W|``, the number of points outside both windows, where a point inside both windows counts once;
* ``S``, the sum of ``P(n)`` over those ``C`` points, exact (at most 43 bits);
* ``T = ceil(M S / (16 C))``, exact, an integer of at most 37 bits.

Point ``n`` is kept when it is in ``W`` and ``P(n) >= T``, that is when ``16 C P(n) >= M S``. Every other point is zeroed
before the back transform. A tap exactly at the threshold is kept. ``M = 0`` gives ``T = 0``, and so does ``S = 0``,
and every point of ``W`` is then kept.

A window covers at most ``pre + post + 1 = 127`` points, so ``W`` holds at most 254 and ``C`` is never below 1,794.
Widest windows leave the fewest points outside, and no setting of the table leaves none, so the floor is always
defined.

Implementation
~~~~~~~~~~~~~~

The new logic is the unit ``noise_gate``, placed in the reserved area east of the window unit beside the pilot store.
It has its own squarers and window marks and takes the pilot store's first port between the peak search and the back
transform, when nothing else uses that store. The peak search, its squarers, the window unit and the butterflies are
left as frozen. Synthesis builds the unit in 843 um2 of cells (run eco-synth-3), 78% of the reserved area before its
flops become scan flops, so the reserve is fuller than the lane's 54%. The change reaches frozen logic only at these
points:

* the field in ``lane_cfg`` and in the staging, half and pilot-store copies of the symbol;
* the engine sequence, which starts the passes after the peak search and waits for their end before the back
  transform;
* the pilot store's first port, whose address, enables and write data the unit takes for each macro during the
  passes, and whose read data it takes through a register;
* the registered powers, their valid bit and the peaks of the peak search, and the registered window fields, valid
  bits and ``M`` of the pilot-store copy, which the unit reads and does not change.

Every wire between the reserved area and frozen logic that is longer than about 30 um runs from a register to a
register with no logic between. The unit registers what it reads from frozen logic before any of its own logic, and
its requests to the pilot store pass through a register stage that the layout places beside the store's port
registers, one copy for each macro's strip (``u_noise_port_west`` for the west macro, bank 0, and
``u_noise_port_east`` for the east one). The store's bank routing gives each macro the request of its own copy in
place of both ports, so no wire runs from one strip's copy to the other macro. The west macro's port registers sit in
the strip between the two macros, which is open wide only at its north end, so that register-to-register wire runs
about 140 um around the east macro. At the platform's average signal wire RC (32.3 ohm and 0.173 fF per um) it adds
about 55 ps (estimate). A word read for the unit returns on the first read port, where ``u_noise_capture`` takes it
at the store's output and an input register of the unit carries it on. The end of the passes leaves a register of
the unit for the engine sequence, whose state register the frozen layout places 9 um east of the reserved area
(x = 114 um, y = 45 um, within the area's height), so that wire is short and needs no register on its far side.

1. Total. On the inverse transform's last write-back the unit takes the peak search's four registered powers of each
   profile word and adds them into a 43-bit sum of all 2,048 points. The sum is cleared when the inverse transform
   starts.
2. Floor pass. When ``M`` is not 0, after the peak search, the unit reads the pilot-store words that hold window
   points, one every second cycle, for each valid user in turn. A word holds the points ``r``, ``r + 512``,
   ``r + 1024`` and ``r + 1536`` of one residue ``r = n mod 512``, so a window of ``pre + post + 1`` points is that
   many consecutive residues. The unit marks the window points of each word from the peaks and window fields it
   registered at the start, squares two points a cycle, and subtracts the powers of the window points from the total
   and counts them. Only valid users' fields and search peaks mark window points. When user 0 is valid, a residue of
   user 1 that also lies in user 0's window residues is read but not counted, so each point counts once. When user 0
   is not valid its fields and search peak mark nothing, and every residue of user 1 is counted. When user 1 is not
   valid its fields and search peak mark nothing in the words read for user 0. The total less the window powers is
   ``S``.
3. Threshold. ``M S`` is formed in eight shift-and-add steps and divided by ``16 C`` in 37 steps of restoring division.
   The quotient is raised by one when the remainder is not 0, which gives ``T``.
4. Gate pass. The unit reads the same words again, one every second cycle, squares them as in the floor pass and
   writes each back 11 cycles after its read, with every point whose power is below ``T`` set to
   zero. A zeroed point outside ``W`` is zeroed by the window anyway. The residues skipped in the floor pass (user 1's
   residues in user 0's window residues, when user 0 is valid) are read but not written.
5. The back transform then runs with the frozen window.

Each pilot-store macro has a single port, so the distance from a read to its write-back must be odd. Reads come every
second cycle, so a write an odd number of cycles after its read falls between two reads. At an even distance it would
fall in the cycle of a later read, and nearly always in the same macro (at eight cycles, the write of residue ``r``
meets the read of ``r + 4`` in 250 of the 254 words of the widest windows). The distance counts every register on
the way. A read leaves the unit's request register and passes the copy in the strip, the store's port and read
registers and ``u_noise_capture``, and reaches the unit's input register six cycles later. The squarers and the
compare with ``T`` take four more cycles, and the write-back leaves the request register in the next one, 11 cycles
after the read. Reads and writes take the same path to the macro. An assertion at the pilot store's inputs fails
when a macro gets more than one access in a cycle, and one in the unit when a read and a write-back would leave in
the same cycle.

A reset during either pass ends it, and the symbol is lost like any other symbol in flight at a reset. The total
starts afresh with the next inverse transform and the count with the next floor pass, so nothing of the cut symbol
reaches the next one.

Because the lane word reaches every lane over ``cfg_data`` (all 32 bits), the change needs no new pin and no change at
the top. We saw this in a simulation of the frozen top that writes a distinct value into bits 31 to 24 of each of
``LANE0`` to ``LANE7``, commits it once before the links lock and once while they are locked, and checks every lane
word on the eight placements' ``cfg_data`` (``make eco-lane-word``).

Cycles
~~~~~~

With ``M = 0`` the DMRS symbol takes exactly the frozen lane's cycles. Otherwise, with ``L`` the sum of
``pre + post + 1`` over the valid users, the floor pass and the gate pass take ``2 L`` cycles each, because the unit
squares two points a cycle. The pipeline drains, the product, the division, the hand-overs and the registers at the
crossings add a fixed number of cycles, so a DMRS symbol takes ``4 L`` and that number longer. Counted from the end
of the peak search, the passes take ``4 L + 75`` cycles:

* 4 to hand the start to the unit and send the first read, and ``2 L - 2`` for the floor pass's other reads;
* 13 from its last read to the product, 10 until the word's last powers and 3 to take them off the total and change
  state;
* 47 for the product, the division and the rounding;
* 2 to start the gate pass, and ``2 L - 2`` for its other reads;
* 11 from its last read to its last write-back, and 2 to hand the end back to the engine sequence.

The back transform starts only in an even cycle of the lane's read and write phase, which takes one of these cycles
back, so a DMRS symbol takes ``4 L + 74`` cycles longer. When the floor pass's last word is skipped the passes take
one cycle less, and the phase then costs nothing, so the figure stays. The bench measures 74 (run N10), which gives
24,439 + 4 x 254 + 74 = 25,529 cycles for the widest windows, 301 inside the specification's bound of 25,830. Words of
user 1 that are skipped still take their cycles.

.. list-table:: ``dmrs_cycles`` on the ECO lane bench (sign-off run N10)
   :header-rows: 1

   * - Windows of two valid users
     - ``L``
     - Added
     - ``dmrs_cycles``
   * - any, with ``M = 0`` (every frozen lane case)
     - --
     - 0
     - 24,439
   * - 16 before and 24 after the peak (``lane_noise_threshold``)
     - 82
     - 402
     - 24,841
   * - 63 before and 63 after, the widest (``lane_noise_wide``)
     - 254
     - 1,090
     - 25,529
   * - the widest, on the symbol after resets in the floor pass and in the gate pass (``lane_noise_reset``)
     - 254
     - 1,090
     - 25,528

The bench measures ``lane_noise_reset`` one cycle shorter than the count gives. The difference lies in frozen logic
before the passes: after the resets the peak search ends 18,781 cycles after the symbol's last sample, against
18,782 in ``lane_noise_wide``. The frozen lane, and the ECO lane with ``M = 0``, give 24,438 on the same inputs with
the field at 0 from the first reset on, so ``M = 0`` keeps the frozen cycles there too.
The widest windows stay 301 cycles inside the specification's bound of 25,830, and a DMRS symbol's longest path at the
top becomes 25,529 + 13,104 = 38,633 cycles, inside the 39,456-cycle symbol period. By the same count the test cases'
usual windows of 4 and 12 taps (``L = 34``) add 210 cycles, 24,649 in all, near the specification's figure of about
24,600. The widest windows exceed that figure by 3.8%. Each of these runs checks its figure, and every frozen case
that the ECO bench runs with ready always high checks 24,439.

Scan
~~~~

The ECO adds 1,798 registers (run eco-synth-3): 1,345 in ``noise_gate``, 138 in each of the two request copies beside
the pilot macros, 128 in ``u_noise_capture``, the next and active field in ``lane_cfg``, eight bits in each of the four
symbol copies, and ``gate_start``. Every one of them is a scan flop. The layout ECO swaps them and stitches them
into the lane's chains, so ``scan_in[7:0]`` and ``scan_out[7:0]`` stay where they are and no pin is added: the
unit's flops in four stretches on the chains that pass nearest the reserve, each request copy and the captures in a
stretch of their own along the store's edge on a chain no longer than the chains' mean, and every other new flop
behind the frozen flop nearest to it. Chains keep one clock and never end on a synchronizer. The chains of the ECO lane are
longer than the frozen ones, and so are chains 0 to 15 of the top, which thread the lanes. The scan shift simulation
therefore runs on the ECO lane and again on the top with ECO lanes, with the chain lengths that the layout ECO gives.

Clock of the change
~~~~~~~~~~~~~~~~~~~

The new flops are clocked at the median latency of the frozen flops around them, which are the ones that they
exchange data with. The unit, each request copy and the captures, each more than 96 flops, get a subtree of their
own from the tree builder, under a root buffer that hangs on a net of the frozen tree; the root is moved between the
free nets of the tree near it, and then sized, until the estimate puts the group's mean arrival within a few
picoseconds of that median. The few new flops on a clock gate or in a small group take copies of the nearest frozen
leaf buffer in clusters of at most 16 flops within 20 um, or a copy of their gate one size larger. The frozen tree
keeps its buffers; only the nets that the roots and copies hang on gain a load.

Timing of the routed change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is placed with new cells kept off the free sites under frozen M1 and M2 wires, so that fewer frozen nets
lose their wires. Frozen nets routed again can still grow, so a timing ECO follows the route, timed on sign-off's own
extraction with the frozen flow's margins (5 ps setup, 10 ps hold). It gives cells on failing paths the SLVT flavour
of their own master, which keeps every pin and wire, sizes up drivers over the slew limit and the change's own clock
leaves, and buffers hold ends. A frozen driver over the slew limit takes a larger size only where it fits in place
among the cells beside it; where none does, it keeps its master and a new buffer halfway to its loads drives them.
A net on a failing path that runs far from its pins is routed again, and the root of a subtree of the change whose
flops come out more than 8 ps from the frozen flops around them moves to another net of the frozen tree. The nets
that it touches lose their wires and are routed again with the rest of the route carried on, and it runs again on
its result until it finds nothing to mend, at most four times. No frozen cell moves.

Top with ECO lanes
~~~~~~~~~~~~~~~~~~

The top is re-signed with eight placements of the ECO lane. Its RTL, constraints and scripts are the frozen ones, and
only its tests change. The design description ``eco/fhgw_top_eco.json`` takes the frozen top RTL with the patched
lane from ``make eco-rtl`` and the frozen top bench. Its sign-off configuration, ``signoff/fhgw_top_eco.toml``, takes
the top's limits, and its lane views are those of the ECO lane, which the layout ECO writes.

The sustained workload commits ``LANE3`` = 0xAB000003, so lane 3 runs its DMRS symbol with ``M`` = 171 and the other
seven lanes with the field at 0. In the workload's present draw (a DMRS symbol and one data symbol) 171 times the
floor zeroes none of lane 3's window taps, so the frozen packets hold on ECO lanes as well. The model of the ECO lane
writes the case ``top_eco_workload`` from the same inputs but for lane 3's field, which is 255, the largest multiple.
That zeroes some of lane 3's taps, so one run shows the threshold in one placement and the frozen behaviour in seven,
and the ECO top bench runs it in place of ``top_workload``. The other four runs keep their frozen cases. In them no
table with ``M`` other than 0 reaches a DMRS symbol (``top_overrun`` sets bits 31 to 24 in every lane word but carries
only data symbols), and the model gives the same packets for both lanes.
