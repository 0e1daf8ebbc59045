Integration notes
=================

Chengdu-FHGW is delivered as the top ``fhgw_top`` with eight placements of the hardened lane ``fhgw_lane``. This page
lists what chip integration needs beyond the interface description.

Views
-----

``make views`` writes the hand-off views of the frozen design into ``build/views/`` and those of the ECO into
``build/eco_views/``, under the same names:

.. list-table::
   :header-rows: 1

   * - View
     - Lane
     - Top
   * - GDS
     - ``fhgw_lane.gds``
     - ``fhgw_top.gds``, with the lane merged
   * - LEF abstract
     - ``fhgw_lane.lef``
     - ``fhgw_top.lef``
   * - Liberty, one file per corner
     - ``fhgw_lane_{ss,tt,ff}.lib``
     - ``fhgw_top_{ss,tt,ff}.lib``
   * - Netlist
     - ``fhgw_lane.v``
     - ``fhgw_top.v``
   * - Parasitics
     - ``fhgw_lane_{ss,tt,ff}.spef``
     - ``fhgw_top_{ss,tt,ff}.spef``
   * - Constraints
     - ``fhgw_lane.{func,shift}.sdc``
     - ``fhgw_top.{func,shift}.sdc``

Each Liberty view is written in a session with only its own corner loaded, from an SDC without ``set_driving_cell``,
so the fast view carries fast clock-to-output delays and the clock port's driver is not counted into every arc.

The ECO lane has the frozen lane's outline, pins, pin order and port budgets, so the top with ECO lanes keeps the
frozen top's layout, netlist, parasitics and constraints, and only its GDS (with the ECO lane merged) and its Liberty
views (read through the ECO lane's) differ. The ECO lane's SPEF is sign-off's extraction, on which its Liberty views
are timed, because the router's own extraction reads its worst path late: -17.4 ps at SS on layout L20, where
sign-off reads +5.8 ps (run C8). The ECO views come from layout L20; they are not a signed-off hand-off while the rows
of ``eco_*`` and ``fhgw_top_eco`` in ``signoff/pending`` stand (``runs/eco-signoff-3.rst``, ``runs/eco-layout-4.rst``).

Rebuilding the views
--------------------

Each view is rebuilt from committed files by one target, which first builds what it reads:

.. list-table::
   :header-rows: 1

   * - Views
     - Target
     - What it runs
   * - frozen lane
     - ``make lane-handoff``
     - synthesis of the lane RTL, the lane's layout flow to the routed ``6_final`` (layout R21), then the views
   * - frozen lane and top
     - ``make frozen-views``
     - the above, then the top's synthesis against the lane's slow Liberty, its layout with eight lane placements, and
       its views
   * - ECO lane
     - ``make eco-lane-views``
     - the frozen lane, the patched lane's synthesis, the layout ECO on a copy of the routed frozen lane and its timing
       ECO in up to four rounds, the closing route (layout L20), its extraction, then the views
   * - top with ECO lanes
     - ``make eco-top-views``
     - the frozen top and the ECO lane, then the top's GDS with the ECO lane merged and its Liberty through the ECO
       lane's
   * - all four
     - ``make views``
     - all of the above

The GDS is streamed by KLayout from the routed DEF with the cell libraries' GDS, and the top's merges the lane's; the
memories have no layout in the kit and stay empty cells, black boxes for the integrator's own views.
The LEF abstract is OpenROAD's, written with the slow view. Each Liberty view is OpenROAD's timing model of the routed
block on its extracted wires, written in a session of its own corner as said above. The netlist is the routed block's,
without fill and tap cells. The SPEF is the routed block's extraction (the router's for the frozen levels, OpenROAD's
for the ECO lane, as said above), and the SDC files are the committed constraints of each mode, copied. Stages are
redone when the content of their inputs changes, and a rebuild from an empty build folder gave the same routed DEFs of
the lane and the top, byte for byte, as the trial build before it (run C6 on layout R20, ``runs/mend-1.rst``).

Clocks and resets
-----------------

* ``clk`` and ``pclk`` are asynchronous. Both must run in ``shift`` mode at 100 MHz.
* ``rst_n`` and ``presetn`` may be asserted asynchronously and must be held for at least three cycles of the slower
  clock. Each domain can be reset alone.
* ``rst_n`` in the middle of a packet ends the AXI4-Stream without ``axis_tlast``. The packet engine's stream input must
  be reset by the same ``rst_n``, so a partial packet is never joined to the next one.
* ``axis_tready`` drives only flops. A long low ``axis_tready`` makes lanes drop whole symbols, counted in ``OVERRUN0``
  to ``OVERRUN7``.
* ``clk`` enters on the north edge, on the centre line of the channel between lanes 1 and 2, beside the APB pins.
  The top's registers sit 542.6 ps (SS) and 373.4 ps (FF) after that pin on average, and each lane's registers
  within 16.1 ps of that mean, its clock pin earlier by the lane's own insertion delay (run C7).
