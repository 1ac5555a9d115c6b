Top clock tree, route and sign-off
==================================

The placed top was taken through the clock tree, repair, global and detailed route, repair
on extracted wires, fill, extraction and the GDS merge with ``make top-final`` on the flow of
commit 6b634d7, and ``signoff run signoff/fma_pipe.toml -j 6 --record`` was run on it whole.
The tile was read as the routed views, GDS and parasitics in ``build/fma_lane``, as the lane
flow wrote them for its passing sign-off (Lane route record). Synthesis was not run again.
Layout ran on 6 threads. From the floorplan to the merged GDS the flow took 3 min 15 s:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Wall time
   * - floorplan and placement
     - 40 s
   * - clock tree and repair
     - 50 s
   * - global route and repair
     - 48 s
   * - detailed route
     - 26 s
   * - repair on extracted wires and fill
     - 17 s
   * - database, netlist, parasitics, constraints
     - 21 s
   * - GDS merge
     - 44 s

.. image:: img/top_route_final.png
   :width: 600

Clock tree
----------

``core_clk`` enters on M7 at the middle of the south edge. A buffer in the clear band above
the macros drives a binary trunk along the band (y 37.0 um, M6 across and M7 down, double
spacing): a half buffer at the centre of lanes 0 to 3 and of lanes 4 to 7, a pair buffer at
the centre of each two neighbouring tiles, and from each pair a buffer 2 um under each tile
clock pin and a tap at the centre of each column's registers. The tree builder grows a tree
below each of the eight taps (184 SLVT buffers for 6,574 registers) and the fabric clock's
tree at the control block. The tap of each column gets BUFx4 buffers in front of it until its
registers' mean arrival is within 8 ps of the tile registers', which the script takes as the
tile pin's arrival plus the view's clock tree path at the pin's slew (143 ps at SS): columns 0
and 3 to 7 took four or five, columns 1 and 2 three. Each load-buffer macro gets a BUFx4 of
its own beside its pins, which drives ``rclk`` and an inverter for ``wclk`` (synthesis had fed
all eight write clocks from one INVx1). The buffer hangs one level above the leaf of the
nearest register of its column.

Figures from the routed and extracted block, the tile's netlist and parasitics read flat in all
eight instances (``make top-clock``), and the tile pins from the final report:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - insertion, port to latest register, with derates (limit 595 ps)
     - 354.3 ps
     - 272.2 ps
     - 228.9 ps
   * - skew across the block, tiles included, without derates (limit 100 ps)
     - 70.1 ps
     - 53.1 ps
     - 44.9 ps
   * - tile clock pins, late arrival
     - 159.5 to 167.6 ps
     - 122.8 to 129.9 ps
     - 104.2 to 110.7 ps
   * - spread of the tile pins (plan 20 ps)
     - 8.0 ps
     - 7.1 ps
     - 6.6 ps
   * - mean late arrival, top registers / tile registers
     - 306.7 / 306.3 ps
     - 236.9 / 237.4 ps
     - 200.4 / 201.1 ps

The latest sink at every corner is the read clock of macro 1, 66 ps after the mean at SS.
Hung on the leaf itself, the macros' read clocks came 65 to 95 ps after the registers and
the skew read 98.1 ps at SS; one level up it is 70.1 ps. Hung straight on a leaf without a
buffer of their own, as in the first sign-off run, they raised that leaf's slew to 60.9 ps at
TT against the limit of 60 ps.

.. image:: img/top_route_clock_tree.png
   :width: 600

Repair
------

The layout tool's repair buffers nets into and over hardened blocks for sharper edges
against crosstalk unless told otherwise. On the first global route after the tree it
inserted 15,649 buffers in 14,057 nets, the worst setup slack went from -42 to -526 ps, and
the repaired route overflowed on 2,643 gcell edges. Sign-off times without crosstalk, and no
limit asks for those edges, so the cures are turned off for the top (``skip_noise_repair``).
The same repair then inserts 22 to 42 buffers.

