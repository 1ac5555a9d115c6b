==============================
Mantid-FMA pipe specification
==============================

The Mantid-FMA pipe (``fma_pipe``) is a 512-bit SIMD fused multiply-add unit
for a scientific-computing server processor. Each of the 64 cores holds two
pipes, so a die carries 128. A pipe accepts one vector op per core clock,
either eight binary64 fused multiply-adds or one binary128 fused multiply-add,
and returns its result nine cycles later. In the core, the vector register
file lies to the south of the pipe, the L2 to the west and the load-store unit
to the east. The pipe also carries the L2 fill bus from west to east, one
register stage per lane.

The pipe is built on ASAP7 for 1.06 GHz at the slow corner (SS, 0.63 V,
100 °C). The requirements plan about 220,000 placed cells, and the design as
routed has 179,099 (see `Sizing`_). It is hardened as two levels. The
lane tile ``fma_lane`` is one hardened block placed eight times
(``u_lane0`` to ``u_lane7``) in a row along the north side. The top
``fma_pipe`` holds the operand feeders, the load-operand buffer with its eight
SRAMs, the binary128 back end, the result stage and the control registers, in
a strip south of the row.

The requirements are those of the document titled "Mantid-FMA partition
hand-off". The binary128 product split and the two-path adder follow "Design
of Quadruple Precision Floating-point Fused Multiply-Add Unit Based on SIMD
Device", sections 3.2, 3.3.1 and 3.3.2. Ports, encodings, register map and
all behaviour seen at the ports are given in the Mantid-FMA pipe interface,
and are not repeated here.

Measured figures name the run that gave them, by its name in the project's
run table, by its testbench run or by its make target. Both levels are
routed on the frozen RTL with the one later change given under `RTL
freeze`_, and both passed sign-off in ``release_1_1_signoff``. Timing through the SRAMs rests on
their typical-only view and is an estimate. The derivations in
`Plan derivation`_ and the clock plan are the plan's estimates, kept beside
the measured figures that replace them.


Targets
=======

The design counts as signed off when one ``make signoff`` from a clean
checkout gives SIGNOFF PASS at every level and the project's own checks pass.
A target that is missed stays listed in ``signoff/pending`` with its figure and
cause, and ``make signoff`` names every such row at its end.

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - Item
     - Target
     - Measured (run)
   * - Core clock at SS, 5% OCV
     - 943 ps (1.06 GHz), repaired to 10 ps of setup margin
     - Tile setup +13.0 ps and top setup +25.8 ps at sign-off
       (``release_1_3_signoff``). The top's worst paths end at the load
       buffer's write registers and the SRAMs' read enables; the tile's
       begin at its ``in_rm`` and ``in_add_off`` pins.
   * - Fabric clock
     - 2.5 ns (400 MHz)
     - Met at sign-off in every corner (``release_1_3_signoff``)
   * - Setup uncertainty, core and fabric
     - 30 ps and 60 ps
     - (constraint)
   * - Hold uncertainty
     - 8 ps, met at SS and FF
     - Tile hold +21.4 ps at SS and +9.6 ps at FF, top +25.5 ps at SS and
       +4.9 ps at FF, at sign-off (``release_1_3_signoff``)
   * - Issue-to-result latency, binary64
     - at most 9 cycles
     - 9 (``test=workload``)
   * - Issue-to-result latency, binary128
     - at most 11 cycles (9 in the design)
     - 9 (``test=workload``)
   * - Throughput
     - one vector op per cycle, any mix
     - 1 op per cycle in binary64 and in binary128 (``test=workload``)
   * - Fill bus, west to east
     - exactly 8 cycles
     - 8 (``test=workload``)
   * - Power at TT on the workload
     - tile at most 9.52 mW, the strip's own logic at most 30.90 mW
       (both 10% below release 1.2)
     - Tile 8.52 mW, strip's own logic 25.61 mW, block 164.7 mW
       (``release_1_3_signoff``)
   * - Clock insertion delay
     - 350 ps in a tile, 595 ps from the block port
     - Tile 164.7 ps and block 393.9 ps at SS, late with derates
       (``make lane-clock`` and ``make top-clock`` in ``release_1_3_signoff``)
   * - Clock skew across the block
     - 100 ps
     - Tile 16.4 ps and block 88.6 ps at SS (``release_1_3_signoff``)
   * - Tile utilization
     - 52%
     - 51.0% placed and 52.4% routed (``make check-floorplan`` and sign-off
       in ``release_1_3_signoff``)
   * - Strip utilization (top logic and SRAMs)
     - 54%
     - 26.3%, listed miss; 43.3% in a strip one macro high, the bound
       (``make check-floorplan`` in ``release_1_3_signoff``)
   * - SLVT share, tile and top
     - at most 35% of cells
     - Tile 6.4% and top 8.4%, both routed (``make check-vt`` in
       ``release_1_3_signoff``)
   * - Static IR drop
     - 3% per rail in total (1% tile, 2% top, 1.8% held at the top)
     - Tile 0.27% and top 1.57%, the worse rail of each, at sign-off
       (``release_1_3_signoff``)
   * - Tile models against flat timing
     - within 10 ps on every path through a tile port
     - Within 2.6 ps at SS and FF in both modes on the final top, over
       14,532 pin checks in mode ``func`` and 14,548 in mode ``shift``
       (``make check-flat`` in ``release_1_3_signoff``)
   * - Fill-bus bits
     - leave on the layer and track on which they enter
     - 0 of 289 off track, tile and block (``make check-floorplan`` in
       ``release_1_3_signoff``)
   * - Placed cells
     - about 220,000
     - 183,535 with spare cells (8 x 17,704 tile cells and 41,903 top
       cells, routed, in ``release_1_3_signoff``), short of the target

