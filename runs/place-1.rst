First placement at 904 ps
=========================

``make all THREADS=4`` at commit 6213036 took both levels from the RTL to detailed placement in 2 min 6 s. Timing is
at SS with scan flops and clock gates in, 5% OCV and 27 ps uncertainty, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Outline
     - 206.55 um square
     - 869.2 x 466.0 um, 40 um spine, channels 9.9 to 10.3 um
   * - Utilization
     - 53.9% at floorplan, 55.8% after placement repair
     - --
   * - IR estimate on the floorplan, VDD and VSS
     - 0.164% and 0.226% (limit 0.5%)
     - 1.36% and 1.38% (limit 2.0%)
   * - WNS and TNS
     - +33.3 ps, 0
     - +22.1 ps, 0
   * - Worst path
     - butterfly partial products in ``u_engine``
     - ``u_lane3`` to ``scan_out[2]``, a scan path timed in func mode

Synthesis alone estimated -178 ps on the butterfly's partial-product stage, before repair. Placement repair closed it,
so the RTL needed no change for this period. The next worst top paths are ``axis_tready`` into the skid buffer at
about +44 ps.

Not yet done at this stage: hold repair (80 to 92 endpoints down to -10 ps at ideal clocks, and shift-mode hold), the
clock trees, and lane views written after the lane's tree, so the top does not yet see the lanes' insertion delay.
The lane IR estimate counts macro power only, because cells are not placed at the floorplan. The top's estimate takes
each lane at 228 mW from a default activity of 0.1, which is likely pessimistic.
