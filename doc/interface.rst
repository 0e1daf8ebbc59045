Chengdu-FHGW interface description
==================================

This is what is seen at the ports and registers of ``fhgw_top`` and of the lane partition ``fhgw_lane``. The arithmetic
behind the samples and REs is in the design plan. Every bus is little-endian in its bit numbering, and every byte
stream puts its first byte on bits 7 to 0 of a beat.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - --
     - core clock, core reset (active low, asynchronous assertion)
   * - ``pclk``, ``presetn``
     - in
     - 1
     - --
     - APB clock, APB reset (active low, asynchronous assertion)
   * - ``cpri0_data``, ``cpri1_data``
     - in
     - 64
     - ``clk``
     - PCS word of link 0 or 1
   * - ``cpri0_valid``, ``cpri1_valid``
     - in
     - 1
     - ``clk``
     - the word is valid, one cycle in three
   * - ``cpri0_hfs``, ``cpri1_hfs``
     - in
     - 1
     - ``clk``
     - with a valid word: the first word of a hyperframe
   * - ``cpri0_lock``, ``cpri1_lock``
     - out
     - 1
     - ``clk``
     - the link is in hyperframe lock
   * - ``cpri0_alarm``, ``cpri1_alarm``
     - out
     - 1
     - ``clk``
     - a missing or misplaced ``hfs`` was seen and lock has not yet been regained
   * - ``axis_tdata``, ``axis_tkeep``
     - out
     - 64, 8
     - ``clk``
     - packet bytes, byte lanes in use
   * - ``axis_tvalid``, ``axis_tlast``
     - out
     - 1
     - ``clk``
     - beat valid, last beat of a packet
   * - ``axis_tready``
     - in
     - 1
     - ``clk``
     - the packet engine takes the beat
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``pclk``
     - byte address, write data
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB response
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 18, 18
     - --
     - scan shift; ``scan_en`` is 0 in operation

CPRI links
----------

A link carries CPRI option 10 after its PCS. The PCS hands over one 64-bit word on every third cycle with
``cpriN_valid``. A basic frame is 96 words: six control words, 60 words of IQ and 30 unused words. A hyperframe is 256
basic frames, and ``cpriN_hfs`` marks its first word.

* Control: in the first basic frame of a hyperframe, bits 7 to 0 of control word 0 hold the HFN (0 to 149) and bits 19
  to 8 the BFN. All other control bits are ignored.
* IQ: antenna-carrier ``a`` (0 to 3) owns words ``6 + 15a`` to ``20 + 15a``. Those 15 words, the first in the low bits,
  form a 960-bit field, and sample ``j`` (0 to 31) of the basic frame is bits ``30j + 29`` to ``30j``, with I in the
  low 15 bits and Q in the high 15 bits, both two's complement.
* Lock: an ``hfs`` on a valid word locks an unlocked link. A locked link expects the next ``hfs`` exactly 24,576 valid
  words later. An ``hfs`` anywhere else, or no ``hfs`` on the expected word, drops lock and raises ``cpriN_alarm``. The
  next ``hfs`` after that locks the link again and lowers the alarm. The word that drops lock is not taken as a new
  hyperframe start.
* Sample time: the sample index in the radio frame is ``8192 HFN + 32 X + j``, with ``X`` the basic frame in the
  hyperframe. A slot is 61,440 samples and a frame 20 slots. Symbol 0 of a slot starts at sample 0 of the slot with a
  352-sample CP, and symbol ``l`` (1 to 13) at ``4448 + 4384 (l - 1)`` with a 288-sample CP. The frame number is the low
  eight bits of the BFN.

While a link is unlocked its lanes receive no samples. After lock they receive samples at once, but a lane starts
work only at the next symbol boundary, which is the ``hfs`` word's own when a slot starts there.

APB registers
-------------

