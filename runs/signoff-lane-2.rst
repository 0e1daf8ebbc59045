Second whole sign-off of the lane
=================================

``signoff run signoff/fhgw_lane.toml -j 4`` on the R9 database ran for an hour and was stopped once its two new
failures were understood, before gate simulation, the ``rtl`` check, DRC and mutants had reported. Slack in both modes
at both corners, corners, parasitics, placement, power, bench, IR, macros, exceptions, constrained, sdc, routing, LVS,
equiv, grid, coverage, crossings, design, structure, size and lock passed. The R9 input buffers cleared the four ports
that S1 had failed.

::

    FAIL  electrical   12 of 13 items passed, 711 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]
    FAIL  clocks       8 of 10 items passed, 1578 s
            fail slew/func/TT: 103.46 ps (at most 60), u_data_store.u_pair0.g_shared_write.shared_data[56]$_DFFE_PP_/CLK; 142 of 7629 pins over

* ``clocks``: the macros' clock pins (25 fF each, about the load of 40 flops) were hung two to a leaf, on a BUFx6f
  that also drove 32 flops (leaf ``clknet_leaf_15_clk``, 43 um long, across pair 0's strip). S1 had read 59.3 ps, just
  under the limit. The fix puts one macro on each leaf and sizes that leaf's buffer two steps up. Measured at TT on the
  extracted lane the worst pin then falls from 103.6 ps (145 pins over 60 ps) to 45.1 ps, none over. No sign-off run
  has confirmed it yet.
* ``electrical``: ``scan_out[3]`` is the last flop of its chain, whose output also feeds logic. Outputs are now
  buffered too (``buffer_ports -inputs -outputs``). Not yet confirmed by a sign-off run.
