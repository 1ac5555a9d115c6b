Top trial placement and global route
====================================

The top RTL of commit 2c40eff was taken through synthesis, floorplan, scan swap and
stitching, placement, electrical repair and a trial global route with ``make top-images
check-floorplan``, from an empty ``build/fma_pipe`` folder, on the flow of commit 7d50f40.
The lane was read as its abstract and SS timing view from ``build/fma_lane/views``, as the
lane flow of commit 361c10a had last written them on the same checkout, from its clock
tree stage (a tile of 71.388 x 71.550 um). Layout ran on 4 threads and synthesis on 2. The
whole target took 161 s, of which about 70 s were the pictures.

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
     - 96.0 to 211.9 um in x, 14.0 to 45.1 um in y
   * - Write-register fences
     - 6 um wide beside each macro's write pins (6.4 to 26.5 um in y), 79
       registers each

The tiles and macros sit on a 0.576 um grid in x and a 0.192 um grid in y, so that all
tile pins land on top-level tracks. Each macro is matched to its column by tracing its
``wdata_in[0]`` back to the ``ldw_data`` bit that it stores. The back end's 2,906
registers and the 12,302 cells that only they feed or only they drive are bound to the
region between macros 1 and 2. The region leaves a 14 um band along the south edge for
the issue, feeder and result slices of lanes 1 and 2, and a 6 um column beside each of the
two macros. Each macro's 79 write registers (data, byte mask, entry and write enable),
found back from its write pins, are fenced beside the stretch of its pin edge that the
write pins take, since they feed it on the falling edge half a cycle later. The read data
pins below them stay open to their loads.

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
     - 25,076
     -
     -
     -
   * - Timing-driven global placement
     - 35,901
     - 82.6%
     - 13.0%
     - 4.4%
   * - Port buffers, repair, detailed placement
     - 39,001
     - 76.4%
     - 11.9%
     - 11.7%

Synthesis gave 25,092 cells with 6,574 registers, of which 16 are the tiles and macros. All registers but the 12 synchronizer stages became scan flops. Placement
added about 10,800 buffers and sized cells on long feeder, result and load-write nets, then
2,982 port buffers and 112 repair buffers. The top thus has about twice the 19,000 cells of
the plan's estimate, and the back end alone takes about 2,500 um2 after placement.

Strip height
------------

