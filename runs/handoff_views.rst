Hand-off views and their checks
===============================

``make handoff`` was run on commit 302c28d with the view, hand-off and check scripts of
this change, first on the routed tile and top of that commit and then once more from an
empty build folder. It builds both levels from synthesis, writes the tile and block views
one corner a session, and copies GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the
SDC of each mode into ``build/handoff/`` with a manifest. Layout ran on 4 threads. From the
empty build folder the target took 3 min 27 s, and the DEF, SPEF and views of both levels
were byte-identical to those of the first run. The flow stages are deterministic: the top built twice from the same
inputs gave the same DEF, netlist, SPEF and constraints.

The pin order tables ``views/fma_lane/fma_lane_pins.csv`` and
``views/fma_pipe/fma_pipe_pins.csv`` were not yet committed. For this run both were written
from the routed databases into the build folder, in the table's format, and passed to
``make handoff`` and ``make check-lef`` through ``HANDOFF_LANE_PINS``, ``HANDOFF_TOP_PINS``,
``LEF_LANE_PINS`` and ``LEF_TOP_PINS``. Without the committed tables both targets stop.

Clock-to-output derates
-----------------------

The block view was first written as the tile's was, with every clock-to-output arc scaled
by the constraints' factors (0.95 early, 1.05 late). The Liberty check found it up to
17.4 ps pessimistic at SS. The worst ports were the scan outputs of the tile chains and
the fill-bus outputs, whose paths start in a tile. The tile's view carries its own derates
and the tile instances have a unit derate, so on these paths only the block's part should
be scaled. Both view scripts now time every output with the derates and without them and
scale each arc by the ratio of the two arrivals. In the tile this ratio is exactly 0.95
and 1.05, and the tile views came out within 0.01 ps of the earlier ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Block view at the routed layout (``fma_pipe``)
     - SS
     - FF
   * - Arcs as the model writer gives them
     - +30.3 ps at ``scan_out[32]``, 1,169 of 6,884 arcs over 10 ps
     - +17.4 ps at ``scan_out[32]``, 1,122 over
   * - Every arc scaled by 0.95 or 1.05
     - -17.4 ps at ``scan_out[29]``, 642 over
     - -9.3 ps at ``scan_out[29]``, none over
   * - Each arc scaled by its output's ratio (kept)
     - -1.0 ps at ``scan_out[32]``, none over
     - -0.6 ps at ``scan_out[39]``, none over

A positive difference means that the view is optimistic. The first two rows come from
views written in a scratch session on the same layout and compared with the same check.

Checks
------

``make check-liberty`` (7 s) and ``make check-lef`` (2 s)::

   fma_pipe_ss worst -1.0 ps at scan_out[32], late clock-to-output (layout 257.7, model 256.7); 0 of 6884 port arcs over 10 ps, 0 timed on one side, 0 in one table, 76 untimed on both: pass
   fma_pipe_ff worst -0.6 ps at scan_out[39], late clock-to-output (layout 544.0, model 543.4); 0 of 6884 port arcs over 10 ps, 0 timed on one side, 0 in one table, 76 untimed on both: pass
   fma_lane_ss worst -0.3 ps at fill_out_ecc[19], late clock-to-output (layout 605.3, model 605.0); 0 of 1934 port arcs over 10 ps, 0 timed on one side, 0 in one table, 0 untimed on both: pass
   fma_lane_ff worst -0.3 ps at fill_out_data[210], late clock-to-output (layout 739.4, model 739.1); 0 of 1934 port arcs over 10 ps, 0 timed on one side, 0 in one table, 0 untimed on both: pass
   fma_pipe.outline_um 609.984 x 117.720 (frozen 609.984 x 117.720): pass
   fma_pipe.pin_names 3482 in the abstract, 3482 in the table, 0 missing, 0 not in the table, 0 off the edge: pass
   fma_pipe.supply_pins VDD on M8, M9; VSS on M8, M9 (expected M8, M9): pass
   fma_pipe.obstructions routing layers closed over the outline: M1, M2, M3, M4, M5, M6, M7, in part: none (expected M1, M2, M3, M4, M5, M6, M7 closed): pass