APB3 with wait states. Addresses are bytes, and every register is 32 bits wide at a multiple of 4. An address not
listed answers at once with ``apb_pslverr`` and does nothing. A write to ``ID``, ``STATUS``, ``REFUSED`` or ``OVERRUNn``
answers at once with ``apb_pslverr`` and changes nothing. Shadow registers answer at once. Core registers cross to
the core and answer when the core has acted, within 16 ``pclk`` cycles while the core runs.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields (reset 0 unless stated)
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x4648_4757
   * - 0x004
     - ``STATUS``
     - RO
     - core
     - [1:0] link lock, [3:2] link alarm, [11:4] lane ready, [12] a locked link waits for the pending table, so a
       commit would be refused
   * - 0x008
     - ``COMMIT``
     - RW
     - core
     - write: [4:0] target slot, other bits ignored. Read: [4:0] the last accepted target slot, [8] as ``STATUS[12]``
   * - 0x00C
     - ``REFUSED``
     - RO
     - core
     - [15:0] refused commits, saturating at 65,535
   * - 0x010 + 4n
     - ``OVERRUN0`` to ``OVERRUN7``
     - RO
     - core
     - [15:0] symbols dropped by lane n, saturating
   * - 0x100
     - ``SLOT``
     - RW
     - APB
     - [15:0] N_ID, [16] n_SCID, [17] comb, [31:18] DMRS symbol mask (bit 18 + l for symbol l)
   * - 0x104, 0x108
     - ``USER0``, ``USER1``
     - RW
     - APB
     - [8:0] start PRB, [17:9] number of PRBs, [18] valid, [19] continuing from the previous slot,
       [25:20] window taps before the peak, [31:26] window taps after it
   * - 0x10C
     - ``SCALE_FFT``
     - RW
     - APB
     - [11:0] shift bits of the 4,096-point transform's stages
   * - 0x110
     - ``SCALE_CIR``
     - RW
     - APB
     - [10:0] shift bits of the inverse profile transform, [21:11] of the back transform
   * - 0x120 + 4n
     - ``LANE0`` to ``LANE7``
     - RW
     - APB
     - [0] lane enabled, [1] rotation enabled, [23:2] stored and read back, [31:24] noise threshold (ECO lane only)

``SLOT``, ``USER0``, ``USER1``, ``SCALE_FFT``, ``SCALE_CIR`` and the eight ``LANE`` words are shadow registers. Writing
them changes nothing in the core until a commit. The scale words apply to every lane alike.

Noise threshold (ECO)
~~~~~~~~~~~~~~~~~~~~~

The ECO lane reads bits 31 to 24 of its ``LANE`` word. The frozen lane stores and reads them back over APB and does
nothing else with them.

.. list-table::
   :header-rows: 1

   * - Bits of ``LANEn``
     - Field
     - Values
   * - 31:24
     - ``M``, noise threshold multiple
     - 0: off, the lane behaves exactly as the frozen lane. 1 to 255: window taps whose power is below ``M / 16``
       times the noise floor are zeroed before the back transform

The floor is the mean power of the profile points outside the windows of the valid users, and a tap exactly at the
threshold is kept.
The exact rule is given in the design plan ("Noise threshold ECO"). The field takes effect per slot like the rest of
the word. A commit carries it to the lanes, and a DMRS symbol uses the value of the table that was active at its own
symbol start. With ``M`` not 0 a DMRS response leaves later, by exactly ``4 L + 74`` cycles, with ``L`` the sum of
``pre + post + 1`` over the valid users, which is 1,090 cycles for the widest windows.

Commits
~~~~~~~

A write to ``COMMIT`` asks the core to take the shadow table for the target slot. The write waits (``apb_pready`` low)
until the core has decided, and ends with ``apb_pslverr`` low when the commit was accepted and high when it was refused.
A refusal adds one to ``REFUSED`` and changes nothing else. The core refuses a commit when any of these holds:

* the target slot is 20 or more;
* an earlier commit is still pending for a locked link (see below);
* for some locked link, the distance ``(target - current slot) mod 20`` is 0 or more than 10;
* for some locked link the distance is 1 and fewer than 512 samples of its current slot remain.

For these rules a link's position at a word is 8192 HFN plus a third of the valid words since its ``hfs``, rounded
down. The last rule therefore holds from word 3 of the basic frame that starts 512 samples before the next slot.

The core holds two tables. The active table is the one that the lanes of a locked link run, and the pending table is
the last accepted commit, held until its target slot. An accepted commit copies all shadow registers into the pending
table in one step and writes it, with its target slot, into the lanes of every locked link. Those lanes promote it when
a symbol of the target slot starts. The lanes of an unlocked link are not written, so a commit never reaches a lane
ahead of its slot. The commit is pending for each link that was locked at the commit, until that link's lane for
antenna-carrier 3 (lane 3 or 7), which is the last to see it, gets the first symbol start of the target slot on
``in_sym_start``, or until the link loses lock. That start on a link that waits makes the pending table the active one,
and a later one on the other link only ends that link's wait. With no commit since reset, every lane holds an all-zero
table, so no user is valid and nothing is sent.

A link that has just locked counts as locked for these rules only once its relock rewrite (below) has started. A
commit that reaches the core between the lock and that start waits for it. To bound the wait while a lock flaps, a
link whose rewrite has already started once while the commit waited holds any further rewrite until the commit is
decided, and the commit treats that link as unlocked. The core decides a commit at most 62 ``clk`` cycles after its
request reaches the core.

