Top trial placement and global route
====================================

The top RTL of commit 097be44 was taken through synthesis, floorplan, scan swap and
stitching, placement, electrical repair and a trial global route with ``make top-images
check-floorplan``, from an empty ``build/fma_pipe`` folder, on the flow of commit 493c46e.
The lane was read as its abstract and SS timing view from ``build/fma_lane/views``, as
``make lane-views`` had written them on the same checkout. Layout ran on 4 threads and
synthesis on 2. The whole target took 72 s.

Timing is at SS (0.63 V, 100 C) with ideal clocks and the constraints' 5% early and late
derates, 30 ps setup uncertainty and wire parasitics estimated from placement, then from
the global routes. The flow stops before the clock tree, so hold, skew and insertion delay
were not looked at, nor was any path repaired for setup. Nothing was routed in detail.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Die
     - 609.984 x 117.720 um
   * - Tile (from its abstract)
     - 71.388 x 71.550 um
   * - Tile row
     - eight tiles in R0, lane order west to east, flush with the north edge
       (0.090 um short of it), pitch 75.456 um
   * - Channels between tiles
     - 4.068 um
   * - Margins, west and east
     - 5.184 um and 5.220 um
   * - South strip
     - 609.984 x 46.080 um, macros on the south edge, 18.080 um clear above them
   * - Load-buffer macros
     - macro 1 at the west end of its column (MY), macro 2 at the east end of
       its column (R0), the other six just east of their tile's result pins (R0)
   * - Back-end region
     - 94.0 to 213.9 um in x, 10.0 to 45.1 um in y
   * - Write-register fences
     - 4 um beside each macro's pin edge, 79 registers each

The tiles and macros sit on a 0.576 um grid in x and a 0.192 um grid in y, so that all
tile pins land on top-level tracks. Each macro is matched to its column by tracing its
``wdata_in[0]`` back to the ``ldw_data`` bit that it stores. The back end's 2,906
registers and the 12,436 cells that only they feed or only they drive are bound to the
region between macros 1 and 2. The region leaves a 10 um band along the south edge for
the issue, feeder and result slices of lanes 1 and 2, and a 4 um column beside each of the
two macros. Each macro's 79 write registers (data, byte mask, entry and write enable),
found back from its write pins, are fenced beside its pin edge, since they feed it on the
falling edge half a cycle later.

All 3,481 signal ports are placed by script. Each lane's ``iss_src_*``, ``res_data``,
``res_flags`` and scan pins are on M5 under the tile's own matching pins, moved only as
far as free tracks need. The control, clock, reset and test pins are at the centre of the
south edge, with ``core_clk`` on M7 in the middle. The 583 ``ldw_`` pins are on M4 and M6
on the strip's part of the east edge. Each ``fill_in_`` and ``fill_out_`` pin is on the
layer and track of the same pin of tile 0 and tile 7.

.. image:: img/top_trial_place.png
   :width: 600

Power grid and bumps
--------------------

The grid has M1 and M2 rails, M5 straps (0.12 um at 2.7 um pitch, so that each 3.6 um row
in the margins meets a strap of each net), M6 straps at the pitch and phase of the tile's
own M6 straps (0.288 um at 5.4 um), M7 straps (0.544 um at 10.8 um), and an M8 and M9
mesh (1.6 um straps, one pair every 20 um). The tiles connect from M7 to their M6 pins,
and the macros from M5 to their M4 pins. Vias from M6 to M7 use a cut pitch of 0.08 um and
from M8 to M9 of 0.114 um. ``check_power_grid`` found both nets whole.

The grid is fed from a bump pattern of 15 x 3 bumps on a 40 um grid, VDD and VSS
alternating as on a checkerboard (VDD where row plus column is even), with 16 um square
pads. The first bump is at (24.992, 18.860) um. Under each pad one VDD and one VSS M9 strap
run 10 um apart, and the pad feeds its own net's strap at four points, 92 for VDD and 88
for VSS. The floorplan writes them as ``power.sources`` to
``build/fma_pipe/bump_sources.toml``. No drop analysis was run on them.

Cell counts
-----------

Taps and end caps (4,786) are counted apart, and the eight tiles and eight macros are left
out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 13 13 14

   * - Stage
     - Cells
     - RVT
     - LVT
     - SLVT
   * - Synthesis
     - 25,185
     -
     -
     -
   * - Timing-driven global placement
     - 36,204
     - 78.4%
     - 13.7%
     - 7.9%
   * - Port buffers, repair, detailed placement
     - 39,222
     - 72.4%
     - 12.7%
     - 14.9%

Synthesis gave 25,201 cells with 6,525 registers (``FLOW-040``), of which 16 are the tiles
and macros. All registers but the 12 synchronizer stages became scan flops. Placement
added about 11,000 buffers and sized cells on long feeder, result and scan-enable nets,
then 3,000 port buffers and 12 repair buffers. The top thus has about twice the 19,000
cells of the plan's estimate, and the back end alone takes 2,488 um2 after placement.

Strip height
------------