With the planned 38 um strip the back end's region between macros 1 and 2 ran at 71%, and
the global route overflowed around macro 1. The nets there are the back end's inputs from
column 0 (operands and lane 0's product), its results back to column 0, lane 1's
binary128 operand halves and the load-write bus to columns 0 and 1, about 600 wires that
must pass macro 1 over M6 or through the band above it. The strip was raised in steps on
the RTL of commit 097be44, the first tile views (71.388 um wide) and the flow of commit
493c46e, with its write fences along the whole macro, an 8 um band at 38 um and a 10 um
band above:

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
the tile came out 4.5 um lower than planned.

Write fences and slice band
---------------------------

At 46 um the overflow still gathered beside macro 1's pin edge and in the band under lane
2's operand pins, where lanes 1 and 2 keep their issue registers and feeders under the
back end's region. On the RTL of commit 5c144bd and tile views 71.442 um wide, three
placement seeds were run for each step:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Floorplan
     - Seed 1
     - Seed 2
     - Seed 3
   * - 10 um band, 4 um write column along the whole macro (493c46e)
     - 309
     - 407
     - 345
   * - write fence along the write pins only
     - 410
     - 441
     - 303
   * - and a 14 um band
     - 47
     - 133
     - 50
   * - and a 6 um write column (188a675)
     - 41
     - 52
     - 56

The figures are gcell edges of overflow. The band of 14 um leaves the region 31 um high, at
about 67%, and takes most of the gain; a band of 16 or 18 um gave 170 to 300 again on the
earlier RTL, as the region filled. Worst setup slack after the global route ranged from
-93 to 0 ps over these runs, with no trend between the steps.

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
   M2              759470        195187           25.70%             1 /  0 /  8
   M3              938640        240300           25.60%             0 /  0 /  0
   M4              698564        296188           42.40%             1 /  0 / 13
   M5              642529         98136           15.27%             0 /  0 /  0
   M6              481910        229689           47.66%             1 /  0 / 32
   M7             1141444        100176            8.78%             0 /  0 /  0
   Total          4662557       1159676           24.87%             3 /  0 / 53

The aim of no overflow is missed by 53, all horizontal and none over by more than one
track. The report lists 44 gcell edges, drawn below as markers over the placement: 17
around macro 1, 18 at the top of the back end's region under lane 1's product pins and
the channel to lane 2 (x 143 to 158 um, y 35 to 45 um), 5 along the pin edge of macro 7 and
single ones near macros 3, 5 and 6. The channels between the tiles show none.

.. image:: img/top_trial_overflow.png
   :width: 600

For the congestion map, OpenROAD routes the same DEF again with the same layers and
adjustment, leaving out the clock net, which has no tree yet. Its own report shows no
overflow::

   Total          4144617       1171623           28.27%             0 /  0 /  0

Its map shows each gcell's use of its most used layer, and the medians below are read from
the map's own data. The tiles read full, as their obstructions cover M1 to M6. In the
strip the back end's region has a median of 81% (92% at the 90th percentile) and the slice
band under it 75%. The macros, where only M5 to M7 are free, read 94%, and a band about
4 um deep above each of macros 2 to 7 and its write registers 83 to 89%. The band above the macros in the columns of
lanes 4 to 6, where the load-write bus runs, has a median of 49%, and the logic of columns
0 and 5 47% and 63%.

.. image:: img/top_trial_congestion.png
   :width: 600

Timing
------

After placement and after the global route the reports give::

   wns max 0.00
   tns max 0.00

   wns max -28.11
   tns max -72.15

Placement meets timing with ideal clocks and placement parasitics. After the global route
5 endpoints fail: four of column 0 and column 1's write entry registers, at the end of the
load-write bus from the registers at the east end about 500 um away, and one binary128
operand half into lane 3 (-3.4 ps). The worst runs from ``u_lbuf.load_entry[2]`` to
``u_lbuf.column_entry[2]`` (-28.1 ps), through a chain of repeaters at 60 to 80 ps each.
These are the longest nets of the block, and the repair that follows the clock tree has
not run on them.

The back end is not the critical path at this stage. Its worst path, from lane 1's product
through the merge adder into ``u_b128.u_merge.sum1_q``, has 32.9 ps after placement and
11.3 ps after the global route.

Floorplan check
---------------

``make check-floorplan`` passed on the placed top and on the lane's placed DEF in
``build/fma_lane``, with one listed miss (lines from ``build/checks/floorplan.txt``)::

   tile.outline_um                            71.388 x 71.550   a rectangle                  pass
   tile.utilization_pct                                 50.1   52.0 +- 5.0                  pass
   tile.fill_pins_off_track                                0   0 of 289, same layer and track pass
   top.outline_um                             609.984 x 117.720   a rectangle                  pass
   top.channel_max_um                                  4.068   0 to 10.0                    pass
   top.sram_orientations_off                               0   0, R0 or MY                  pass
   top.clear_band_um                                  18.080   at least 9.5                 pass
   top.keepout_intrusions                                  0   0 in macro halos and channels pass
   top.strip_utilization_pct                            26.0   54.0 +- 5.0                  listed miss
   top.pins_off_side                                       0   0                            pass
   top.operand_result_pins_off_column                      0   0, under their own tile      pass
   top.fill_pins_off_track                                 0   0, block and tiles on one track pass
   top.routing_top_layer                                  M7   M7                           pass
   top.scan_flops_outside_chains                           0   0                            pass

The eight core chains hold 811 or 812 flops each, and the fabric chain 70, each on one
clock and with no synchronizer stage. The tile's four chains hold 543 or 544. The strip's
utilization is 26.0% (5,431.0 um2 of cells and 1,872.6 um2 of macros in 28,108.0 um2),
against the specification's 54%. It stays a listed miss, with the cause that the plan
gives, and the taller strip lowers it further. ``make check-floorplan-bad`` failed on all
eleven planted faults of its bad input.

Open
----

* Overflow of 53 in the layout tool's global route, scattered and none over by more than
  one track; OpenROAD's route of the same placement shows none.
* The load-write bus misses by up to 28 ps after the global route, before any repair.
* The top has about 39,000 placed cells against the plan's 19,000, and the strip is 46 um
  against the plan's 38 um.
* The lane figures in the check come from the lane's placed DEF as it stood, not from a
  run of this record.
* No clock tree, hold repair, detailed route or drop analysis was run, and the bump pattern
  is not yet in the sign-off configuration.