Relock
~~~~~~

When a link gains lock and a commit has been accepted since reset, its lanes are written again. The link's slot at lock
is ``floor(8192 HFN / 61440)`` for the HFN of the ``hfs`` that locks it, and the distance is ``(target - slot) mod 20``.

.. list-table::
   :header-rows: 1

   * - Core state at the rewrite
     - Lanes of the relocked link
     - Link pending afterwards
   * - no pending table
     - the active table, promoted at once
     - no
   * - pending table, distance 1 to 10
     - the active table promoted at once, then the pending table with its target slot (commit word bit 5 clear)
     - yes
   * - pending table, distance 0 or more than 10
     - the pending table, which becomes the active one, promoted at once
     - no (the other link, if it waits, still waits)

In the second row the relocked lanes promote the pending table at the first symbol start of the target slot, which is
the symbol at which the other link's lanes promote it. The third row is a target slot that has begun, or that passed
while the link was unlocked. A pending table that no locked link waits for, because its links lost lock or because it
was accepted while no link was locked, stays pending until a link reaches its target slot, a relock meets the third
row, or a later commit replaces it.

Each table takes 10 cycles on ``cfg_*``. Counting from the ``hfs`` word on the link's pins as cycle 0, the commit word of
the first table is on the lane pins in cycle 17. The first sample of antenna-carrier 0 reaches its lane in cycle 24, and
that of antenna-carrier ``a`` in cycle ``24 + 46a``. The second table's commit word, when there is one, follows in cycle
27 and goes only to the lanes' next copy, whose target slot is at least one slot away. These cycles hold for every
relock except one that follows a lock flap during a waiting commit (see Commits). That rewrite can start up to 62 cycles
late, and the link's first symbol after it may run with the table that its lanes last held.

Lock loss ends any table write to the link's lanes at once and ends the link's wait. The lanes keep what they were
given, including an armed target, but they get no symbol start until the link locks again, and the rewrite then opens
with a commit word that promotes at once and disarms that target.

Requests that meet
~~~~~~~~~~~~~~~~~~

* Shadow writes against a commit: APB runs one access at a time, and the core takes the whole shadow table with the
  commit's request, so the commit carries every shadow write that ended before its setup phase and none that comes after.
  An APB reset while the commit waits in the core clears the shadow registers but not the table that the commit carries.
* A commit against promotion in a lane: the refusal rule keeps every copy at least 512 samples (4,608 cycles) ahead of
  the target slot's first symbol, and the copy into the lanes takes under 20 cycles, so a lane never promotes a table that
  is partly written.
* A commit against the lanes' promotion of the previous one: a link waits until its last lane has taken the start, so
  the first word of a commit accepted after that reaches the lane pins at least six cycles after that lane's
  ``in_sym_start``, and at least five after every lane of the link has promoted.
* A relock rewrite against a commit: the core serializes them on the ``cfg_*`` path. A commit waits for a rewrite
  in progress, and for the rewrite of a link that has just locked, and is then judged with that link counted as
  locked, so it is refused when the rewrite left the link pending. A commit decided before the lock reaches the core
  (cycle 2 or earlier) writes only the other link, and the rewrite writes the tables as that commit left them. The
  exception for a flapping lock is given under Commits.
* A relock against the pending target being reached on the other link: whichever the core sees first decides. When
  the other link's last lane takes the first symbol start of the target slot before the rewrite starts, the relocked
  lanes get the new table at once. Otherwise they get the active table at once and the pending one with its target,
  and promote it at their own first symbol start of that slot. Either way both links run the new table from the target
  slot on.
* A relock at distance 0 while the other link still waits: the rewrite makes the pending table active and writes it at
  once, and the other link keeps waiting, so commits stay refused until its lanes have promoted. Its start then
  changes nothing in the core, and a later relock of either link gets the new table.
* A second commit against a pending one: a commit is refused while a locked link waits for the pending one. When no
  locked link waits, the second commit replaces the pending table and target, and the first never runs. Only lanes of
  unlocked links can still hold the first in their next copy, and their relock rewrite replaces it.
* Both links relocking: each link has its own rewrite on its own ``cfg_*`` path and decides from its own slot, and the
  two may overlap. A rewrite that makes the pending table active (third row above) before the other one starts turns
  the other one into the first row. Rewrites that start in the same cycle both see the same two tables, and when both
  take the third row the pending table becomes active once.
* Lock lost or regained during a rewrite: the loss ends the rewrite at once. The next lock starts a new rewrite from
  the beginning, in its cycle 6 unless a waiting commit goes first (see Commits), and never joins the one that was cut.
