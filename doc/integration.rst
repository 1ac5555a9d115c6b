==================================
Mantid-FMA pipe integration notes
==================================

``fma_pipe`` is a hardened block of 609.984 x 117.720 um that sits in each
core of the scientific-computing processor, with the vector register file to
its south, the L2 to its west and the load-store unit to its east. Eight
instances of the lane tile ``fma_lane`` stand in a row along the north edge,
and a strip with the operand feeders, the load-operand buffer in eight SRAMs,
the binary128 back end, the result stage and the control registers lies along
the south edge. The fill bus crosses the row from west to east. Function and
port behaviour are given in the Mantid-FMA pipe interface and are not
repeated here.

Every measured figure in this document stands in the tables under `Measured
figures`_ or beside the spare groups, each with the run that gave it. They
come from the run ``release_1_3_signoff`` of the run table
(``runs/runs.rst``), in which every check of sign-off passed at both levels
except the mutant draw's control bar, which is listed, so both levels read
SIGNOFF OPEN.


Outline and pins
================

The outline is fixed since RTL freeze. The tiles sit in R0 in lane order from
west to east, directly on top of the strip. The channels between them hold no
cells and, over the height of the row, no M6 supply straps, so the fill-bus
wires cross them straight on M6.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Block
     - 609.984 x 117.720 um, a rectangle
   * - Lane tile
     - 71.388 x 71.550 um, eight in R0 at a pitch of 75.456 um
   * - Channels between tiles
     - 4.068 um
   * - Margins beside the tile row
     - 5.184 um (west) and 5.220 um (east), which hold the fill-bus port
       buffers
   * - South strip
     - 46.080 um high over the whole width, SRAMs on its south edge
   * - Halo around every tile and SRAM
     - 1 um, free of cells

Pin sides and layers
--------------------

All 3,482 signal pins of the block lie on the south, east and west edges.
The north edge has none.

.. list-table::
   :header-rows: 1
   :widths: 38 10 12 40

   * - Pins
     - Side
     - Layer
     - Position along the edge
   * - ``iss_src_a``, ``iss_src_b``, ``iss_src_c``, ``res_data``,
       ``res_flags``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - south
     - M5
     - 7.212 to 582.636 um, each lane's bits under its own tile
   * - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[40:32]``, ``scan_out[40:32]``,
       ``core_rst_n``, ``core_ready``, ``iss_*`` controls, ``res_valid``,
       ``res_tag``
     - south
     - M5
     - 291.996 to 311.196 um, near the centre
   * - ``core_clk``
     - south
     - M7
     - 305.296 um
   * - ``ldw_*``
     - east
     - M4, M6
     - 0.540 to 45.072 um, beside the strip
   * - ``fill_in_*``
     - west
     - M6
     - 60.752 to 102.992 um
   * - ``fill_out_*``
     - east
     - M6
     - the tracks of the matching ``fill_in_`` bits

Each fill-bus bit leaves the east edge on the layer and track on which it
enters the west edge, so blocks on the bus can abut with straight wires.
The tile has 968 signal pins: 390 on M5 along its south edge and the 289
fill-bus bits on M6 on its west and east edges, at y from 14.672 to
56.912 um.

The pin order of each level is committed as a table, ``views/fma_pipe/fma_pipe_pins.csv``
for the block and ``views/fma_lane/fma_lane_pins.csv`` for the tile. Each
row gives a pin bit, its side, its layer and the centre of its shape along
the edge, counted from the die's lower-left corner, and the rows run
counter-clockwise from that corner. The pin scripts write these tables at the
floorplan, and ``make check-floorplan`` holds the placed layout to them.

Routing layers
--------------