Port budgets of the block are listed in the interface. The strip utilization
misses its target for the reason given under `Strip utilization`_, and is
listed in ``signoff/pending``. Every other target that the project's own
checks measure is met: the views against flat timing in both modes (see `Tile
timing views`_) and the margins of the tile's port budgets (see `Tile port
budgets`_), which release 1.0 had missed.


Function
========

The pipe implements IEEE 754 binary64 and binary128 fused multiply-add with a
single rounding in four rounding modes chosen per op. The ops are FMADD,
FMSUB, FNMADD, FNMSUB, FMUL and FADD. FMUL and FADD are fused multiply-adds
with a constant operand: FADD multiplies a by 1.0, and FMUL suppresses the
addend so that an exact zero keeps the product's sign. Subnormals are handled
in hardware on input and output, tininess is detected after rounding, NaN
results are canonical and quiet, and each lane reports invalid, overflow,
underflow and inexact. Results are bit-exact against the reference model.

A binary64 op runs on up to eight lanes, selected by the lane mask and by the
lane disable register. A binary128 op runs on lanes 0 to 3, which compute the
four 57 x 57 partial products of its significand product, and the back end in
the top completes it. At most one operand of an op is read from the
load-operand buffer, where the load-store unit parks memory operands until
issue.

Lane disable is a yield setting. A disabled lane behaves as masked, and an op
that names a disabled lane sets a sticky status bit. A binary128 op is
disabled as a whole when any of lanes 0 to 3 is disabled.

The two remaining op codes, 6 and 7, are reserved and run as FMADD. Such an
op also sets a second sticky status bit, RESERVED_OP, whatever its format and
lanes.


Pipeline
========

Edge E1 is the first rising edge of ``core_clk`` after the issue cycle. Both
formats complete at E9 into one shared result register.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Edge
     - binary64
     - binary128
   * - E1 (top)
     - Issue register. The SRAM registers the read address. Lane disable is
       sampled with the op.
     - Same
   * - E2 (lane input)
     - The feeders steer memory and issue operands. The lanes register them.
     - Lanes 0 to 3 register 57-bit significand halves. The back end
       registers the operands and exponents.
   * - E3 (lane 1)
     - Booth recoding and first compression. Exponent difference and addend
       alignment.
     - Lanes compress. The back end computes the alignment amount.
   * - E4 (lane 2)
     - Compression to carry-save, 3:2 with the aligned addend.
     - Lanes compress. The back end aligns the addend over 342 bits.
   * - E5 (lane 3)
     - Two-path add and leading-zero anticipation.
     - Each lane resolves its 114-bit product (``pp_data``).
   * - E6 (lane 4, back end 1)
     - Add select, normalization amount.
     - Merge of four products with the aligned addend (4:2), seven segment
       adders for carry-in 0 and 1, leading-zero anticipation string.
   * - E7 (lane 5, back end 2)
     - Normalization shift and correction.
     - Segment carry select, magnitude select without recomplement,
       leading-zero count.
   * - E8 (lane 6, back end 3)
     - Rounding, flags and pack into the lane output register.
     - Normalization shift, sticky.
   * - E9 (top)
     - Result register, ``res_`` ports.
     - Correction, rounding, flags and pack into the same result register.

Latency of the two formats
--------------------------

binary64 sits on its bound of nine cycles. binary128 is allowed eleven, but
it cannot use them. With one result register and no backpressure, a binary128
op issued in cycle t and completing at E11 would meet a binary64 op issued in
cycle t+2 at its E9, in the same cycle t+11. One of the two results would be
lost, and avoiding that would need an issue rule that the scheduler does not
have, a second result port, or a longer binary64 path, which its bound
forbids. binary128 therefore completes at E9 as well, and any mix of formats
runs at one op per cycle. The binary128 cut follows the seven-stage unit of
the reference document (section 3.2), E3 to E9, with the issue and lane-input
stages in front of it.

No stage may be added to either path. A stage on the binary64 path breaks its
bound, and a stage on the binary128 path alone brings back the collision
above. The core's scheduler also wakes dependent ops on these latencies. A
path that is too long is fixed by moving logic between stages.

The critical stages are expected to be the lane multiplier (E3 and E4) and the
back end's E6, where four products leave the tiles and enter a 342-bit merge
and add.


Units
=====

Lane tile
---------

The tile is a binary64 FMA datapath built for 57-bit significands. It contains
a 57 x 57 unsigned significand multiplier with radix-4 Booth recoding, an
addend aligner, a two-path adder with leading-zero anticipation, a normalizer
and a rounder. Subnormal inputs are normalized through the alignment and
leading-zero logic rather than trapped, and the rounder applies tininess
after rounding and the canonical NaN.

In binary128 mode (``in_fp128``) the lane multiplies the two 57-bit halves it
is given as unsigned integers, with no addend, and its E5 adder resolves the
carry-save product into 114 bits, which leave the tile on ``pp_data``. The
stages after E5 are idle for such an op.

The datapath clock is gated by one clock-gate cell at the root of the lane's
tree. The gate is enabled while an op for the lane arrives, while any stage
holds one, and during a core reset, so that the lane's control registers
clear. A lane that is idle or newly disabled stops only once it is empty.

Each tile also carries one register stage of the 289-bit fill bus on the
ungated clock, because a lane disabled for yield must still pass the bus.
Only control registers (stage valid bits and the fill valid bit) are reset.

Operand feeders
---------------

The feeders are combinational logic between E1 and E2. For each operand they
select the issue register or the SRAM read data, as ``iss_mem_sel`` says.
They form FMSUB, FNMADD and FNMSUB by flipping the sign of c, of a, or of
both, substitute 1.0 for b in FADD, and set ``in_add_off`` for FMUL. They
also gate each lane's ``in_valid`` with the lane's active bit.

For a binary128 op the feeders unpack the significands of a and b into
57-bit halves for lanes 0 to 3. The significand is the 112-bit fraction with
the hidden bit (1 unless the exponent field is 0, where the exponent is taken
as 1), 113 bits in all. The low half is bits [56:0] and the high half is bits
[112:57], 56 bits zero-extended to 57.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lane
     - ``in_a[56:0]``
     - ``in_b[56:0]``
     - Product weight
   * - 0
     - AL
     - BL
     - 2\ :sup:`0`
   * - 1
     - AL
     - BH
     - 2\ :sup:`57`
   * - 2
     - AH
     - BL
     - 2\ :sup:`57`
   * - 3
     - AH
     - BH
     - 2\ :sup:`114`

The back end receives the whole binary128 operands after the sign flips and
the FADD constant.

Load-operand buffer
-------------------

The buffer holds 64 entries of 512 bits in eight ``fakeregfile_64x64``
macros, two-clock 1R1W SRAMs of 64 words of 64 bits with a bit mask. Macro k
holds bits [64k+63:64k] of each entry, so it sits under lane k and feeds it
directly. Each macro is instantiated through the wrapper ``lbuf_ram``, which
derives both macro clocks from ``core_clk``: the read clock directly and the
write clock inverted.

The read address comes from ``iss_mem_entry`` and is registered inside the
macros at E1. The read data leaves the macro about 218 ps after the edge (the
macro's typical view) and passes through the feeders to the lanes at E2.

The load-write bus is registered at E1 beside the east edge, driven west to a
register in each column at E2, where the byte mask is expanded to the
macro's bit mask, and written at the falling edge after E2. Reads therefore
happen at rising edges and writes at falling edges, and a read and a write
do not act on the same edge. The macro's Liberty view gives no order between
its two clocks, so this separation is what makes the read-before-write rule
hold in silicon and not only in the model. The write path from the column
register to the macro has half a period, about 470 ps less the macro's 50 ps
setup. A write accepted in cycle t is written in the middle of cycle t+2,
before the read address of an op issued in cycle t+2 is registered, which
gives the visibility rule of the interface.

The PDK's Verilog model of the macro is single-port with other pin names, and
it ORs each write into the old word. The project uses a model of its own on the
Liberty pins (``tb/fakeregfile_64x64.sv``), with a bit-masked replace on
``wclk`` and a registered read on ``rclk``, and names it in each macro entry
of the sign-off configuration. The macro has a typical timing view only, so
timing through it is derated by 10% and its figures are estimates.

Binary128 back end
------------------

The back end (``fma_b128``) lies in the strip under lanes 0 to 3, where the
four products leave the tiles. It follows the reference document (sections
3.3.1 and 3.3.2).

From E2 to E4 it handles the addend. At E2 it registers the operands and
exponents, at E3 it computes the alignment amount from the exponent
difference, and at E4 it aligns the 113-bit addend significand over a
342-bit window. The window holds the 226-bit product, 115 bits above it for
an addend larger than the product, and one bit of margin (3 x 113 + 3), and
it divides into seven segments of 49 bits, the top one using 48. An
addend shifted past the bottom of the window only contributes to the sticky
bit.

At E6 the four lane products are merged by weight with the aligned addend.
AL.BL (weight 0) and AH.BH (weight 114) do not overlap and form one 228-bit
row, so the merge is a 4:2 compression of that row, the two products of
weight 57 and the addend. The carry-save result goes into seven segment
adders, each computing its sum for carry-in 0 and for carry-in 1, while the
leading-zero anticipation string is formed.

At E7 the segment carries are resolved from the lowest segment up by carry
select, and the magnitude is selected without recomplement. For an effective
subtraction whose final carry-out is 0 the sum is negative and the result is
the bitwise inverse of the carry-in-0 sum, otherwise it is the carry-in-1
sum. The delay is that of one 49-bit adder and six levels of 2:1 selection.
The leading-zero count is taken at E7 as well.

At E8 the sum is normalized by the leading-zero count and the sticky bit is
collected. Between E8 and E9 the one-bit anticipation error is corrected, the
result is rounded, the flags are formed and the result is packed, and the
top's result register captures it at E9.

Result stage
------------

The result register (``pipe_result``) is loaded at E9. For binary64, lane k's
``out_data`` and ``out_flags`` are masked with the lane's active bit for that
op. For binary128 the back end's result goes to bits [127:0] and all other
bits are zero. The valid bit, tag, format and active bits travel from E1 to
E9 in the top's control pipeline, and so does a bit that marks the reserved
codes. The sticky flags and the status bits are ORed into the control
registers at the same E9 edge.

Control
-------

The AHB-Lite slave (``pipe_ctrl_ahb``) runs on ``fabric_clk``. The registers
it reaches (``pipe_ctrl_core``) live in the core domain, because they are
read and written by the pipeline in each cycle. The two sides cross by a
four-phase request and acknowledge handshake. The fabric side holds the
address, direction and write data steady while the request is high, and the
core side returns read data with the acknowledge. Request and acknowledge
pass through two-register synchronizers (``cdc_sync``), and the held data
crosses as a bus that is stable whenever the receiving side samples it.
While the handshake runs, the slave inserts wait states.

Lane disable is sampled once for each op at E1 and travels with it, so a
write to it changes no op already in flight. Lane disable clears only when
both resets are asserted together. The sticky flags and status use a
write-one-to-clear rule in which an event raised at the same edge as its
clear wins.


Floorplan
=========

The block is a rectangle of 609.984 x 117.720 um. The eight tiles, each
71.388 x 71.550 um, sit in one row along the north edge in R0 and lane order
from west to east, at a pitch of 75.456 um. The channels between tiles are
4.068 um, within the specification's 10 um, and the margins of 5.184 um at
the west end and 5.220 um at the east end hold the fill-bus port buffers. The
south strip is 46.080 um high across the whole width. The tile row sits
directly on the strip, with no channel between them. Tiles and macros are
placed on a grid of 0.576 um in x and 0.192 um in y, so that every tile pin
lands on a top-level track.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Item
     - As built
     - Run
   * - Block
     - 609.984 x 117.720 um
     - ``release_1_1_signoff``
   * - Tile
     - 71.388 x 71.550 um, eight in R0, pitch 75.456 um
     - ``release_1_1_signoff``
   * - Channels between tiles
     - 4.068 um
     - ``release_1_1_signoff``
   * - West and east margins
     - 5.184 um and 5.220 um
     - ``release_1_1_signoff``
   * - South strip
     - 609.984 x 46.080 um, macros on the south edge, 18.080 um clear above
       them
     - ``release_1_1_signoff``
   * - Back-end region
     - 96.0 to 211.9 um in x, 14.0 to 45.1 um in y, under lanes 1 and 2
     - ``top_trial_place``
   * - Write-register fences
     - 6 um wide beside each macro's write pins, 6.4 to 26.5 um in y, 79
       registers each
     - ``top_trial_place``

Arrangement
-----------

The strip is arranged by column. Under tile k lie SRAM k, the lane's slice of
issue registers and feeders, and its slice of result registers, with the
matching ``iss_src_*``, ``res_data`` and ``res_flags`` pins directly below on
the south edge. Six macros sit just east of their tile's result pins in R0.
SRAM 1 is placed at the west end of its column in MY and SRAM 2 at the east
end of its column in R0, with their pin edges facing each other.

The binary128 back end is bound to a region between SRAMs 1 and 2, under
lanes 1 and 2, which holds its 2,906 registers and the 12,302 cells that only
they feed or only they drive. Compacting it there avoids about 830 horizontal
wires of its shifters across the macros. The region leaves a band of 14 um
along the south edge for the issue, feeder and result slices of lanes 1 and
2, and a column of 6 um beside each of the two macros.

Each macro's 79 write registers (data, byte mask, entry and write enable) are
fenced in an area 6 um wide beside the part of its pin edge that the write
pins take, because they feed the macro at the falling edge, half a cycle after
they are loaded. The read-data pins below them stay open to their loads. The
load-write register sits at the east end, and the control block and the
clock and reset pins near the centre of the south edge.

Pins
----

The tile's 390 south-edge pins are on M5, grouped as operands, controls,
result, partial product, clock and test. The 289 fill-bus bits enter on the
west edge and leave on the east edge on the same M6 track, at y from
14.67 um to 56.91 um, on every second free track clear of the M6 straps
(``lane_trial_place``).

All 3,482 signal ports of the block are placed by script. Each lane's
``iss_src_*``, ``res_data``, ``res_flags`` and scan pins are on M5 under the
tile's own matching pins. The control, clock, reset and test pins are at the
centre of the south edge, with ``core_clk`` on M7 in the middle. The 583
``ldw_`` pins are on M4 and M6 on the strip's part of the east edge, because
tile 7 occupies the rest. Each ``fill_in_`` and ``fill_out_`` pin is on the
layer and track of the same pin of tile 0 and tile 7, and the top joins
neighbouring tiles with straight wires across the channels. The top adds no
register on the bus. The floorplan check found no pin off its side and no
fill-bus bit off its track (``make check-floorplan`` in ``release_1_1_signoff``).

Strip height
------------

The SRAM height and the horizontal routing past the SRAMs set the strip, not
the utilization. A strip at 54% would be 12 um high, less than the 28 um of
one macro, and the macros are placed in R0 or MY only, with their pin edge
facing the column's logic, so they cannot be laid on their side. Over a macro,
M1 to M4 are blocked and M5 and M7 run vertically, so M6 is the only
horizontal layer free. The load-write bus alone needs 511 wires past SRAM 7
(7 x (64 data + 8 mask) + 6 entry + 1 valid), and a 28 um macro offers
about 437 M6 tracks before power straps and the router's capacity
adjustment. The plan therefore added a band of 10 um clear of macros, for a
strip of 38 um.

The trial global route overflowed at 38 um. With the back end's region
between SRAMs 1 and 2 at 71% use, about 600 wires from column 0 to the back
end (its operands and lane 0's product, its results back to column 0, lane
1's binary128 operand halves and the load-write bus to columns 0 and 1) had
to pass SRAM 1 over M6 or through the band above it. The strip was raised in
steps on the same RTL and tile views:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Strip (um)
     - Region use
     - Overflow (gcell edges)
     - WNS after global route (ps)
   * - 38.016
     - 71%
     - 7,561
     - -208.9
   * - 42.048
     - 67%
     - 1,328
     - -134.5
   * - 46.080
     - 59%
     - 451
     - -88.1

At 46 um the write fences along the write pins, the 14 um band and the 6 um
column beside each macro brought the overflow to 41 to 56 over three
placement seeds. On the RTL of the record the layout tool's global route leaves 53
gcell edges, all horizontal and none over by more than one track, and
OpenROAD's global route of the same placement leaves none
(``top_trial_place``). The block stays within the plan's 118 um height,
because the tile came out 4.5 um lower than planned.

The tile and block outlines are fixed figures since RTL freeze: the tile's
floorplan takes a die of 71.388 x 71.550 um and stops if the netlist no
longer fits it, the block of 609.984 x 117.720 um follows from the tile, and
``make check-floorplan`` compares both with these figures (design review,
finding 11).

Strip utilization
-----------------

The strip's utilization is 25.9% (5,420.7 um\ :sup:`2` of placed cells and
1,872.6 um\ :sup:`2` of macros in 609.984 x 46.080 um), against the
specification's 54% (``make check-floorplan`` in ``release_1_1_signoff``). It
is a listed miss. Its cause is the SRAM height plus the band of routing above
the macros, which the top's cell area cannot fill, and the strip was raised
from 38 to 46 um to route the back end's region.

The bound of the figure while the macros set the strip's height is the
utilization of the same cells and macros in a strip only one macro high, 28
um with no band for the buses: 42.7%, still short of 54%, which the
floorplan check prints beside the figure. The target cannot be met with these
macros under the tiles, so the row in ``signoff/pending`` stays while their
height rules the strip.

Plan derivation
---------------

The plan sized the floorplan from the cell counts in the requirements
(25,000 cells per tile and 19,000 of the top's own) and from about
0.12 um\ :sup:`2` per placed ASAP7 cell. These figures are estimates, and the
table under `Measured figures`_ replaces them.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Derivation
     - Estimate
   * - Tile cell area
     - 25,000 x 0.12 um\ :sup:`2`
     - 3,000 um\ :sup:`2`
   * - Tile area at 52%
     - 3,000 / 0.52
     - 5,770 um\ :sup:`2`
   * - Tile size, near square
     - square root of 5,770
     - 76 x 76 um
   * - Row length
     - 8 x 76 + 7 channels x 4 + 2 margins x 5
     - 646 um
   * - Top cell area
     - 19,000 x 0.12 um\ :sup:`2`
     - 2,280 um\ :sup:`2`
   * - SRAM area
     - 8 x 8.36 x 28 um
     - 1,873 um\ :sup:`2`
   * - Strip height at 54%
     - (2,280 + 1,873) / 0.54 / 646
     - 12 um
   * - Strip height for the SRAMs
     - 28 um macro + 10 um clear band
     - 38 um
   * - Strip utilization at 38 um
     - (2,280 + 1,873) / (646 x 38)
     - 17%
   * - Block
     - 646 um x (76 + 4 channel + 38)
     - 646 x 118 um

Measured figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 20 24 22

   * - Item
     - Estimate
     - Measured
     - Run
   * - Lane cells, synthesized
     - 25,000
     - 15,156 (first RTL), 14,999 (signed-off RTL)
     - ``lane_trial_place``, ``release_1_1_signoff``
   * - Lane cells, placed
     - 27,000
     - 16,893
     - ``lane_trial_place``
   * - Growth from synthesis to placement
     - 8%
     - 11.5%
     - ``lane_trial_place``
   * - Lane cells, routed
     -
     - 17,538
     - ``release_1_1_signoff``
   * - Tile size
     - 76 x 76 um
     - 71.388 x 71.550 um
     - ``release_1_1_signoff``
   * - Tile utilization
     - 52%
     - 50.3% placed, 51.8% after tree and hold buffers (7% allowance)
       in the trial, 50.3% placed and 51.7% routed in the signed-off tile
     - ``lane_trial_place``, ``release_1_1_signoff``
   * - Top cells, synthesized
     - 19,000
     - 25,076 (trial), 25,067 (signed-off RTL)
     - ``top_trial_place``, ``release_1_1_signoff``
   * - Top cells, placed
     - 19,000
     - 39,001
     - ``top_trial_place``
   * - Top cells, routed
     -
     - 38,795
     - ``release_1_1_signoff``
   * - Strip height
     - 38 um
     - 46.080 um
     - ``top_trial_place``
   * - Strip utilization
     - 17%
     - 25.9% (listed miss)
     - ``release_1_1_signoff``
   * - Global-route overflow
     - none
     - 53 gcell edges in the layout tool's route, none in OpenROAD's
     - ``top_trial_place``
   * - Block size
     - 646 x 118 um
     - 609.984 x 117.720 um
     - ``release_1_1_signoff``

The top has about twice the plan's 19,000 cells. Placement added about
10,800 buffers and sized cells on the long feeder, result and load-write nets,
then 2,982 port buffers and 112 repair buffers, and the back end alone takes
about 2,500 um\ :sup:`2` after placement.


Clocking
========

``core_clk`` enters on the south edge at the centre. The top carries it on a
balanced trunk on M7 to the eight tile clock pins (south edge, tile centre)
and to the column groups of top registers and SRAM clock pins, which hang on
the register tree. Each tile has nine clock-gate cells at its root: the
lane's own gate, which clocks the op tracking while any op is in flight, and
one for each pipeline stage (E2 to E8, E5 split in two), which opens only at
the edge where that stage takes an op. The stages that only a binary64 result
needs (the E5 side registers to E8) skip binary128 ops. The fill-bus registers
sit on an ungated branch of the same tile tree. In the strip, the issue
source registers and the result registers are gated by column, the binary128
back end by stage and the load buffer's write registers by the write in
flight (see Power saving). Each strip gate hangs beside its column's tap, on
the tap's input.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 40

   * - Segment
     - Plan
     - Target
     - Measured (run)
   * - Block port to tile clock pin (trunk)
     - 230 ps
     -
     - 162.8 to 170.1 ps late at SS (``release_1_1_signoff``)
   * - Tile clock pin to tile registers
     - 300 ps
     - 350 ps
     - 158.3 ps late with derates, 142.8 ps mean, at SS (``release_1_1_signoff``)
   * - Block port to any register
     - 530 ps
     - 595 ps
     - 338.0 ps late with derates at SS, at the read clock of SRAM 4
       (``release_1_1_signoff``)
   * - Skew inside a tile
     -
     -
     - 15.9 ps at SS without derates, 30.2 ps with them (``release_1_1_signoff``)
   * - Skew across the block
     -
     - 100 ps
     - 55.6 ps at SS without derates (``release_1_1_signoff``)
   * - Tile clock pins against each other
     - 20 ps
     -
     - 7.3 ps at SS (``release_1_1_signoff``)

The tile's tree has 63 SLVT buffers and is built below the clock gate and on
the ungated branch together, with a skew limit of 20 ps. Its figures come from
``make lane-clock`` on the extracted tile. At TT the tile's insertion is
115.3 ps late and 104.5 ps mean, and at FF 94.6 ps late and 84.1 ps mean
(``release_1_1_signoff``). The top's figures come from ``make top-clock``, flat
with the routed tile in all eight instances.

The top registers are balanced to the same arrival as the tile registers,
about 530 ps in the plan and about 283 ps at SS as built, so the port budgets of
the block and of the tiles count from one clock arrival. The interface states
that arrival at each corner as the reference edge of the port budgets. The SRAM clocks hang on the register tree at the same
arrival.

The tile clock pins are matched within 20 ps because of the fill bus. The
path between fill-bus registers of neighbouring tiles has no logic, only a
clock-to-output delay, about 80 um of wire and the input buffer, so its hold
margin at the fast corner is a few tens of picoseconds. Since the tiles are
identical, the clock arrives at the two registers through the same tile tree,
and the only systematic difference is the arrival at the two tile pins. That
difference adds directly to the hold requirement, together with the 8 ps
hold uncertainty and the OCV spread of the non-common clock path. The
remainder of the 100 ps skew budget is left to the top registers.

``fabric_clk`` has a small separate tree at the control block, which sits
near the centre of the south edge. Its registers are few (the AHB-Lite slave
and the synchronizers of the core-domain signals). A chain of delay buffers
ahead of the tree (twelve in ``release_1_1_signoff``) clocks them with the
core-side control registers, as mode ``shift`` needs (see `Scan`_). Its
insertion is therefore 319.6 ps late with derates at SS, and its skew 7.8 ps
without them (``make top-clock`` in ``release_1_1_signoff``).


Resets
======

Each reset is synchronized in its own domain by the wrapper ``rst_sync``
(two registers, asynchronous assertion, synchronous release), which
``test_mode`` bypasses and which is kept out of the scan chains. The bypass is
a placed AO21 cell (``test_mode`` and the reset port into the AND term,
the second register into the OR input). It equals a multiplexer because the
second register is cleared whenever the reset port is low, and with
``test_mode`` at 0 the reset port has no path to the synchronized reset. All
other registers reset synchronously from the synchronized reset, and only
control registers are reset.

A core reset alone stops the pipe. The issue, load-write and fill inputs are
ignored, ops and fill beats in flight are dropped, ``res_valid`` and
``fill_out_valid`` are low, and the sticky flags and status clear. The lane
clock gates are held open so that the lanes' control registers clear. The
load buffer keeps its content and lane disable keeps its value. The fabric
side stays in operation and answers accesses to the core-domain registers
with an ERROR response. Since the release edge depends on where the
asynchronous rise of ``core_rst_n`` falls, the output ``core_ready``, a
register on ``core_clk`` reset like the others, shows the senders when the
inputs are accepted. It is 0 from the first edge after ``core_rst_n`` falls
and rises with the first edge that accepts inputs (R+2 in the interface
document's terms).

A fabric reset alone leaves the pipe running with its registers intact. An
AHB access in progress is abandoned, and the slave shows ready and OKAY while
the fabric side is in reset. A master released by the same reset may sample
its first address phase up to two ``fabric_clk`` edges before the slave's
registers act. That address phase is captured by two registers without reset,
which load the address-phase decode at every edge while the slave is held in
reset and pass it to the slave at its release, and its data phase is held
with wait states until then, so that the first transfer after a fabric reset
is served and not answered OKAY with no effect. They need no reset because an
AHB-Lite master drives IDLE during reset, so they hold 0 after the first two
edges of any reset. Besides the synchronizers, they and the register that
returns the synchronized core reset to the core side are the only control
registers without one; that register follows the synchronizer through a
fabric reset too.

Each side of the control handshake is also cleared by the other side's reset,
synchronized into the receiving clock, so that a reset of one side alone cannot
leave the handshake out of step. The core side serves no request while it sees
either reset. A request that the slave raised before it saw a core reset can
reach the core side after a short reset has ended, so from the first edge of a
core reset the core side serves nothing until the slave shows that it has seen
the reset. The slave returns its synchronized core reset, one register behind
its synchronizer, which rises at the edge at which it drops any request in
progress with ERROR, and the core side takes it through a two-register
synchronizer of its own. This relies on the minimum time for which the
interface has ``core_rst_n`` stay high after a release, so that the returned
reset of one core reset has fallen at the core side before the next one is
asserted. A request that the slave raises after it has seen the
release is served, also where the core side leaves its reset later. Read data
are therefore loaded only by a served request and held until the next one.

Lane disable is cleared only when both resets are asserted together, which is
the power-on case. A core reset alone must not clear it, because the lane
would then run for the cycles before firmware rewrote it, on faulty
hardware. The cycle-level rules (the first accepted edge R+2, the ERROR
window after a core reset, and the minimum pulse widths) are in the
interface.


Scan
====

Scan is full. The ASAP7 scan flop ``SDFHx1`` has only an inverting output
and no reset, so the chains invert at each flop and the resets stay
synchronous. A chain holds one clock domain and at most about 1,000 flops.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Level
     - Chains
     - Flops (plan)
     - Per chain (measured)
     - Run
   * - Lane tile, ``core_clk``
     - 4
     - 3,800
     - 543 or 544
     - ``release_1_1_signoff``
   * - Top, ``core_clk``
     - 8
     - 6,500
     - 811 or 812
     - ``release_1_1_signoff``
   * - Top, ``fabric_clk``
     - 1
     - 100
     - 73
     - ``release_1_1_signoff``

The chain lengths come from the floorplan check on the placed top and on the
tile's placed database, which found no scan flop outside a chain and no
synchronizer stage in one. The scan shift simulation (``make check-scan``)
found the same lengths on all 41 chains, on the placed top's netlist with
the routed tile. The top's core registers are mostly the issue
register (1,566 bits), the two load-write registers (about 1,200 bits), the
result register (552 bits) and the back end's pipeline. Each tile has four
chain ports, connected to the block's ``scan_in`` and ``scan_out`` as the
interface lists.

Clock gates are ``ICGx1`` cells behind the wrapper ``clk_gate``, with the
test enable driven by ``scan_en``, so that the gated registers shift. The
platform's default do-not-use list bars the ``SDF*`` and ``ICG*`` cells, and
the flow lifts that bar for the cells it needs. In mode ``func`` both are
held at 0 at the tile and the top. In mode ``shift`` both clocks run at 200
MHz (5 ns) from one tester source, ``test_mode`` is held at 1 by case
analysis and ``scan_en`` is free, so that shift paths, capture paths and the
enable's own paths are all timed at the test clock. ``scan_en`` and the scan
ports have a budget of 2.0 ns at the block and 2.2 ns at the tile. The reset
ports have the block's 2.0 ns in that mode too: ``test_mode`` passes each of
them past its synchronizer to the registers of its domain, so each is an
input of its own clock, with setup and hold at the registers and the tiles'
``core_rst_sync_n`` and recovery and removal at the synchronizers' own
registers. Mode ``func`` keeps the asynchronous reset's bound of one core
period with no hold check. The tile
views carry arcs from ``scan_en``, so at the top its paths end at timed tile
pins. Stuck-at capture needs the fall of ``scan_en`` at every scan flop's
select and every clock gate's test enable within one test cycle, which these
checks cover (finding 14 of the design review).

Both layout flows repair in mode ``shift`` as well. The tile frees
``scan_en`` for a second limit and hold repair after global routing. The top
repairs the routed block once more under the constraints of mode ``shift``
before fill, which also repairs the hold of the reset ports into the other
domain's reset synchronizer (-130.5 ps at SS before that stage in
``release_1_1_signoff``) and their removal at the synchronizers. Each level buffers the ``scan_en`` port, which the port buffering
skips because mode ``func`` holds it. In mode ``shift`` the two clocks are
timed as one, so the fabric clock's tree gets a chain of buffers ahead of its
root, added at the clock tree stage until the fabric registers' mean arrival
is within half a buffer of that of the core-side control registers at SS.
Without it 73 paths from the fabric to the core control registers missed
hold by up to 170 ps in that mode.


Power
=====

Tile signals use M1 to M6, and top signals M1 to M7. M8 and M9 carry power.
Each tile has M1 and M2 rails with M5 and M6 straps and its power pins on M6
(13 straps of each net). The top has M1 and M2 rails, M5 straps, M6 straps at
the pitch and phase of the tile's own M6 straps, M7 straps, and an M8 and M9
mesh. The tiles connect from M7 to their M6 power pins. Each SRAM has a grid
of its own over it, with M5 straps that meet its M4 supply pins, M6 straps,
and M7 straps joined to M8, because each macro draws about thirty times the
strip's power density.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Width
     - Pitch
   * - M5 (top)
     - 0.12 um
     - 2.7 um
   * - M5 over the SRAMs
     - 0.12 um
     - 1.08 um
   * - M6 (top)
     - 0.288 um
     - 5.4 um
   * - M6 over the SRAMs
     - 0.288 um
     - 2.16 um
   * - M7 (top)
     - 0.544 um
     - 10.8 um
   * - M7 over the SRAMs
     - 0.544 um
     - 2.16 um
   * - M8 (top)
     - 2.0 um
     - one pair every 6.0 um, the first VSS strap on the south edge
   * - M9 (top)
     - 2.0 um
     - one pair every 6.67 um (a sixth of the bump pitch)

The static IR drop of the tile and of the top grid add, so the 3% limit is
shared out: 1.0% inside a tile and 2.0% in the top grid (7 mV and 14 mV at
the nominal 0.7 V). Each SRAM is taken at 3 mW, 24 mW for the eight.

The top grid is fed from a pattern of bumps on M9, not over all straps. The
floorplan writes the feed points as the power sources of the top's drop
analysis (``top_trial_place``).

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Value
     - Run
   * - Bump pattern
     - 15 x 3 bumps on a 40 um grid, VDD and VSS alternating as on a
       checkerboard (VDD where row plus column is even)
     - ``top_trial_place``
   * - Pads
     - 16 um square, the first at (24.992, 18.860) um
     - ``top_trial_place``
   * - Feed points
     - each pad covers two M9 straps of its own net and feeds each at four
       points, 184 for VDD and 176 for VSS
     - ``release_1_1_signoff``
   * - Tile power at TT on the workload
     - 8.52 mW (10.58 mW in release 1.2)
     - ``release_1_3_signoff``
   * - Static IR drop, tile
     - 0.27% on VDD and 0.27% on VSS, against the 1.0% share
     - ``release_1_3_signoff``
   * - Block power at TT on the workload
     - 164.7 mW, the eight tiles and SRAMs included (189.9 mW in release 1.2)
     - ``release_1_3_signoff``
   * - Static IR drop, top
     - 1.44% on VDD (10.1 mV at SRAM 0) and 1.61% on VSS (11.3 mV at SRAM 7),
       against the 2.0% share
     - ``top_drop``

The tile's power comes from the testbench's workload run (``test=workload``)
on the routed tile at TT, and the top counts each tile at that figure. In
the block's power each SRAM counts with about 5.9 mW from its typical view
plus the 3 mW taken for the drop analysis, so that figure is an estimate.
The top's drop is largest at the SRAMs' supply pins, at the two ends of the
strip, where the VSS margin is 2.7 mV. SRAM 0 lies under a VSS pad and SRAM 7
under a VDD pad, so the other net reaches each of them from pads 35 to 45 um
away, and most of the drop builds up in the M8 and M9 mesh on that way. A grid
with one M9 strap a pad and the SRAMs on the core's straps alone read 3.16%
and 4.00% (``top_route``, design review finding 12). With M8 and M9 pairs at
a sixth and a fifth of the bump pitch and the core's M6 straps alone over the
SRAMs, it read 1.64% and 1.94% (``release_1_1_signoff``).


Power saving
============

Registers that have nothing to load are held by clock gates. Each gate is an
ASAP7 ICG cell with ``scan_en`` on its test enable, so that every register
shifts in its chain, and each enable holds a reset term, so that a core reset
flushes every gated register as the ungated design did. A gate opens only at
an edge at which its group takes an op or a write. The lane's own gate
(``gclk``) now clocks only the op tracking and the spare flops.

.. list-table::
   :header-rows: 1
   :widths: 22 12 38 14

   * - Group
     - Registers
     - Loads at the edge where
     - Clock off (workload)
   * - Lane E2 operands (``clock_e2``)
     - 196
     - the lane takes an op (``in_valid``)
     - 41.8%
   * - Lane E3, E4, E5 sum (``clock_e3`` to ``clock_e5``)
     - 609, 357, 165
     - the stage ahead holds an op
     - 41.8%
   * - Lane E5 side, E6, E7, E8 (``clock_e5_narrow`` to ``clock_e8``)
     - 212, 196, 78, 68
     - the stage ahead holds a binary64 op, since a binary128 op ends in the
       lane's E5 sum
     - 59.8%
   * - Issue source columns (``u_issue.column_clock``)
     - 8 x 192
     - an op is issued that a lane of the column takes, or, for binary128,
       columns 0 and 1 when lanes 0 to 3 are enabled
     - 50.8%
   * - Result columns (``u_result.column_clock``)
     - 8 x 68
     - the column takes a result, and once more after it so that it returns
       to zero as before
     - 43.7%
   * - Binary128 back end stages (``u_b128.clock_e3`` to ``clock_e8``)
     - about 2,500
     - the stage ahead holds a binary128 op (E4 and E5 share one gate)
     - 64.0% (58.7% for E4 and E5)
   * - Load-buffer write registers (``u_lbuf.load_clock``,
       ``u_lbuf.column_clock``)
     - 582, 8 x 78
     - a load write is at the port, and one edge later at the columns
     - 47.7%

The shares are those of the bench's workload run (``make bench``,
``test=workload``, 1,035 cycles after the first reset), printed by the stage
gate checker ``tb/fma_pipe_stage_gates.sv``, which checks in every bench run
that each gated clock pulses whenever its group must load and stays low
otherwise. A lane's ``out_data`` and ``out_flags`` now hold between binary64
results and its ``pp_data`` between ops, which ``tb/fma_lane_quiet.sv``
checks at the tile's ports in every run of the block's testbench, and the
lane tile testbench ``fma_lane_tb`` checks on a tile alone, from any start
state once a reset has acted.

The gates are placed in the middle of their registers. In the tile they sit
on the port clock beside the lane's gate. In the strip each hangs on its
column pair's net and gets delay cells ahead of it, as a column tap does,
until its registers' mean arrival is within 8 ps of the tile registers at SS.

The fill-bus stage is not gated. Its valid is high for most of the workload,
and its enable would come from a tile input with only 273 ps left after the
670 ps budget, against a gate clocked ahead of its registers.

Where the power goes
--------------------

The tables below come from sign-off's power check at TT on the workload run, summed by
unit with ``make power-units`` (``scripts/power_units.py``): release 1.2 from
``release_1_2_signoff`` and its parts from ``power_release_1_2``, release 1.3 from
``release_1_3_signoff``. Each combinational cell counts with the units of the registers and
ports that it drives.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - 1.2 (mW)
     - 1.3 (mW)
     - Change
   * - Tile: multiplier and compressor tree
     - 3.79
     - 3.09
     - -18%
   * - Tile: fill-bus stage
     - 1.58
     - 1.50
     - -5%
   * - Tile: normalizer and rounder
     - 1.37
     - 0.84
     - -39%
   * - Tile: adder and LZA
     - 1.29
     - 1.07
     - -17%
   * - Tile: clock tree and gates
     - 1.27
     - 1.07
     - -15%
   * - Tile: operand and pipeline registers
     - 1.00
     - 0.68
     - -32%
   * - Tile: aligner
     - 0.21
     - 0.18
     - -17%
   * - Tile: spare cells and scan chain
     - 0.05
     - 0.08
     - +52%
   * - Tile, total
     - 10.58
     - 8.52
     - -19%
   * - Strip: load-buffer control
     - 9.73
     - 6.80
     - -30%
   * - Strip: binary128 back end
     - 8.63
     - 5.45
     - -37%
   * - Strip: issue registers
     - 5.11
     - 3.94
     - -23%
   * - Strip: clock tree
     - 4.59
     - 4.30
     - -6%
   * - Strip: feeders
     - 2.86
     - 2.26
     - -21%
   * - Strip: result registers
     - 2.19
     - 1.70
     - -23%
   * - Strip: scan, fill pass-through, control, spares
     - 1.22
     - 1.17
     - -4%
   * - Strip, own logic
     - 34.33
     - 25.61
     - -25%
   * - Eight tiles
     - 84.62
     - 68.13
     - -19%
   * - Eight load-buffer SRAMs
     - 70.98
     - 70.99
     - +0%
   * - Block, total
     - 189.93
     - 164.73
     - -13%

With no op (the workload's last 66 cycles, ``power_release_1_2``), release 1.2 spent 2.16 mW
in each tile, mostly in the ungated fill-bus stage (1.60 mW), the operand pins and the
clock tree ahead of the lane's gate, and 28.95 mW in the strip, which had no gate: every
register cost about 1.3 uW for its clock pin alone, the issue and load-write registers
loaded their buses every cycle, and the back end's registers loaded the tiles'
partial-product ports. With the gates, the same part reads 1.86 mW and 11.51 mW.

Leakage is 0.2% of the tile's power and 0.1% of the strip's own logic at TT
(``release_1_2_signoff``: 0.020 mW of 10.58 mW and 0.049 mW of 34.33 mW in
the instance tables), so no threshold-voltage change is worth making for
power. At SS leakage is about seven times the TT figure and still under 2%.

Tile timing views
=================

Each corner's tile Liberty view (SS, TT and FF) is written from the routed,
extracted tile, with the 5% derates in force, in a session that loads one
corner only. With several corners loaded, all views would get the slow
clock-to-output. The SDC for the view has no ``set_driving_cell``, because the
model writer counts the clock port's driving cell into every arc (about 25 ps
on ASAP7).

The views are written from the functional constraints without the case
analysis on ``scan_en``, so that they carry the enable's setup and hold arcs
for mode ``shift`` at the level above.

The model writer counts the derates in the setup, hold, pulse width and
period arcs but leaves them out of the clock-to-output arcs. After each view
is written, the flow therefore times every output once with the derates and
once without them, and scales the delay tables of the output's
clock-to-output arcs by the ratio of the two arrivals, the early arcs by that
of the early arrivals and the late arcs by that of the late ones. In the tile
every cell and wire carries the same factor, so the 950 arcs scale by exactly
0.95 and 1.05. Slew tables and the clock tree path arcs are kept as written.
The early rising arc of ``pp_data[0]`` at the least load reads 216.7, 157.7
and 125.2 ps at SS, TT and FF, and its late arc 256.3, 185.4 and 146.6 ps
(``flat_views``).

Because the views already contain the derates, the top gives the tile
instances a unit derate, with the reason written under ``depth_derates`` in
the top's sign-off configuration, so that the derates are counted once. The
project's flat timing script reads both levels' final netlists and
parasitics, times each path through a tile port flat, and compares it
against the top's timing with the views, with a tolerance of 10 ps. In the
flat design the ideal top clock ends at each tile's clock pin, and the tile's
own wire from that pin to its clock gate and ungated root buffer keeps the
delay and slew that the tile alone gives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top database (``make check-flat``)
     - Worst difference
     - Run
   * - Placed, estimated parasitics, ideal clock
     - 1.7 ps
     - ``flat_views``
   * - Routed trial, extracted parasitics, propagated clock
     - 2.5 ps
     - ``flat_views``
   * - Final, extracted parasitics, propagated clock
     - 5.6 ps in mode ``func``, 12.9 ps in mode ``shift`` (a miss)
     - ``closure_signoff``
   * - Final, reset ports timed as inputs in mode ``shift``
     - 4.7 ps in both modes
     - ``release_1_1_signoff``

The two trial tops hold at SS and FF in both modes, with no pin over the
tolerance. Before the fix the views were up to 19.4 ps optimistic at SS. The
TT view is scaled in the same way but not compared, since the check runs at
SS and FF.

On the final top of ``closure_signoff``, mode ``func`` was within 5.6 ps at
SS and FF. In mode ``shift`` the views gave the tiles' ``core_rst_sync_n`` up
to 12.9 ps (SS, all eight tiles over the tolerance) and 11.4 ps (FF, lanes 5
to 7 over it) more setup slack than flat timing. The path ran from the
``core_rst_n`` port through the test-mode bypass of the reset synchronizer,
which the constraints then bound with ``set_max_delay
-ignore_clock_latency``. A view's setup arc contains the tile's own clock
latency, which that exception could not leave out inside the tile.

The constraints now time each reset port in mode ``shift`` as an input of its
own clock (see `Scan`_), which a view's arcs hold as flat timing does. On the
final top of ``release_1_1_signoff`` every pin of both modes is within 4.7 ps
at SS and FF, with the tolerance and the set of compared pins unchanged.


Block views
===========

The block's abstract and Liberty views are written as the tile's are, one
corner a session, with the tiles timed by their own views of that corner.
The ratio that scales each clock-to-output arc differs by output here. Paths
from the block's own registers scale by 0.95 and 1.05. The fill-bus outputs
and the scan outputs of the tile chains leave a tile, whose view carries its
own derates under the unit derate of the tile instances, so their ratios lie
closer to 1 (0.979 early at ``fill_out_data[5]`` at SS). A single factor of
1.05 would make the block view up to 17.4 ps pessimistic at SS
(``handoff_views``).

The abstract has the signal pins where the floorplan places them, VDD and VSS
on the M8 and M9 straps, to which the chip grid connects, and obstructions
over the whole block on M1 to M7. M8 and M9 carry no signal.

The project's Liberty check times each level's ports from the edge at the
clock port, once on the routed, extracted layout and once on the view, with
no port delays and with the paths between the two clocks cut, and compares
setup, hold and both clock-to-output arcs at every port with a tolerance of
10 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View (``make check-liberty``)
     - Worst difference at SS
     - Worst difference at FF
   * - ``fma_pipe``
     - 1.1 ps (``res_data[62]``)
     - 0.6 ps (``scan_out[32]``)
   * - ``fma_lane``
     - 0.5 ps (``fill_out_data[219]``)
     - 0.3 ps (``scan_out[2]``)

The figures are from ``release_1_1_signoff``, with no arc over the tolerance.


Tile port budgets
=================

The tile's port budgets split each path that crosses a tile pin between the
top and the tile. The table gives the figures of the tile's constraints, as
the tile was built and signed off. A register-to-register path has 913 ps
(943 ps less 30 ps setup uncertainty). Port delays count from the mean clock
arrival at the tile's registers, to which the top's registers are balanced.
For an input, the outside part is the input delay and the inside part runs
from the pin to the register's setup. For an output, the inside part runs
from the clock to the pin and the outside part is the output delay.

.. list-table::
   :header-rows: 1
   :widths: 22 24 11 11 32

   * - Ports
     - Other end
     - Outside
     - Inside
     - Reason
   * - ``in_a``, ``in_b``, ``in_c``, ``in_fp128``, ``in_rm``,
       ``in_add_off``
     - SRAM read at E1 or issue register, through the feeders
     - 750 ps
     - 163 ps
     - The lane registers its operands just behind the pins, so the tile
       needs only the input buffer and its hold delay cells. The rest goes
       to the SRAM's clock-to-output, the feeders and the route from the
       strip.
   * - ``in_valid``, ``core_rst_sync_n``
     - Issue register and reset synchronizer, spread along the row
     - 550 ps
     - 363 ps
     - Both also open the lane's clock gate, whose enable is checked at the
       gate's own clock pin, ahead of the registers, so their budget stays
       below the operands'.
   * - ``out_data``, ``out_flags``
     - Result register and sticky flags at E9, through the mask and format
       select
     - 660 ps
     - 253 ps
     - The route to the strip and the selection into the result register.
       The tile's E8 register drives the pins.
   * - ``pp_data``
     - Back end's E6 logic (4:2 merge, 49-bit segment adders, anticipation
       string)
     - 775 ps
     - 138 ps
     - E6 is the top's critical stage. The tile keeps only the
       clock-to-output and a port inverter of its own behind each QN-only
       register, which also drives the run to the back end.
   * - ``fill_in_*``
     - Fill register of tile k-1, or the block's ``fill_in_`` port for tile 0
     - 670 ps
     - 243 ps
     - The block's budget of 520 ps plus the port buffer and the wire at the
       row's west end
   * - ``fill_out_*``
     - Fill register of tile k+1, or the block's ``fill_out_`` port for tile 7
     - 560 ps
     - 353 ps
     - The block's budget of 425 ps plus the port buffer and the wire at the
       row's east end
   * - ``scan_in``, ``scan_out``
     - Block scan ports
     - 580 ps (``func``), 2,200 ps (``shift``)
     - 333 ps, 2,770 ps
     - The block's budget plus a buffered run from the south port to the
       farthest tile
   * - ``scan_en``
     - Block scan enable
     - 580 ps (``func``), 2,200 ps (``shift``)
     -
     - Held at 0 in ``func``. In ``shift`` the block's budget of 2.0 ns plus
       the top's tree to the farthest tile

Minimum delays count from the same point and are 0 ps, except on ``in_a``,
``in_b`` and ``in_c``. Their 40 ps is what the top delivers at FF (68.7 ps on
``u_lane0/in_c[55]`` through an AO32 from ``u_issue.src_c[55]`` in release
1.2's layout) less the 25 ps margin of the setup budgets, rounded down. At
0 ps each operand path carried about 70 ps of hold delay cells at SS, which
held the tile's setup slack to 6 ps. The top's hold check through the tile
views holds the top to the 40 ps.

Because the eight tiles are one macro, the fill-bus budgets are set by the
ends of the row. Between two tiles the path may take 353 ps in the first
tile and 243 ps in the second, 596 ps of the 913 ps, which leaves 317 ps for
the wire across the channel.

Every input has a minimum input delay of 0, counted from the reference
register. The tile's hold repair therefore delays its fill-bus and operand
inputs, with 385 and 332 of its 728 hold buffers (``lane_route``). Hold
between the fill-bus registers of neighbouring tiles is timed at the top
through the views.

The review of the floorplan as built found the top's arrivals at some tile
pins later than the first budgets (design review, finding 10), and the
budgets were raised to the figures of the table, with a load of 15 fF on
each ``pp_data`` pin. ``make check-budgets`` takes, for every tile pin of the
routed top at SS, the top's slack through the pin less the tile's own slack
at the port, which is the budget's margin over what the top needs, and
requires at least 25 ps in each port group. Timed by the tiles' own views, the
top's repairs spent any slack that a tile left at a pin on their own part of
the path: in ``closure_signoff`` four groups had less than 25 ps (``in_b``
7.4 ps, ``pp_data`` 7.9 ps, ``in_valid`` 8.0 ps, ``in_a`` 10.4 ps).

The top's repairs therefore read the tiles at SS from a budget view, which
the flow writes from the tile's own SS view: each port's setup arc, or the
late clock-to-output arc of an output, is moved by the tile's own setup
slack at that port plus 30 ps, the margin and 5 ps for the stages after the
last setup repair. A path through a tile pin then meets the clock on that view
only when the top's share of it lies 30 ps inside the budget. Hold repair, the
final stage's reports, the hand-off views and sign-off read the tile's own
views. In ``release_1_1_signoff`` every group has 76.3 ps or more
(``pp_data``, lane 1), and the tile meets the budgets with setup +4.6 ps at
sign-off.

Sizing
======

Lane count moves the size most. The total is about T + n x L placed cells
for a top of T placed cells and n lanes of L placed cells each, against
220,000. The count stays at 8 while 8 lanes come nearer to 220,000 than 4 do:

.. math::

   T + 8L - 220{,}000 < 220{,}000 - (T + 4L)
   \quad\Longrightarrow\quad L < \frac{440{,}000 - 2T}{12}

With the plan's top of 19,000 cells the threshold is about 33,500 placed cells
per lane, and with the routed top of 38,795 cells about 30,200. The
threshold counts placed cells, so a synthesized count is scaled by the growth
from synthesis to placement. The plan estimated that growth at 8%, and the
trial lane measured 11.5%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Cells
     - Run
   * - Lane, synthesized
     - 14,999 to 15,156
     - ``release_1_1_signoff``, ``lane_trial_place``
   * - Lane, placed in the trial
     - 16,893 (11.5% growth)
     - ``lane_trial_place``
   * - Lane, routed
     - 17,538
     - ``release_1_1_signoff``
   * - Top, synthesized
     - 25,067 to 25,076
     - ``release_1_1_signoff``, ``top_trial_place``
   * - Top, placed
     - 39,001
     - ``top_trial_place``
   * - Top, routed
     - 38,795
     - ``release_1_1_signoff``

A routed lane of 17,538 cells is far below either threshold, so the design
keeps 8 lanes. Eight lanes give 8 x 17,538 + 38,795 = 179,099 cells after
routing, against about 109,000 with 4. The total falls short of the
requirements' 220,000 by about 40,900 cells. No logic is added to reach a
size, so this shortfall stands.

A 4-lane variant would halve the binary64 throughput and take two passes for
a binary64 vector op, 10 cycles against the bound of 9. Its fill bus would
have four stages instead of the eight that the L2 and load-store unit assume.
Such a variant is a change of architecture and would be reviewed again
before design work.


Verification
============

The reference model (``model/fma_model.py``) is written in Python and is
bit-exact for both formats, all four rounding modes, subnormals and flags. It
came before the RTL, and it is cross-checked against the gmpy2 binding of
MPFR, an independent arbitrary-precision library, on directed corner cases
and random operands. The model writes the test vectors in ``tests/cases``.

The self-checking testbench at ``fma_pipe`` is written from the interface,
independently of the RTL. It reads the model's vectors, checks each
result, tag and flag nibble, and tests the tiles where they stand. Its runs
are selected by ``+test=``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``test=mixed``
     - Formats mixed at every issue distance from 0 to 3, with all results and
       tags checked and both latencies reported.
   * - ``test=lbuf``
     - Partial byte masks over full entries, and issues reading an entry at
       t, t+1, t+2 and t+3 after its write.
   * - ``test=disable``
     - Lane disable written over AHB during back-to-back ops of both formats,
       each result checked against the disable value at its issue.
   * - ``test=core_reset``
     - Core resets alone in mid-traffic with a lane disabled, released at
       several phases of the core clock. ``core_ready`` is checked at every
       edge, and a sender released by the same reset uses every input from
       the first cycle after the release. An op issued in the first cycle
       with ``core_ready`` at 1 must complete, and the first AHB access after
       the release is checked.
   * - ``test=fabric_reset``
     - Fabric resets alone in mid-traffic, released at several phases of the
       fabric clock. A master released by the same reset reads or writes
       LANE_DISABLE in its first transfer, sampled at F or F+1, which must
       be served. The same with the core domain also in reset (ERROR) and
       after a power-on reset. ``ahb_hreadyout`` is high and ``ahb_htrans``
       IDLE while the fabric reset is asserted.
   * - ``test=workload``
     - Sustained traffic that measures throughput, both latencies and the
       fill latency, and gives the activity for power.
   * - ``test=reserved``
     - STATUS bit 1 from ops of codes 6 and 7 in both formats, on masked
       and disabled lanes, its write-one-to-clear and reset behaviour, and
       the FMADD results of both codes.

The workload run prints ``FIGURE fp64_ops_per_cycle``,
``FIGURE fp128_ops_per_cycle``, ``FIGURE fp64_latency_cycles``,
``FIGURE fp128_latency_cycles`` and ``FIGURE fill_latency_cycles``.

A second testbench, ``fma_pipe_reset_tb``, applies core resets alone between
rounds of traffic and offers an op, a load write and a fill beat in every
cycle that the reset ignores. It then reads back every load-buffer entry
that was written before the reset, through ops whose exact result is the
entry, and checks ``core_ready``, ``res_valid`` and ``fill_out_valid`` at
every edge. Sign-off runs it beside the main testbench for coverage and
mutants (``make bench-reset`` runs it with the checkers bound in).

A third testbench, ``fma_pipe_handshake_tb``, drives the AHB-Lite slave with
a master of its own and places core resets against chosen ``fabric_clk``
edges: a write of LANE_DISABLE sampled at the first edge after ``core_rst_n``
falls, also as the first transfer after a fabric reset held over F+1, must end
with ERROR and have no effect; a FLAGS or STATUS read cut by a
core reset two to four cycles after its address phase must return the value
from before the reset if it ends OKAY; and accesses after either reset must be
served, with the core clock slower or faster than the fabric clock. Sign-off
runs it beside the main testbench for coverage and mutants (``make
bench-handshake``).

The lane tile testbench, ``fma_lane_tb``, drives one tile at its own ports
with both formats, idle gaps and resets with ops in flight, and checks the
tile's hold rules (``pp_data`` loads only at E5 of an op, ``out_data`` and
``out_flags`` only at E8 of a binary64 op), the binary128 product, exact
binary64 results and the fill stage. Sign-off runs it for the tile's
coverage and mutants (``make bench-lane``).

The sign-off command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in both modes at the
slow and fast corners, the layout and the power grid. Each level has its own
sign-off configuration, which includes the locked limits. The project's own
scripts cover the rest:

* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after
  reset,
* flat timing across the hierarchy against the tile views,
* clock insertion delay and skew against the targets above,
* strip and tile utilization, SLVT share, pin sides, macro orientation and
  fill-bus tracks.

The plan was reviewed before design work. The failing cases found and their
fixes are listed in the Mantid-FMA pipe design review.

RTL freeze
----------

The RTL is frozen at commit ``bdcc4a1``, whose last changes added
``core_ready`` and the held AHB address phase after a fabric reset. Both
levels' layouts, views and sign-off runs since then are built from it, and
the tile and block outlines are fixed at the figures under `Floorplan`_. A
later change to ``rtl/`` names in its commit the report, design review
finding or failing test that calls for it.

After freeze, the test-mode multiplexer of ``rst_sync`` was replaced with a
placed cell (design review, finding 19), because synthesis had
built the written multiplexer with a consensus term through which
``core_rst_n`` reached the synchronized reset in functional mode.

Release 1.3 took STATUS bit 1 into the RTL (see `Reserved-op status bit`_)
and added the clock gates of `Power saving`_, which the power tables of
``power_release_1_2`` call for: the issue and load-write registers and the back
end's registers loaded every cycle whatever the op, and each lane ran its
binary64-only stages on binary128 ops (design review, findings 33 to 38).

Reserved-op status bit
----------------------

STATUS bit 1 (RESERVED_OP) was added after freeze, for release 1.2. Every op
of the reserved codes 6 and 7 sets it at its E9 edge, and its behaviour at the
ports is given in the Mantid-FMA pipe interface, section "Register map". The
RTL registers a reserved-code bit with the op at E1 (``pipe_issue``), carries
it beside the valid bit up to E8 (``pipe_result``), and holds the register bit
with its clear and read path in ``pipe_ctrl_core``. The tiles are not changed.

Release 1.2 delivered the bit as a metal-only change of its routed top, made
on spare cells while ``rtl/`` stayed frozen. The bit is now part of the RTL and
is synthesized, placed and routed with the rest of the top. The measured
figures of this document are those of release 1.1.
