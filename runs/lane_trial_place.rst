Lane tile trial placement
=========================

The first complete lane RTL (commit 73d79b1) was taken through synthesis, floorplan,
scan swap and stitching, placement and electrical repair with ``make lane-ci lane-views
lane-picture``, from an empty build folder, on the flow of commit 9d250b8. Layout ran on 4
threads and synthesis on 2. The whole target took 37 s, of which the CI part
(``lane-ci``: synthesis to placement, the checks and the equivalence proof) took 29 s in a
separate clean run.

Timing is at SS (0.63 V, 100 C) with ideal clocks, the 5% early and late derates, 30 ps
setup uncertainty and wire parasitics estimated from placement. The flow stops before the
clock tree, so hold, clock gating after the tree and skew were seen only in the runs by
hand that the section on the utilization allowance describes.

Cell counts
-----------

Taps and end caps (785) are counted apart, as sign-off counts placed cells.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 12 14

   * - Stage
     - Cells
     - Area (um2)
     - RVT
     - LVT
     - SLVT
   * - Synthesis
     - 15,156
     - 2,203.0
     - 88.6%
     - 6.8%
     - 4.6%
   * - Scan swap (floorplan)
     - 15,156
     - 2,372.2
     - 88.6%
     - 6.8%
     - 4.6%
   * - Timing-driven global placement
     - 15,923
     - 2,448.7
     - 71.3%
     - 21.5%
     - 7.2%
   * - Port buffers, repair, detailed placement
     - 16,893
     - 2,519.5
     - 73.0%
     - 20.2%
     - 6.8%

The lane has 2,321 registers, all swapped for scan flops. Cells grew by 11.5% from
synthesis to placement: 767 cells from the buffering and sizing of timing-driven
placement, 967 port buffers and 3 buffers from electrical repair. Area grew by 14.4%, of
which 7.7 points are the scan swap.

Floorplan
---------

The core was sized from the synthesized area (2,203.0 um2), the exact growth of the scan
swap (169.2 um2), one ``BUFx2`` for each of the 968 port bits (70.6 um2) and 5% for the
clock tree, hold buffers and repair, at 52%. The die is 71.334 x 71.550 um with a core of
70.254 x 70.470 um (4,950.8 um2). After detailed placement the core is 51.4% full,
taps included, which leaves 0.6 points of the 52% for the clock tree and
the hold buffers.

The 390 south-edge pins are on M5, and the 289 fill-bus bits enter on the west edge and
leave on the east edge on the same M6 track, between 14.67 um and 56.91 um (every second
free track, clear of the M6 straps). A check on the placed database found all 289 pairs on
the same layer and track.

.. image:: img/lane_trial_place.png
   :width: 600

Timing
------

::

   worst slack max 4.58
   wns max 0.00
   tns max 0.00

The worst endpoints, summed up by stage (``build/fma_lane/reports/place_stage_paths.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - From
     - To
     - Endpoints
     - Worst slack (ps)
   * - ``sum_e5``
     - ``pp_data`` (port)
     - 114
     - 4.6
   * - ``scan_en`` (port)
     - ``tree0_e3`` to ``tree5_e3``
     - 242
     - 46.5
   * - ``scan_en`` (port)
     - ``addend_e3``, ``indicator_e5``, ``fill_out_*``
     - 92
     - 55.2
   * - ``sum_e4``
     - ``sum_e5``
     - 2
     - 66.7
   * - ``op_b_e2``
     - ``tree0_e3``
     - 1
     - 67.6

The partial-product outputs are the tightest: ``sum_e5`` drives ``pp_data`` through the
inverter that a QN-only scan flop needs, which also feeds the next stage (6 loads,
12.4 fF), then the port buffer, in 158.4 ps of the 163 ps that the tile keeps. A copy of the
E5 register for the port alone would free it. The register-to-register paths have at
least 66 ps before the tree.

Scan and checks
---------------

The four chains hold 580, 580, 580 and 581 flops. ``scan_en`` reaches the 2,321 scan
enables and the clock gate through a buffer tree that repair built. The CI checks passed:
the constraints read without a warning, ``check_setup`` found nothing, the tile has no
macro, every supply pin is connected and both grids are whole, and ``check_placement``
is clean. The equivalence check of the placed netlist, scan outputs removed and
``scan_en`` held low, proved it equal to the RTL (exit 0). A netlist with one AND gate
changed to an OR gate was found to differ (exit 1). Each check was also seen to fail once on a
bad input: constraints with a port name that matches nothing, constraints without the
``pp_data`` delays, an added SRAM instance that was turned, unfixed and outside the core,
and one cell with its ``VDD`` pin disconnected.

The early sign-off run (``--early`` on the placed DEF) passed lock, placement (taps),
exceptions, constrained and sdc in both modes, for a verdict of PARTIAL. It ran on a copy
of the tile's sign-off configuration with the tile's port budgets added as
``[[timing.port]]`` entries. The committed configuration has no such entries yet, and
on the placement of the RTL of commit a71c8d3 it fails sdc for want of them.

A global route of the placed tile on M2 to M6 ended without overflow (tightest area 83%
of what detailed routing can fill). It was run by hand and is not part of the flow.

Utilization allowance
---------------------

A clock tree and hold repair were then run by hand on the placed tile, to see what the 5%
allowance had to hold: ``clock_tree_synthesis`` with ``BUFx4``, ``BUFx8`` and ``BUFx12f``
buffers and the clock wires priced as M5, the constraints read again with the tree built,
and ``repair_timing -hold`` at SS and FF with a 5 ps margin. The timing-driven placement,
tree and hold buffers together took 6.5% of the scan netlist's area, and the core ended at
52.9%. The allowance was raised to 7% (commit 193e0da) and the same RTL was run again.

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 14 16 16

   * - Allowance
     - Die (um)
     - Placed
     - After tree and hold
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - 5%
     - 71.334 x 71.550
     - 51.4%
     - 52.9%
     - 0 (worst +4.6)
     - 0
   * - 7%
     - 71.982 x 72.090
     - 50.3%
     - 51.8%
     - -3.7
     - -8.1

The tree runs by hand built 122 and 91 clock buffers, and hold repair added 691 and 659
buffers. Once the clock was propagated, and before any setup repair, the worst endpoints
were the ``pp_data`` outputs at 5% (-20.9 ps) and a scan-enable pin at 7% (-38.6 ps, with
``pp_data`` at -29.8 ps). The tree was not bounded in skew and clocked the ``sum_e5``
registers about 40 ps after the mean arrival that the port delays count from, so both
port budgets depend on a tree with bounded skew. On the 5% run the ``in_valid`` enable of
the clock gate kept 168 ps of slack behind the tree.

Not checked
-----------

Hold and skew in the flow, shift-mode timing (the flow times ``func`` only, since
a clock gate whose test enable is held at 1 passes no edge in the timer), detailed routing,
IR drop and the other corners. The abstract and the SS timing view that ``lane-views``
writes come from this placement with ideal clocks and estimated wires, and are estimates
for the top's floorplan only.