Tile signals use M1 to M6, and the block's signals M1 to M7. Each tile
leaves M7 above it to the top, which runs supply straps there and may route
signals over the tiles. M8 and M9 carry only the block's power mesh. The block therefore leaves no
routing layer free for chip signals, which must route around it, and the
chip's power grid joins the block on M8 and M9.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with no power switch or
second domain. Its grid runs from M1 and M2 rails through M5, M6 and M7
straps to a mesh on M8 and M9, to which the chip connects.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Layer
     - Width
     - Arrangement
   * - M8
     - 2.0 um
     - horizontal VDD and VSS pairs, one pair every 6.0 um with 1.0 um
       between straps, the first VSS strap on the south edge
   * - M9
     - 2.0 um
     - vertical VDD and VSS pairs over the full height, one pair every
       6.67 um, a sixth of the bump pitch

The grid is designed for bumps on a 40 um grid, 15 columns by 3 rows, with
pads 16 um square. Counted from the block's lower-left corner, the first pad
is centred at (24.992, 18.860) um. VDD and VSS alternate as on a
checkerboard, with VDD where the row and column numbers add up to an even
number, which gives 23 VDD pads and 22 VSS pads. Each pad covers two M9
straps of its own net. The top's drop analysis feeds the grid at four points
along each of those straps, 184 points for VDD and 176 for VSS, which the
floorplan writes and the top's sign-off configuration lists as its power
sources. The drop figures hold for this pattern only. A chip that feeds the
block differently must repeat the analysis.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. A tile may take 1.0% and the top grid 2.0%, which are 7 mV
and 14 mV at the nominal 0.7 V. Both count from the feed points under the
bumps, so the drop in the package and the bumps comes on top. Each
load-buffer SRAM is taken at 3 mW, so the drop at the SRAMs is an
estimate. The top's largest drop lies at the
SRAMs' supply pins at the two ends of the strip.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Port
     - Mode ``func``
     - Mode ``shift``
     - Pin
     - Loads
   * - ``core_clk``
     - 943 ps
     - 5 ns
     - south, M7
     - a balanced trunk on M7 to the eight tile clock pins and to the top's
       register tree, which also clocks the SRAMs
   * - ``fabric_clk``
     - 2.5 ns
     - 5 ns
     - south, M5
     - a small tree at the control block near the centre of the strip

In mode ``func`` the two clocks are asynchronous. In mode ``shift`` the
tester must drive both from one source, with their edges together at the
ports, and the constraints time them as one. For that the fabric clock's tree
starts with a chain of thirteen buffers, so that the fabric registers are
clocked with the core-side control registers. The block has no clock
generation, divider or internal clock gate on ``fabric_clk``. Each tile gates its datapath clock
with one clock-gate cell at its root, and the fill-bus registers sit on an
ungated branch.

Reference edge of the port budgets
----------------------------------

The port budgets count from a reference edge, which follows the edge at the
clock port by the mean arrival at the block's port registers (Mantid-FMA pipe
interface, section "Port timing"). The latencies are those of the gated layout
of release 1.3, 15 to 33 ps later than release 1.2's, since most port
registers now sit behind a clock gate and the tiles' stage gates. They are kept
in ``constraints/port_clock_latency.csv``, which
``make top-clock`` reads. The constraints count from the port register
nearest the mean, which is the same point.

.. csv-table:: Latency of the reference edge after the clock port
   :file: ../constraints/port_clock_latency.csv
   :header-rows: 1

The chip's clock tree must clock the neighbours' registers at the other end
of each port path at the reference edge, within the tolerance, at every
corner. The register file's registers that launch ``iss_*`` and capture
``res_*``, for example, are clocked the table's ``core_clk`` latency after
the edge at the block's ``core_clk`` port, within the tolerance. A neighbour
clocked d ps later than the reference edge loses d ps on the setup side of
the paths into the block and on the hold side of the paths out of it, and
one clocked earlier loses them on the other sides.

Port budgets at the neighbours
------------------------------

The block meets the budgets of the interface (section "Port timing"), so each
neighbour has the rest of the path. The table turns them into what each
neighbour must meet, counted from the reference edge of the port's clock.
Every minimum delay is 0, so no input may change before the reference edge,
and no output changes before it.