* Table writes over ``cfg_*`` against a symbol entering processing: a lane uses only its active table at a symbol start,
  and ``cfg_*`` writes go to its next copy. Promotion happens at the symbol start, before the half copies the table.
* Readout against the next symbol's arrival: see the overrun rule in the lane section.
* Core registers read while a counter moves: the read returns the value at the cycle the core answers.

Resets
~~~~~~

* Core reset alone (``rst_n`` low, ``presetn`` high): the core clears every table, counter, lock and lane. CPRI words are
  ignored, and ``axis_tvalid``, ``cpriN_lock`` and ``cpriN_alarm`` are low from the first ``clk`` edge of the reset.
  The APB side keeps its shadow registers and answers core addresses at once with ``apb_pslverr``. An access to a core
  address that was waiting ends with ``apb_pslverr`` by the fifth ``pclk`` edge after ``rst_n`` falls, unless the core's
  own answer, decided before the reset, arrives first. A commit that ends with ``apb_pslverr`` has no effect.
* APB reset alone (``presetn`` low, ``rst_n`` high): the shadow registers return to 0, and ``apb_pready`` and
  ``apb_pslverr`` are low. The core keeps its tables, its counters and its traffic. A request that the core has taken is
  finished in the core but not answered on APB, and no later access gets its answer. The core takes a request, and with
  it the shadow table, within three ``clk`` cycles of the setup edge, unless the reset reaches the core first. A commit
  cut by an APB reset therefore has no effect or is decided with the shadow table as it stood at its setup phase.
* The core acts only on a request that it has seen low since its own reset ended, so neither reset creates or repeats an
  access.
* No port accepts a transfer while the logic behind it is in reset. A reset must be held for at least three cycles of
  the slower clock.
* A reset pin passes a two-stage synchronizer, so a domain leaves reset at the third edge of its own clock after the pin
  rises. The CPRI word at the third ``clk`` edge after ``rst_n`` rises is the first one taken. An APB access after
  ``presetn`` rises is taken, with wait states up to the third ``pclk`` edge and none from then on. The APB side sees the
  end of a core reset at the fifth ``pclk`` edge after ``rst_n`` rises, and answers core addresses with
  ``apb_pslverr`` until then. An access or word in the first cycle after these edges is taken normally. The edges are
  counted from a pin change clear of a clock edge, and may come one edge later when the pin changes within a
  synchronizer's recovery window.
* Each domain's copy of the other domain's reset flag is reset by its own domain to "the other side is running", so an
  APB reset alone never makes core addresses answer with ``apb_pslverr``.
* ``rst_n`` in the middle of a packet ends the stream without ``axis_tlast``. The packet engine's stream input must be
  reset with ``rst_n`` too (integration notes).

Packets
-------

Each section leaves as one eCPRI packet on the AXI4-Stream. A packet has 16 header bytes and 28 bytes for each PRB, so a
packet of ``N`` PRBs has ``16 + 28N`` bytes. Every beat but the last has all eight bytes valid. The last has ``axis_tlast``
and ``axis_tkeep`` of 0xFF when ``N`` is even and 0x0F when it is odd. Multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - eCPRI revision and flags
     - 0x10
   * - 1
     - eCPRI message type
     - 0x00, IQ data
   * - 2 to 3
     - eCPRI payload size
     - ``12 + 28N``
   * - 4 to 5
     - ``ecpriRtcid`` (eAxC ID)
     - the lane number, 0 to 7
   * - 6
     - ``ecpriSeqid`` sequence
     - a count per lane, from 0 after reset, one for each packet
   * - 7
     - E bit and subsequence
     - 0x80
   * - 8
     - data direction, payload version, filter index
     - 0x10
   * - 9
     - ``frameId``
     - the symbol's frame number
   * - 10 to 11
     - ``subframeId``, ``slotId``, ``startSymbolid``
     - 4, 6 and 6 bits: slot div 2, slot mod 2, symbol
   * - 12 to 13
     - ``sectionId``, ``rb``, ``symInc``, ``startPrbu`` high bits
     - 12, 1, 1 and 2 bits: ``{delay[9:0], response, user}``, 0, 0, start PRB bits 9 to 8
   * - 14
     - ``startPrbu`` low bits
     - start PRB bits 7 to 0
   * - 15
     - ``numPrbu``
     - the number of PRBs, or 0 when it is over 255
   * - 16 + 28 x PRB
     - ``udCompParam``
     - the PRB's exponent in bits 3 to 0
   * - 17 + 28 x PRB, 27 bytes
     - mantissas
     - 24 values of 9 bits, I0, Q0, I1, Q1 to Q11, first bit most significant

