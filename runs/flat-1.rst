Flat timing across both levels
==============================

``make check-flat-timing`` links the top's final netlist with the lane's, reads the lane's SPEF with ``-path`` for each
of the eight placements and the top's own SPEF, and times setup and hold in both modes at SS and FF. Run F1 took the
parasitics of the top's first whole sign-off (S4, R10) once the script had been mended, and run F2 those of the
lane's run S6 (R13) and the top's run S7 (R14). The four runs took about 2 minutes together.

The first attempt timed every port path from the ideal clock edge and missed by up to 717 ps: the top's SDC chooses
the port budgets' reference register only when the clock tree is declared built, so the script now declares it, and
reads the SDC once the parasitics are in, as sign-off does. F1 then gave +0.2 ps of setup at SS and -3.7 ps of hold at
FF, both on the CPRI inputs, with every placement's own paths met.

.. list-table:: F2, the frozen RTL (R13 lane, R14 top)
   :header-rows: 1

   * - Mode, corner
     - Setup, whole design (ps)
     - Hold, whole design (ps)
     - Inside each placement, setup / hold (ps)
     - Across each placement's ports, setup / hold (ps)
   * - func, SS
     - -6.6 (TNS -163.5)
     - +31.3
     - +18.1 / +32.9
     - +135.7 to +170.4 / +92.2 to +170.5
   * - func, FF
     - +123.0
     - +8.5
     - +398.2 / +10.1
     - +471.1 to +494.3 / +38.1 to +66.0
   * - shift, SS
     - +465.7
     - +31.3
     - passed
     - passed
   * - shift, FF
     - +680.8
     - +8.5
     - passed
     - passed

Every path inside or across a placement meets both checks in both modes. The one miss is at the top's CPRI inputs::

    Startpoint: cpri1_data[1] (input port clocked by clk)
    Endpoint: g_link[1].u_deframer.word_data[1]$_SDFF_PP0_
    -6.6 ps slack (VIOLATED), setup, func, SS

Flat, the port budgets' reference is the mean clock arrival over all 68,100 registers of clk, the lanes' own included, and
that mean lies about 7 ps later than the mean over the top's 6,596 registers that the top's own sign-off uses (756.3
ps at SS by ``check-clock-tree``). The CPRI inputs then lose those 7 ps of setup and gain about 4 ps of hold at FF.
The window at these ports is narrow at either level (``route-3.rst``). The worst paths of each placement are in
``build/checks/flat/MODE_CORNER.rpt``.
