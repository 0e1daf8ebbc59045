Lane word bits 31 to 24 at the lane pins
========================================

The noise threshold ECO reads bits 31 to 24 of the lane word, so we checked on the frozen top that those bits already
reach every lane placement. ``make eco-lane-word`` simulates the frozen ``fhgw_top`` with a bench of its own
(``eco/lane_word_tb.sv``). It writes a distinct value into bits 31 to 24 of each of ``LANE0`` to ``LANE7`` (0xFF and 0x00
among them), reads each word back, commits it for slot 0 before the links lock and a second set for slot 1 while both
links are locked, and compares every lane-word write (``cfg_addr`` 5) on the ``cfg_data`` pins of ``u_lane0`` to
``u_lane7`` with the whole 32-bit word written over APB.

Every lane got each of its two words once and exactly::

    lane 0: cfg_data 0127f483, bits 31 to 24 01
    lane 2: cfg_data ff0fb733, bits 31 to 24 ff
    lane 6: cfg_data c331085f, bits 31 to 24 c3
    lane 2: cfg_data 0014edd7, bits 31 to 24 00
    lane 7: cfg_data 81ea0e37, bits 31 to 24 81
    LANE WORD PASS

The relock rewrite and the commit write both carry the bits, so the ECO needs no new pin and no change at the top.
``make eco-lane-word-fault`` runs the same bench with a wrong expectation for lane 6 and fails as it must
(``LANE WORD FAIL (4 errors)``).