.. list-table::
   :header-rows: 1
   :widths: 22 28 14 36

   * - Neighbour
     - Ports
     - Clock
     - Must meet
   * - Vector register file, south
     - ``iss_*`` into the block
     - ``core_clk``
     - launch to the block's pin within 380 ps
   * - Vector register file, south
     - ``res_*`` and ``core_ready`` out of the block
     - ``core_clk``
     - from the block's pin to its registers, setup included, within
       380 ps
   * - Load-store unit, east
     - ``ldw_*`` into the block
     - ``core_clk``
     - launch to the block's pin within 470 ps
   * - L2, west
     - ``fill_in_*`` into the block
     - ``core_clk``
     - launch to the block's pin within 520 ps
   * - Next block on the fill bus, east
     - ``fill_out_*`` out of the block
     - ``core_clk``
     - from the block's pin to its registers, setup included, within
       425 ps
   * - AHB-Lite master on the fabric
     - ``ahb_*``, both ways
     - ``fabric_clk``
     - 1.25 ns on each side
   * - Tester
     - ``scan_in``, ``scan_out``
     - see `Scan and test`_
     -

The block was timed with a ``BUFx4_ASAP7_75t_R`` driving each input and
5 fF on each output. A weaker driver or a larger load comes out of the
neighbour's own budget. In functional operation the reset ports are
asynchronous, so the chip needs no timing relation between a reset and either
clock beyond the pulse widths of the interface. The block bounds its own paths
from them to 943 ps. In mode ``shift`` each reset port is a synchronous input
of its own clock with the tester's budget of 2.0 ns (see `Scan and test`_).


Resets
======

Each clock domain has its own active-low reset port, ``core_rst_n`` and
``fabric_rst_n``, asserted asynchronously and released through a
two-register synchronizer in the block. The clock of a domain must run while
its reset is low. The minimum pulse widths, the cycle-level rules and the
state that each reset clears are given in the Mantid-FMA pipe interface,
section "Resets".

A core reset alone stops the pipe and drops ops and fill beats in flight,
while the fabric side goes on answering. The block accepts issue, load-write
and fill inputs again from edge R+2 of the interface, and signals this on
``core_ready``, which rises with the first accepted input. Senders released
by the same reset, including the scheduler's latency counters, must hold
their traffic until they see ``core_ready`` at 1. An AHB-Lite access to the
registers is answered with ERROR while the fabric side sees the core domain
in reset, and is served again from the fifth ``fabric_clk`` edge after
``core_rst_n`` rises.

A fabric reset alone leaves the pipe running. While it is asserted, the
slave shows ``ahb_hreadyout`` high and OKAY, and the master must drive
``ahb_htrans`` IDLE, as AHB-Lite requires. A master released by the same
reset may start its first transfer at once. An address phase sampled at
edge F or F+1 of the interface is held with wait states and served at F+2,
so a first write to LANE_DISABLE takes effect.

Both resets asserted together are the power-on reset, which alone clears
LANE_DISABLE (offset 0x00). Lane disable is the yield setting. Boot firmware
writes it after the power-on reset, and a core or fabric reset alone keeps
it. A disabled lane behaves as masked, returns zero data and flags, and
still passes the fill bus. A binary128 op runs on lanes 0 to 3, so it is
inactive while any of them is disabled. An op that names a disabled lane
sets STATUS bit 0.

An op issued with code 6 or 7 also sets STATUS bit 1 (RESERVED_OP, offset
0x08), whatever its format and lanes. Like bit 0 it is cleared by a core
reset and by writing 1, and kept by a fabric reset alone. Blocks of releases
1.0 and 1.1 read it as 0.


Scan and test
=============