Every input port needs about 50 ps of delay at FF, because the port budgets count from the
mean register arrival and the 5% derates part early and late over 300 ps of clock. Hold
repair with buffers and a 10 ps margin took 4,680 cells. With the kit's delay cells, which the
dont-use list bars from every other repair, and a 5 ps margin, it takes 2,113. The buffers in
place are held during hold repair, because on a first try it sized 123 port buffers into
delay cells, and one of them later drove a long wire for 252 ps.

Global route
------------

The trial placement left 53 gcell edges over capacity. Each change below was judged on the
global route after the tree and repair, on the same placement unless noted:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change
     - Overflow, first / repaired
     - WNS after repair (ps)
     - Kept
   * - tree and repair, crosstalk cures on
     - 62 / 2,643
     - -75.5
     - no
   * - cures off
     - 64 / 422
     - -4.1
     - yes
   * - M6 and M7 adjustment 0.15 for 0.25
     - 7 / 256
     - +4.2
     - yes
   * - full route again after repair, in place of the incremental update
     - 7 / 16
     - +12.5
     - yes
   * - load-write registers fenced east of macro 7
     - - / 2,382
     - -129.6
     - no
   * - routability-driven placement
     - 11 / 12
     - +9.2 (-108.7 at placement)
     - no
   * - every port keeps its buffer
     - 11 / 24
     - -5.0
     - no
   * - M2 to M5 adjustment 0.20 for 0.25
     - 16 / 10
     - -13.7
     - no
   * - added cells beside a fence join it
     - 20 / 13
     - +21.1
     - yes
   * - this run (grid and macro clocks below)
     - 8 / 9
     - -1.6
     - yes

M6 and M7 hold no cell, macro or tile pins in the strip, so the detailed router needs fewer
spare tracks there. The east fence gave the load-write bus 1,166 wires through a 13 um wide
region and was dropped. The back end's first clock buffers had all stood on the bottom edge
of its region, at y 13.5 um, since cells that the tree builder adds join no fence; the
remaining hot spot at (170.4, 17.7) um lies there.

The load-write bus, at -28 ps to columns 0 and 1 after the trial route, is mended by the
repair on the global routes after the tree, with no layer range of its own: the route and the
repair take its long nets to the upper layers by their resistance. On the extracted block its
worst path, from ``u_lbuf.load_data[49]`` at the east end to ``u_lbuf.column_data[49]`` in
column 0 through seven repeaters, meets by 110.4 ps at SS.

The aim of zero overflow is missed by 9 gcells, each over by one track. Eight lie where a
macro's edge crosses the gcell: the router counts M6 alone there, the only layer free over the
macro, although the macro's M4 pins are reached from outside on M4. The ninth is inside the
back end's region. The flow reports them by place and lets the detailed route decide, whose
stage fails on any violation that it leaves. Every detailed route of these trials closed with
zero violations.

.. image:: img/top_route_overflow.png
   :width: 600

Detailed route and repair on extracted wires
--------------------------------------------

The router left two violations in the first trial, on M6 between tiles 0 and 1, where the
grid's strap stubs in the channel stood too close to fill-bus wires for the wide-metal
spacing. The channels hold no rows, so the floorplan removes their M6 stubs and vias over the
tile row (637 shapes). Since then every route closed with zero violations in about 20 s.

On extracted wires the hold slack at the macros' read address pins read -57.8 ps at SS and
-56.6 ps at FF, against +4.2 ps on the global-route estimate. The repair on extracted wires
mended it in one round, kept with setup +37.9 ps at SS and hold +8.4 ps at FF.

Power grid and static drop
--------------------------