With the planned 38 um strip the back end's region between macros 1 and 2 ran at 71%, and
the global route overflowed around macro 1. The nets there are the back end's inputs from
column 0 (operands and lane 0's product), its results back to column 0, lane 1's
binary128 operand halves and the load-write bus to columns 0 and 1, about 600 wires that
must pass macro 1 over M6 or through the band above it. The strip was raised in steps on
the same netlist and flow:

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Strip (um)
     - Region use
     - Overflow (gcell edges)
     - Tightest gcell
     - WNS, place / route (ps)
     - TNS, place / route (ns)
   * - 38.016
     - 71%
     - 7,561
     - 148%
     - -86.6 / -208.9
     - -0.17 / -3.10
   * - 42.048
     - 67%
     - 1,328
     - 113%
     - -71.7 / -134.5
     - -0.11 / -3.29
   * - 46.080
     - 59%
     - 451
     - 108%
     - -78.2 / -88.1
     - -0.22 / -1.20

The flow keeps 46 um. The block is then 117.7 um high, within the plan's 118 um, because
the tile came out 4.5 um lower than planned. The slice band is 8 um at 38 um and 10 um
above.

Earlier trials on the first netlist (25,097 cells), with flow states that were not
committed, showed how the region came about. With the back end free, the placer spread it
over the strip, and the global route overflowed by 107,128 with a worst slack of -500 ps.
Bound to a region that filled the strip between macros 1 and 2, it pushed lanes 1 and 2's
own issue registers out of their columns, across the macros (82,620). The band along the
south edge brought that to 3,785, and the write-register fences took the half-cycle write
path from -103 ps to met.

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              759689        198972           26.19%             1 /  0 / 41
   M3              938640        247188           26.33%             0 /  2 / 14
   M4              698564        299879           42.93%             2 /  0 / 160
   M5              642529        103391           16.09%             0 /  1 / 11
   M6              481910        231124           47.96%             2 /  0 / 215
   M7             1141444        105878            9.28%             0 /  1 / 10
   Total          4662776       1186432           25.44%             5 /  4 / 451
   Tightest area (168.7, 10.3) (171.0, 12.5) um: 108% of what detailed routing can fill;
   0.2% of the die is above 100%.

The aim of no overflow is missed by 451 gcell edges, all but 35 of them horizontal. The
map below draws each overflowing gcell edge of the report as a marker over the placement.
About 60% of them lie in a column at x 85 to 95 um, over macro 1's pin edge and its write
registers, from the south edge up to the tiles, where the back end's inputs from
column 0 meet macro 1's write registers and lane 1's feeders. Most of the rest lie in the
slice band under lane 2's operand pins (x 160 to 175 um). The other columns and macros 2
to 7 show at most 5 each, among them the load-write bus past macro 7.

.. image:: img/top_trial_congestion.png
   :width: 600

The map is drawn by OpenROAD from ``4_groute.def`` with the layout tool's congestion
report loaded as markers. OpenROAD's own global route of the DEF, which would fill its congestion
heat map, was tried on the first netlist and stopped unfinished after several minutes,
still in its rounds against overflow.

Timing
------

After placement and after the global route the reports give::

   wns max -78.24
   tns max -220.00

   wns max -88.11
   tns max -1202.64

After placement 5 endpoints fail, all on ``scan_en``. The constraints give ``scan_en`` the
issue budget of 380 ps in the functional mode, and each tile's view asks for it 347 ps
before the clock edge, for the tree inside the tile, which leaves 186 ps for the top's
buffer tree across the block; the one to lane 1 takes 264 ps (-78.2 ps).

After the global route 46 endpoints fail. The worst are the feeders of lanes 2 and 3,
where a load-buffer select bit (``u_issue.mem_a``, ``mem_b``) fans out across all 512 bits
and the binary128 halves then travel from columns 0 and 1 to lanes 2 and 3. The worst,
into ``u_lane3/in_a[6]``, spends 396 ps in the select bit's buffer tree, from the register
at the centre to the multiplexer in column 0, and 384 ps from there to the multiplexer under
lane 3, 168 um east (-88.1 ps). One copy of each select register per column would cut the tree,
which is a change to the RTL and not made here.

The back end is not the critical path at this stage. Its worst path, from lane 1's product
through the merge adder into ``u_b128.u_merge.sum1_q``, has 11.6 ps after placement and
-15.4 ps after the global route, of which 120 ps is the buffer and wire from the tile's
pin into the region.

Floorplan check
---------------

``make check-floorplan`` passed on the placed top and on the lane's placed DEF in
``build/fma_lane``, with one listed miss (lines from ``build/checks/floorplan.txt``)::

   tile.utilization_pct                                 50.3   52.0 +- 5.0                  pass
   tile.fill_pins_off_track                                0   0 of 289, same layer and track pass
   top.channel_max_um                                  4.068   0 to 10.0                    pass
   top.sram_orientations_off                               0   0, R0 or MY                  pass
   top.clear_band_um                                  18.080   at least 9.5                 pass
   top.keepout_intrusions                                  0   0 in macro halos and channels pass
   top.strip_utilization_pct                            25.9   54.0 +- 5.0                  listed miss
   top.pins_off_side                                       0   0                            pass
   top.operand_result_pins_off_column                      0   0, under their own tile      pass
   top.fill_pins_off_track                                 0   0, block and tiles on one track pass
   top.routing_top_layer                                  M7   M7                           pass
   top.scan_flops_outside_chains                           0   0                            pass

The eight core chains hold 805 or 806 flops each, and the fabric chain 70, each on one
clock and with no synchronizer stage. The tile's four chains hold 543 to 544. The strip's
utilization is 25.9% (5,419.8 um2 of cells and 1,872.6 um2 of macros in 28,108 um2),
against the specification's 54%. It stays a listed miss, with the cause that the plan
gives, and the taller strip lowers it further. ``make check-floorplan-bad`` failed on all
ten planted faults of its bad input.

Open
----

* Overflow of 451 gcell edges, mostly between macro 1 and the back end.
* ``scan_en`` is timed at the issue budget in the functional mode and misses by 78 ps into
  the tiles.
* The load-buffer select bits fan out across the whole width and miss by up to 88 ps after
  the global route.
* The top has about 39,200 placed cells against the plan's 19,000.
* No clock tree, hold repair, detailed route or drop analysis was run, and the bump pattern
  is not yet in the sign-off configuration.