The tile's abstract passed the same eight checks against 71.388 x 71.550 um and its 968
pins, and sides, layers, positions and the table's order passed at both levels. The 76
untimed arcs of the block are setup and hold of the 37 inputs that no path reads in mode
``func`` (the undecoded AHB-Lite inputs and ``test_mode``), and hold of the two reset
ports, which the constraints remove.

Both bad inputs failed as they must. ``make check-liberty-bad`` moves the late
clock-to-output arcs of ``res_data[36]`` in the SS view 20 ps later, and ``make
check-lef-bad`` makes the block's abstract 1 um shorter and moves ``ahb_haddr[0]`` to the west
edge::

   fma_pipe_ss_moved worst -20.6 ps at res_data[36], late clock-to-output (layout 428.1, model 407.5); 1 of 6884 port arcs over 10 ps, 0 timed on one side, 0 in one table, 76 untimed on both: MISS
   fma_pipe.outline_um 609.984 x 116.720 (frozen 609.984 x 117.720): MISS
   fma_pipe.pin_sides 1 on another side than the table gives (ahb_haddr[0] west, table south): MISS
   fma_pipe.pin_order first difference at row 1074: table ahb_haddr[0], abstract ahb_haddr[19]: MISS

``signoff run signoff/fma_lane.toml --only rebuilt -j 4`` passed 4 of 4 items in 3 s, and
the same for ``fma_pipe`` in 9 s, with the views of this run committed under ``views/``.
``signoff run signoff/fma_pipe.toml --only macros -j 4``, the check that reads the tile's
abstract with its Liberty and model, passed 11 of 11 items in 163 s. A block configuration
has no check that reads its own abstract, so the block's LEF is held only by the project's
check.

Scan enable in the views
------------------------

The views now carry setup and hold arcs on ``scan_en``, against ``core_clk`` in the tile and
against both clocks at the block. Timed from the clock port in mode ``func``, the block's enable
has -927.3 ps of setup slack at SS. Its path runs through eleven repeaters for 1,227.8 ps to
``u_lane0/scan_en``, where the tile's setup arc takes 744.2 ps, since the enable reaches
every scan flop and the clock gate. The layout and the view agree on this figure to 0.1 ps.
The constraints still hold the enable at 1 in mode ``shift``, so its own paths are timed in
neither mode (design review, finding 14).

Top layout rebuilt
------------------

The four new arcs changed the tile's SS, TT and FF views, which the top's floorplan, clock
tree, routing and finish stages read, so the top was laid out again from its floorplan. Its
tile abstract differs from the earlier one in the first line only. The new top has 38,864
cells without taps and fill (report of the finish stage). ``signoff run
signoff/fma_pipe.toml --only slack,electrical -j 4`` passed both checks in 4 min 17 s::

   PASS  electrical   13 of 13 items passed, 255 s
   PASS  slack        42 of 42 items passed, 255 s
   figures: period_ns=0.943 setup_slack_ns=0.059908 hold_slack_ns=0.008165

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, sign-off slack
     - ``frozen_signoff``
     - This run
   * - setup, func, SS
     - +49.0 ps
     - +59.9 ps
   * - hold, func, FF
     - +9.2 ps
     - +8.2 ps
   * - setup, shift, SS
     - +294.8 ps
     - +303.3 ps

``make check-flat FLAT_STAGE=final`` on the new top took 29 s and passed in both modes at SS
and FF, with 0 of 14,532 pin checks over 10 ps and a worst difference of 2.9 ps at
``u_lane0/out_data[41]`` (setup, SS).

Not run
-------

No whole sign-off run was made of either level. The rebuilt top was checked with
``--only rebuilt``, ``--only macros`` and ``--only slack,electrical`` alone, so its routing,
DRC, LVS, drop and the other checks stand unverified on this layout. The TT views are
written like the others and are not compared with the layout, since the Liberty check runs
at SS and FF.