The first sign-off runs read a drop of 33.6 mV on VDD at macro 0 and 41.1 mV on VSS at macro 7
(4.8% and 5.9%) against the specification's 2% (14 mV) for the top grid. The drop rises from
about 10 mV at the tile row to 30 to 41 mV at the strip's bottom row and at the macros. A
drop analysis in a layout session, fed with the instance powers of that sign-off run (184 mW,
of which 80 mW in the tiles and 71 mW in the eight macros, each at its Liberty power plus the
3 mW of the limits), read 34.0 and 43.3 mV on the same layout and so stood in for the
changes below; the figures are the worst drop on VDD and VSS:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - as routed, grid rebuilt in the session
     - 34.0
     - 47.6
   * - M8 and M9 straps 2.0 um for 1.6
     - 26.6
     - 42.2
   * - M8 pair at every quarter bump pitch for every half
     - 26.1
     - 36.4
   * - M7 straps 1.6 um for 0.544
     - 23.5
     - 37.2
   * - bumps at 30 um for 40 um
     - 23.5
     - 35.7
   * - all four
     - 14.7
     - 28.5
   * - the first two, in the flow of this run
     - 20.5
     - 24.5

The flow keeps the two changes on M8 and M9, which carry no signals. Wider M7 straps take
signal tracks and were not tried through sign-off, and the bump pitch is the plan's
assumption. With all four the drop stays above 2%: the macros and the strip's bottom row, where
the row rails reach the M5 straps past the macros' halo, keep 20 to 35 mV.

Sign-off
--------

The whole run took 83 min and ended::

   SIGNOFF FAIL fma_pipe (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

The pending rows for both misses were added while it ran, and a second whole run on the same
layout gives the verdict with them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants, gatesim, size, levels, goals
     - pass
     - every item
   * - equiv, rtl, structure, crossings
     - pass
     - crossings 13 of 13, with the consensus term of the core reset bypass and
       the fabric chain's scan output listed as other
   * - placement, macros, grid, routing, power, drc, lvs
     - pass
     - 0 router violations, 0 DRC violations (149,404 markers in rules that stock
       blocks break, on 147 of 732 windows), 184.9 mW
   * - parasitics, electrical, clocks, sdc, constrained, exceptions, corners
     - pass
     - clock slew 48.5 ps at TT, skew of the top registers 39.3 ps, port
       registers within 17.0 ps of the mean
   * - slack
     - fail
     - shift mode only: -1.41 ns at SS into the fabric chain from ``scan_in[40]``
       and -1.24 ns out of it to ``scan_out[40]``, whose shift budgets the
       constraints count against core_clk; pending
   * - ir
     - fail
     - 3.16% (22.1 mV) on VDD at macro 0 and 4.00% (28.0 mV) on VSS at macro 7,
       against 2%; pending
   * - record
     - n/a
     - figures written to ``runs/signoff.csv``

Timing by mode and corner, from the run's figures (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Slack
     - SS
     - TT
     - FF
   * - setup, func
     - +46.6
     - +166.5
     - +221.9
   * - hold, func
     - +27.0
     - +15.8
     - +8.6
   * - setup, shift
     - -1,412.1
     - -1,329.3
     - -1,283.6
   * - hold, shift
     - +27.0
     - +15.8
     - +8.6

Functional setup TNS is 0 at every corner. In shift mode one endpoint misses at each
corner on each side of the fabric chain, so TNS equals the worst slack there.

``make check-flat FLAT_STAGE=final`` on this layout passed at SS and FF in both modes, with
the worst difference 2.9 ps through ``u_lane0/out_data[7]`` against the tolerance of 10 ps
(0 of 14,532 pin checks over).

The hand-off files are in ``build/fma_pipe``: ``final.odb``, ``final.def``, ``final.v``
(without fill and taps), ``final.spef``, ``final_func.sdc``, ``final_shift.sdc`` and
``final.gds`` with the tile's layout merged in and the load-buffer macros left as empty cells,
since the kit has no layout for them. The kit has one set of extraction rules, so one SPEF
serves SS, TT and FF.

Not checked
-----------

Pictures show the layout from the DEF; the GDS was checked only by sign-off's decks. The drop
analysis session is not part of the flow. Figures at the macros rest on their typical view
and are estimates.