The delay in ``sectionId`` is the one that the lane applied to the section's data, in two's complement (-512 to 511),
and it is 0 for a response and for data that was not rotated. Because the lane multiplied data subcarrier ``n`` by
``exp(j 2 pi (n - 1638) d / 4096)`` with ``d`` that delay, the DU multiplies the response on the same subcarriers by the
same factor before it equalizes.

Block floating point: a PRB's exponent is the least ``e`` in 0 to 7 for which every one of its 24 values ``v`` gives
``v >>> e`` within -256 and 255. Each mantissa is ``v >>> e`` in two's complement.

The order of packets of one lane is the order of its sections. Packets of different lanes are interleaved by a
round-robin merge, whole packets at a time, and their order is free.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous reset from a top flop
   * - ``in_valid``, ``in_iq``
     - in
     - 1, 30
     - one sample, I in bits 14 to 0 and Q in bits 29 to 15. At most one sample a cycle, in any pattern, averaging
       one in nine cycles as the deframers deliver them
   * - ``in_sym_start``
     - in
     - 1
     - with ``in_valid``: the first sample of a symbol, CP included
   * - ``in_symbol``, ``in_slot``, ``in_frame``, ``in_long_cp``
     - in
     - 4, 5, 8, 1
     - with ``in_sym_start``: symbol 0 to 13, slot 0 to 19, frame, the CP is 352 samples
   * - ``in_lock``
     - in
     - 1
     - the link is locked; low clears held delays and keeps them clear, and abandons a symbol being received
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 3, 32
     - one table word written into the next copy
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - beat handshake; a beat moves when both are high
   * - ``out_data``
     - out
     - 64
     - two REs, subcarrier ``n`` in bits 31 to 0 and ``n + 1`` in bits 63 to 32, each ``{Q[15:0], I[15:0]}``
   * - ``out_first``, ``out_last``
     - out
     - 1
     - first and last beat of a section
   * - ``out_desc``
     - out
     - 48
     - with ``out_first``: the section descriptor
   * - ``status_ready``
     - out
     - 1
     - the twiddle table is written
   * - ``status_overrun``
     - out
     - 1
     - one-cycle pulse for each dropped symbol
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift

Every lane output leaves a flop and every lane input enters one. ``out_valid`` never falls without a beat moving, and
the other outputs hold while ``out_valid`` is high and ``out_ready`` low.

Lane table words
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Word
     - Content
   * - 0
     - slot
     - as the ``SLOT`` register
   * - 1, 2
     - user 0, user 1
     - as ``USER0`` and ``USER1``
   * - 3
     - FFT scale
     - as ``SCALE_FFT``
   * - 4
     - profile scale
     - as ``SCALE_CIR``
   * - 5
     - lane word
     - as ``LANEn``. The frozen lane reads bits 1 and 0, the ECO lane also bits 31 to 24
   * - 6
     - commit
     - [4:0] target slot, [5] promote at once. Written last

A commit word with bit 5 set promotes the next copy at once, ignores bits 4 to 0 and leaves no target armed. A commit
word with bit 5 clear arms its target, and the lane promotes the next copy at the first symbol start whose ``in_slot``
equals it. A later commit word replaces an armed target. ``in_lock`` low leaves an armed target and the next copy as
they are. A symbol start and a commit word that meet in the lane's input flops act in that order: the start promotes
when it matches the armed target, and the word then promotes at once or arms its own target. The symbol of that start
carries the table that results.

Section descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``out_desc``
     - Field
   * - 7:0
     - frame
   * - 12:8
     - slot
   * - 16:13
     - symbol
   * - 17
     - user, 0 for a DMRS response
   * - 18
     - 1 for a DMRS response, 0 for data
   * - 19
     - the data was rotated
   * - 28:20
     - start PRB
   * - 37:29
     - number of PRBs, 1 to 273
   * - 47:38
     - the delay applied to the data, two's complement, 0 when bit 19 is clear

A section of ``N`` PRBs is ``6N`` beats. Its first beat carries the descriptor and the first two REs.

Overrun
~~~~~~~

When the first kept sample of a symbol arrives while the half that would receive it is not free (still filling, waiting
for the engine, in the engine, or waiting for or in readout), the lane drops that whole symbol and pulses
``status_overrun``. The half that would receive it is the one after the last symbol stored, since a dropped or
abandoned symbol leaves the next symbol its own half. Long back-pressure on ``axis_tready`` leads there. Sections already started are always finished, so
a dropped symbol never corrupts another. A dropped DMRS symbol sets no delays, so the data symbols after it keep the
delays of the last DMRS symbol that was processed.