* The CPRI inputs are timed against the mean clock arrival of the top's registers, with 588 ps of input delay at most
  and 0 at least. The 132 flops that take the CPRI words are clocked 20.7 to 23.7 ps (SS) and 19.8 to 23.9 ps (FF)
  before that mean (run C7), which the plan explains. The PCS must not change its outputs earlier than the top's mean
  clock edge, and a chip-level skew that brings the PCS's clock earlier than the top's eats directly into hold. The
  layout leaves +14.2 ps of setup at SS on these inputs, the top's worst path, and their hold at FF lies above the
  top's worst hold of +11.6 ps, which is not on them (run C7).

Lane budgets
------------

One set of budgets holds in all eight placements. Each lane port is given 40% of the period outside the lane (0.3616 ns
of input and output delay in ``func``, 5 ns in ``shift``), driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF,
against the registers' mean clock arrival. The lane's own side of each port path keeps the other 60% less setup,
uncertainty and the derates, and the top's side is timed against the lane's Liberty views. Every lane input enters a
flop and every output leaves one, so each budget covers the top's flop, its wire across the spine and the lane pin.

Setup and hold on paths through the lane memories are estimates. The memories' Liberty views have one typical
operating condition, and both levels read them at SS and FF with their own delays scaled by 1.10 late and 0.90 early.
That 10% is the least the sign-off command takes for a view without corners, not a figure derived from the memory,
and the kit's own flops change far more (clock to output 43 to 51% slower at SS than at TT, 27 to 30% faster at FF).
Integration must time those paths again with the memory compiler's corner views.

Flat timing reads the top's netlist with each placement's own parasitics (the project's check in run C7, on layout
R21 with the sign-off command's extraction). Every path inside each placement has +22.2 ps of setup at SS and +10.4 ps
of hold at FF, and the paths across each placement's ports have:

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``u_lane0``
     - +145.8
     - +15.7
   * - ``u_lane1``
     - +175.9
     - +89.6
   * - ``u_lane2``
     - +175.9
     - +87.0
   * - ``u_lane3``
     - +106.7
     - +92.4
   * - ``u_lane4``
     - +133.1
     - +21.6
   * - ``u_lane5``
     - +173.5
     - +94.3
   * - ``u_lane6``
     - +158.6
     - +93.7
   * - ``u_lane7``
     - +132.8
     - +96.6

Over the whole chip flat timing gives +15.3 ps of setup (SS) and +10.4 ps of hold (FF) in ``func``, and shift mode meets.

With eight ECO lanes (layout L20, run C8's ``make checks-eco``) every path inside and across the placements meets
hold, and setup inside each lane is +5.2 ps at SS and across its ports at least +108.2 ps. Hold is +9.8 ps at FF inside
each lane and +7.0 ps over the chip, across the ports of ``u_lane0``, and shift mode passes. Flat setup misses by 4.9
ps at five CPRI inputs (``cpri0_data[33]`` the worst, then ``cpri1_data[29]``). In the flat netlist the SDC takes the
inputs' reference from the mean clock arrival of all registers, the lanes' among them, and the ECO lane's registers
come later on average than the frozen lane's (290.7 against 267.2 ps at SS), so the reference moves later. The top's
own sign-off with the lanes' views takes the reference from the top's registers and meets these inputs. Integration
that takes the reference from the chip's registers must allow for this. Each ECO lane's registers also spread over
49.6 ps at SS against the project's 45 ps (``eco_lane_clock_skew``; 44.3 ps at FF), while every placement's registers
stand within 39.6 ps of the top's mean.

Packets at the DU
-----------------

* ``sectionId`` of a data section carries the delay that the lane applied to it, not an index into the C-plane. The DU
  must read it as ``{delay[9:0], response, user}`` (interface description, Packets) and must not match it against the
  ``sectionId`` of a C-plane section, which is how O-RAN uses the field.
* Data rotated by a delay of 0 and data sent unrotated both carry 0. The DU can treat both alike, because a rotation by
  0 is the identity within 1 LSB.
* A section of more than 255 PRBs carries ``numPrbu`` 0. O-RAN reads 0 as every PRB of the carrier, which fits only a
  section that starts at PRB 0. For such a section the DU must take the number of PRBs from the eCPRI payload size,
  ``(size - 12) / 28``.

Power
-----

The top's supply straps are on M8 and M9, and it is fed at 16 um bump pads on a 50 um pitch for each rail. Of the 2.5%
static drop allowed, 2.0% is the top's and 0.5% the lane's. On the mended design (run C7) a lane draws 89.80 mW at
the typical corner and the sign-off command's activity, with 0.28% of static drop inside it, and an ECO lane 95.37 mW
with 0.28% (layout L20, run C8). The top draws 732.2 mW with its eight lanes, with 0.33% of static drop at the top,
and 777 mW with eight ECO lanes and 0.33% (run C8).
The memories count only with what their Liberty views state.

Scan
----

The top has 18 chains on ``scan_in[17:0]`` and ``scan_out[17:0]``, shifted with ``scan_en`` high and both clocks at
100 MHz. Chains 0 to 7 run through lanes 0 to 3 in order, chains 8 to 15 through lanes 4 to 7, chain 16 holds the top's
core flops and chain 17 its APB flops. The reset synchronizers are not on any chain. Chains 0 to 16 enter on the
west edge and leave on the east edge beside the spine, and chain 17 and ``scan_en`` use the north edge with APB.