The block has full scan, with 41 chains behind ``scan_in[40:0]`` and
``scan_out[40:0]`` on the south edge. The scan flop of the cell library has
an inverting output only, so the data is inverted at each flop along a
chain. The reset synchronizers are on no chain. Chains are stitched in the
layout, so the delivered netlists show the flop order.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - ``scan_in`` / ``scan_out``
     - Clock
     - Chain
     - Flops
   * - 4k + j (k = 0 to 7, j = 0 to 3)
     - ``core_clk``
     - chain j of tile k
     - see `Measured figures`_
   * - 32 to 39
     - ``core_clk``
     - top core chains
     - see `Measured figures`_
   * - 40
     - ``fabric_clk``
     - top fabric chain
     - see `Measured figures`_

The constraints define two modes. In mode ``func`` ``scan_en`` and
``test_mode`` are held at 0. In mode ``shift`` both clocks run at 200 MHz
from one tester source and are timed together, ``test_mode`` is held at 1
and ``scan_en`` is free. ``scan_en`` is 1 while the chains shift and 0 in a
stuck-at capture cycle, and it opens the lane clock gates. Its paths from
the port to every scan flop's select and every clock gate's test enable, in
the tiles too, are timed in that mode. ``test_mode`` bypasses the reset
synchronizers, so the reset ports act on the registers at the next clock
edge. In that mode ``core_rst_n`` is timed against ``core_clk`` and
``fabric_rst_n`` against ``fabric_clk``, each with 2.0 ns late and 0 early
from the clock's reference latency, like ``scan_en``: a tester changes a
reset only in step with the test clock while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Mode ``func``
     - Mode ``shift``
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - 380 ps against ``core_clk``
     - 2.0 ns against ``core_clk``
   * - ``scan_in[40]``, ``scan_out[40]``
     - 380 ps against ``core_clk``
     - 2.0 ns against ``fabric_clk``
   * - ``scan_en``
     - held at 0
     - 2.0 ns against ``core_clk``
   * - ``test_mode``
     - held at 0
     - held at 1


Delivered views
===============

``make handoff`` builds every view from a clean checkout into
``build/handoff/``. The LEF abstracts and the Liberty views of both levels
are also committed under ``views/``, beside the pin order tables.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Tile ``fma_lane``
     - Block ``fma_pipe``
   * - GDS
     - routed tile with the kit's cells
     - routed block with the tile's layout merged
   * - LEF abstract
     - the abstract that the top reads
     - signal pins on the sides and layers above, M8 and M9 supply
       geometry, obstructions on M1 to M7
   * - Liberty
     - SS, TT and FF, from the routed, extracted tile
     - SS, TT and FF, from the routed, extracted block
   * - Netlist
     - routed, with the scan chains
     - routed, with the scan chains, tiles and SRAMs as instances
   * - SPEF
     - one for each corner
     - one for each corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

SS is the kit's slow corner at 0.63 V and 100 °C, and TT and FF are the
kit's typical and fast libraries. The kit has one set of extraction rules,
so the SPEF files of the three corners come from the same extraction. Each
Liberty view is written in a session that loads its corner alone, with the
5% derates in force, from constraints without ``set_driving_cell``. A design
that instantiates the tile views gives the tile instances a unit derate, as
the block's own constraints do, so that the derates are counted once.

Known limits of the views:

* The load-buffer SRAM ``fakeregfile_64x64`` has a typical timing view only
  and no layout in the kit. Timing through the SRAMs is derated by 10% each
  way and is an estimate, as is the drop at their supply pins. The block's
  GDS contains empty cells for the eight SRAMs.
* The views are written from the functional constraints with ``scan_en``
  left free, so they carry its arcs for mode ``shift``. They hold no other
  mode's timing, and the clock-to-output arcs are scaled to the derated
  arrival of each output.
* DRC ran with the kit's deck, and LVS traced the layout without device
  extraction, which the kit does not provide (``release_1_2_signoff``).


Spare cells and metal-only changes
==================================

Both levels carry groups of spare cells, placed before routing, so that a
later change of the logic can be made in the metal layers alone. Every group
holds the same 27 cells, all RVT:

.. list-table:: One spare group
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Count
     - Use
   * - ``INVx2``
     - 4
     - inversion, select of a multiplexer
   * - ``BUFx2``, ``HB2xp67``
     - 2, 1
     - repeater, hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - two-input logic
   * - ``NAND3x1``, ``NOR3x1``, ``AND2x2``, ``OR2x2``
     - 1 each
     - decodes and enables
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - complex gates
   * - ``AO22x1``
     - 2
     - two-input multiplexer with an inverter on its select, since the
       library has no multiplexer cell
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - parity and compare
   * - ``SDFHx1``
     - 3
     - registers, already on the clock tree and in a scan chain
   * - ``TIELOx1``
     - 1
     - holds every spare input low

Spare cells are named ``spare_lane_gNN_KIND_N`` in the tile and
``spare_top_gNN_KIND_N`` in the top, and the layout scripts keep every
repair, resize and removal off them. The tile has nine groups on a three by
three grid over its core, and the top has 26 groups in two rows along the
strip at a pitch of 47 um, each lower group that would fall on a
load-buffer SRAM being moved 12 um clear of its side. Each region is held
within a stated distance of the nearest group's centre by ``make
check-floorplan``: 20 um in the tile and 30 um in the strip. A fix that
takes a spare adds up to twice that distance of wire to a path, about
20 ps and 30 ps at SS on M2 and M3, which the repairs' 10 ps setup margin
and the slack of most paths can take.

