First whole sign-off of the lane
================================

``signoff run signoff/fhgw_lane.toml -j 4`` on the R7 database took 51 minutes and failed four checks, with 25
passing, among them slack in both modes at both corners, clocks, placement, routing, DRC (no marker beyond the stock
rules), LVS, grid, IR (0.33%), power (88.6 mW), equivalence, crossings, gate simulation, bench and coverage.

::

    FAIL  electrical   12 of 13 items passed, 953 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: cfg_valid, in_lock, in_valid, out_ready
    FAIL  rtl          5 of 6 items passed, 2466 s
            fail registers: 275 of 7697 registers' next states differ from the RTL: u_engine.g_unit[0].u_butterfly.u_imag[0][0], ...
            note: 39 registers of the RTL have no partner: u_engine.g_unit[0].u_butterfly.real_low[7], ... (removed by synthesis as unread)
    FAIL  mutants      2 of 3 items passed, 3071 s
            fail pending/*: nothing fails under the pending row fhgw_lane:mutants: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fhgw_lane: run once with --record, and commit it
    figures: setup_slack_ns=0.01028 hold_slack_ns=0.010229 cell_area_um2=7855 core_area_um2=40897 power_mw=88.609

* ``electrical``: four inputs fed logic straight from the pin. The placement step now buffers every input
  (``buffer_ports -inputs``), which the next run checks.
* ``mutants``: the benches had already been improved, so the pending row was stale. It is removed.
* ``rtl``: 275 registers of the butterflies' partial products do not match the RTL register for register. The
  ``equiv`` check, which compares the final netlist with the synthesized one, passes, so the difference lies between
  the RTL and synthesis. It is not resolved, and stands in ``signoff/pending``.
* ``record``: no recorded run yet.

Utilization at this run was 57.5% of the core, against the specification's 54%, after the clock tree and hold
buffers. It stands in ``signoff/pending``.