.. list-table:: Spare groups and their reach (``release_1_3_signoff``)
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Groups and cells
     - Farthest register or cell of each region from a group
   * - Tile
     - 9 groups, 243 cells (32.2 um2), 1.43% of the tile's 17,014 placed cells
       (17,704 routed); a placed utilization of 51.0% and a routed one of 52.4%
       with them
     - multiplier 15.2 um, aligner 16.2 um, adder and LZA 16.4 um, normalizer
       and rounder 16.0 um, control 14.9 um, fill-bus registers 15.8 um
   * - Top
     - 26 groups, 702 cells (92.9 um2), 1.77% of the top's 39,656 placed cells
       (41,903 routed); a placed strip utilization of 26.3% with them
     - feeders (the cells that drive the tiles' operand pins) 25.0 um,
       load-buffer control 27.3 um, binary128 back end 26.5 um, control
       registers 22.9 um, issue and result registers 27.8 um

A spare flop becomes a working register by metal alone. Its clock pin is on
the tree from the start: in the tile it hangs on the lane's gated clock
behind the lane clock gate, beside the op tracking and one gate level as the
stage registers, and in the top on
the ungated ``core_clk`` below the column tap of its column. The tree was
built with it as a sink, so taking it into use changes no clock net. The
library's scan flop has no reset, and neither does a spare, so a reset is
built as logic on its D input from the nearest net of the synchronized core
reset, as synthesis does for every register with a synchronous reset. Its
scan input and enable are stitched into a chain of its own level at
placement, so a flop taken into use still shifts in its chain at its place.
Only its D input and the wires of its output change. Spares in the top clock
only on ``core_clk``; a change that needs a ``fabric_clk`` register needs a
new layout.

Release 1.2 took 28 spares of five top groups for STATUS bit 1, as a change
of its routed top in the metal layers alone. The bit is part of the RTL since
release 1.3, so every spare of both levels is free again.

Measured figures
================

All figures below come from ``release_1_3_signoff``, the clean run of
``make signoff`` of release 1.3, unless the table names another run. Timing
is with the 5% derates and the extracted layout.

.. list-table:: Clocks, by corner
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - ``core_clk`` insertion, block port to the latest register, with
       derates
     - 341.4 ps
     - 260.0 ps
     - 217.1 ps
     - 595 ps
   * - ``core_clk`` skew across the block, without derates
     - 58.0 ps
     - 45.1 ps
     - 37.9 ps
     - 100 ps
   * - Spread of the eight tile clock pins
     - 6.8 ps
     - 6.3 ps
     - 5.9 ps
     -
   * - Insertion inside a tile, from its clock pin, with derates
     - 158.6 ps
     - 118.2 ps
     - 97.7 ps
     - 350 ps
   * - ``fabric_clk`` insertion with derates, including its delay chain,
       and skew without derates
     - 337.6 and 7.9 ps
     - 258.5 and 5.5 ps
     - 214.6 and 4.3 ps
     -
   * - Worst setup slack in mode ``func``, block and tile
     - +54.3 and +5.9 ps
     - +174.5 and +56.1 ps
     - +223.7 and +82.6 ps
     - 0
   * - Worst hold slack in mode ``func``, block and tile
     - +24.3 and +23.6 ps
     - +15.3 and +14.9 ps
     - +8.0 and +8.2 ps
     - 0
   * - Worst setup slack in mode ``shift``, block and tile
     - +1,054.6 and +1,759.5 ps
     - see the run record
     - see the run record
     - 0

.. list-table:: Other figures
   :header-rows: 1
   :widths: 46 34 20

   * - Figure
     - Value
     - Run
   * - Static drop in the top grid, VDD and VSS
     - 1.41% (9.8 mV at SRAM 0) and 1.57% (11.0 mV at SRAM 7), against
       2.0%
     - ``release_1_3_signoff``
   * - Static drop inside a tile, VDD and VSS
     - 0.27%, against 1.0%
     - ``release_1_3_signoff``
   * - Power at TT on the testbench's workload run
     - 164.7 mW for the block, with 8.52 mW for each tile, 25.6 mW for the
       strip's own logic and about 8.9 mW for each SRAM (5.9 mW from its
       typical view and the 3 mW taken for the drop analysis), an estimate
     - ``release_1_3_signoff``
   * - Clock slew, block, as sign-off reports it
     - 41.6 ps, against 60 ps
     - ``release_1_3_signoff``
   * - Port registers from their mean arrival at SS, block
     - 29.5 ps, against the 30 ps tolerance
     - ``release_1_3_signoff``
   * - Tile views against flat timing, SS and FF, both modes
     - within 2.6 ps on every path through a tile port, against 10 ps
     - ``release_1_3_signoff`` (final top)
   * - Tile port budgets over the top's need at SS
     - 91.9 ps or more in every port group (``fill_out_valid``, lane 7),
       against 25 ps
     - ``release_1_3_signoff``
   * - Flops per chain, tile chains, with the 27 spare flops
     - 551 or 552
     - ``release_1_3_signoff``
   * - Flops per chain, top core chains, with the 78 spare flops
     - 824 or 825
     - ``release_1_3_signoff``
   * - Flops in the top fabric chain
     - 73
     - ``release_1_3_signoff``
   * - Placed cells after routing, without taps and fill
     - 183,535 (8 x 17,704 in the tiles and 41,903 in the top), of which
       2,646 are spare cells
     - ``release_1_3_signoff``


Open items
==========

The misses and open findings below are listed with their state at sign-off.
The current state is kept in the run table and in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Item
     - State
     - Reference
   * - Strip utilization
     - 26.3% against the specification's 54% (26.0% without the spare
       cells), a listed miss of the floorplan check in ``signoff/pending``.
       The SRAM height and the routing above the SRAMs set the strip's
       height; a strip one macro high would still be only 43.3% full.
     - Specification, section "Strip utilization"
   * - Placed cells
     - 183,535 with 2,646 spare cells against the requirements' 220,000. No
       logic is added to reach a size.
     - Specification, section "Sizing"
   * - SRAM figures
     - Timing through the SRAMs and drop at their pins rest on a typical
       view and on 3 mW per SRAM, and are estimates. The top's VSS drop
       leaves 3.0 mV of its 2.0% share at SRAM 7.
     - Specification, section "Power"
   * - DRC markers in the top
     - 202,517 markers in rules that stock blocks also break were not judged
       (202,777 in release 1.2).
     - ``release_1_3_signoff``
