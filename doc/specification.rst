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
100 °C), with about 220,000 cells. It is hardened as two levels. The lane tile
``fma_lane`` is one hardened block placed eight times (``u_lane0`` to
``u_lane7``) in a row along the north side. The top ``fma_pipe`` holds the
operand feeders, the load-operand buffer with its eight SRAMs, the binary128
back end, the result stage and the control registers, in a strip south of the
row.

The requirements are those of the document titled "Mantid-FMA partition
hand-off". The binary128 product split and the two-path adder follow "Design
of Quadruple Precision Floating-point Fused Multiply-Add Unit Based on SIMD
Device", sections 3.2, 3.3.1 and 3.3.2. Ports, encodings, register map and
all behaviour seen at the ports are given in the Mantid-FMA pipe interface,
and are not repeated here.

This specification was written before the trial synthesis and placement. All
sizes, delays and margins below are estimates derived from the cell counts in
the requirements and from the PDK, unless a run record is named beside them.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Target
     - Measured (run)
   * - Core clock at SS, 5% OCV
     - 943 ps (1.06 GHz)
     - pending
   * - Fabric clock
     - 2.5 ns (400 MHz)
     - pending
   * - Setup uncertainty, core and fabric
     - 30 ps and 60 ps
     - (constraint)
   * - Hold uncertainty
     - 8 ps, met at SS and FF
     - pending
   * - Issue-to-result latency, binary64
     - at most 9 cycles
     - pending (``test=workload``)
   * - Issue-to-result latency, binary128
     - at most 11 cycles (design: 9)
     - pending (``test=workload``)
   * - Throughput
     - one vector op per cycle, any mix
     - pending (``test=workload``)
   * - Fill bus, west to east
     - exactly 8 cycles
     - pending (``test=workload``)
   * - Clock insertion delay
     - 350 ps in a tile, 595 ps from the block port
     - pending
   * - Clock skew across the block
     - 100 ps
     - pending
   * - Tile utilization
     - 52%
     - pending (``runs/lane_trial_place.rst``)
   * - Strip utilization (top logic and SRAMs)
     - 54%
     - pending (``runs/top_trial_place.rst``)
   * - SLVT share, tile and top
     - at most 35% of cells
     - pending
   * - Static IR drop
     - 3% per rail in total (1% tile, 2% top)
     - pending
   * - Tile models against flat timing
     - within 10 ps on every path through a tile port
     - pending (flat timing script)
   * - Fill-bus bits
     - leave on the layer and track on which they enter
     - pending (pin check)

Port budgets of the block are listed in the interface. The strip utilization
is expected to miss its target for the reason given under `Floorplan`_.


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
E9 in the top's control pipeline. The sticky flags and the status bit are
ORed into the control registers at the same E9 edge.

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

Derivation
----------

The sizes follow from the cell counts in the requirements (25,000 cells per
tile and 19,000 of the top's own) and from about 0.12 um\ :sup:`2` per placed
ASAP7 cell.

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

The channels between tiles are 4 um, within the specification's 10 um, and
the 5 um margins at the west and east ends hold the fill-bus port buffers.
The same 4 um channel separates the tile row from the strip. The block is a
rectangle fixed at RTL freeze, from the trial figures below.

The tile's pins fit its edges with room to spare. The 289 fill-bus pins per
side, on alternate M6 tracks (128 nm), take about 37 um of the 76 um edge.
The 390 south-edge pins (operands 192, results 68, partial product 114,
controls 5, clock, reset and test 11) on alternate M5 tracks take about
37 um of the 76 um south edge.

Strip height
------------

The SRAM height and the horizontal routing past the SRAMs set the strip, not
the utilization. A strip at 54% would be 12 um high, less than the 28 um of
one macro, and the macros are placed in R0 or MY only, with their pin edge
facing the column's feeder logic, so they cannot be laid on their side.

Over a macro, M1 to M4 are blocked and M5 and M7 run vertically, so M6 is the
only horizontal layer free. The load-write bus enters at the east end and
must pass SRAM 7 to reach the seven other columns: 7 x (64 data + 8 mask)
+ 6 entry + 1 valid = 511 wires. A 28 um macro offers 28 / 0.064 = 437 M6
tracks, fewer than the bus alone, before power straps and the router's
capacity adjustment (about 9%). The strip therefore needs a band clear of
macros in which M4 and M6 both carry horizontal wires.

With a clear band of height x, the capacity past SRAM 7 is about
0.91 x ((28 + x) / 0.064 + x / 0.048) tracks. The bus and the other
horizontal nets in column 7 (mainly the control and reset distribution along
the row) need about 600, which gives x of about 6 um. The band is set at
10 um to leave about 20% of the tracks spare for the column's logic,
which makes the strip 38 um high with about 730 tracks past SRAM 7.

The back end's shifters would add about 830 horizontal wires across SRAMs 1
and 2. To avoid them, SRAM 1 is placed at the west end of its column and
SRAM 2 at the east end of its column, and the back end is compacted between
them, about 140 um wide. The macros' pins are on their west edge in R0, so
SRAM 1 is placed MY and SRAM 2 R0, both facing the back end. The ``ldw_``
pins use the strip's part of the east edge, because tile 7 occupies the rest,
on M4 and M6. The 38 um give about 790 M4 and 590 M6 positions for the 583
pins.

Strip utilization
-----------------

At these sizes the strip's utilization is about 17%, short of the
specification's 54%. The cause is the SRAM height plus the routing band,
which the cell area cannot fill. The trial floorplan measures the figure with
the project's own check, and it is listed as a miss with this cause unless a
better-founded arrangement is found.

Arrangement
-----------

The strip is arranged by column. Under tile k lie SRAM k, the lane's slice of
issue registers and feeders, and its slice of result registers, with the
matching ``iss_src_*``, ``res_data`` and ``res_flags`` pins directly below on
the south edge. The back end lies under lanes 0 to 3 as described above. The
load-write register sits at the east end. The control block and the clock and
reset pins sit near the centre of the south edge.

The fill-bus pins are on M6 (or M4) at the middle of the tile's height, on
the same track at the west and east edges. The top joins neighbouring tiles
with straight wires across the channels and places the block's ``fill_in_``
and ``fill_out_`` pins on the same tracks, with the port buffers in the
margins, so that each bit leaves on the layer and track on which it entered.
The top adds no register on the bus. The tile's south-edge pins are on M5,
grouped as operands, controls, result, partial product, clock and test.

Measured figures
----------------

This table is filled from the trial runs and replaces the estimates above.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Estimate
     - Measured
     - Run
   * - Lane cells, synthesized
     - 25,000
     - pending
     - ``runs/lane_trial_place.rst``
   * - Lane cells, placed
     - 27,000
     - pending
     - ``runs/lane_trial_place.rst``
   * - Growth from synthesis to placement
     - 8%
     - pending
     - ``runs/lane_trial_place.rst``
   * - Tile size
     - 76 x 76 um
     - pending
     - ``runs/lane_trial_place.rst``
   * - Tile utilization
     - 52%
     - pending
     - ``runs/lane_trial_place.rst``
   * - Top cells, placed
     - 19,000
     - pending
     - ``runs/top_trial_place.rst``
   * - Strip utilization
     - 17%
     - pending
     - ``runs/top_trial_place.rst``
   * - Global-route overflow past SRAMs 1, 2 and 7
     - none
     - pending
     - ``runs/top_trial_place.rst``
   * - Block size
     - 646 x 118 um
     - pending
     - ``runs/top_trial_place.rst``


Clocking
========

``core_clk`` enters on the south edge at the centre. The top carries it on a
balanced trunk on M7 to the eight tile clock pins (south edge, tile centre)
and to the column groups of top registers and SRAM clock pins, which hang on
the register tree. Each tile gates its datapath clock with one clock-gate
cell at its root. The fill-bus registers sit on an ungated branch of the same
tile tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Segment
     - Plan
     - Target
     - Margin
   * - Block port to tile clock pin (trunk)
     - 230 ps
     -
     -
   * - Tile clock pin to tile registers
     - 300 ps
     - 350 ps
     - 50 ps
   * - Block port to any register
     - 530 ps
     - 595 ps
     - 65 ps
   * - Skew across the block
     -
     - 100 ps
     -
   * - Tile clock pins against each other
     - 20 ps
     -
     -

The top registers are balanced to the same arrival as the tile registers,
about 530 ps, so the port budgets of the block and of the tiles count from
one clock arrival. The SRAM clocks hang on the register tree at the same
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
and the synchronizers of the core-domain signals).


Resets
======

Each reset is synchronized in its own domain by the wrapper ``rst_sync``
(two registers, asynchronous assertion, synchronous release), which
``test_mode`` bypasses and which is kept out of the scan chains. All other
registers reset synchronously from the synchronized reset, and only control
registers are reset.

A core reset alone stops the pipe. The issue, load-write and fill inputs are
ignored, ops and fill beats in flight are dropped, ``res_valid`` and
``fill_out_valid`` are low, and the sticky flags and status clear. The lane
clock gates are held open so that the lanes' control registers clear. The
load buffer keeps its content and lane disable keeps its value. The fabric
side stays in operation and answers accesses to the core-domain registers
with an ERROR response.

A fabric reset alone leaves the pipe running with its registers intact. An
AHB access in progress is abandoned, and the slave shows ready and OKAY while
the fabric side is in reset.

Each side of the control handshake is also cleared by the other side's reset,
synchronized into the receiving clock, so that a reset of one side alone cannot
leave the handshake out of step. The core side returns to a state in which
it waits for the request to fall, so a request left over from before a reset
is not served.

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
   :widths: 30 14 26 30

   * - Level
     - Chains
     - Flops (estimate)
     - Per chain (estimate)
   * - Lane tile, ``core_clk``
     - 4
     - 3,800 (15% of cells)
     - 950
   * - Top, ``core_clk``
     - 8
     - 6,500
     - 810
   * - Top, ``fabric_clk``
     - 1
     - 100
     - 100

The top's core registers are mostly the issue register (1,566 bits), the two
load-write registers (about 1,200 bits), the result register (552 bits) and
the back end's pipeline. Each tile has four chain ports, connected to
the block's ``scan_in`` and ``scan_out`` as the interface lists.

Clock gates are ``ICGx1`` cells behind the wrapper ``clk_gate``, with the
test enable driven by ``scan_en``, so that the gated registers shift. The
platform's default do-not-use list bars the ``SDF*`` and ``ICG*`` cells, and
the flow lifts that bar for the cells it needs. In mode ``shift`` both clocks
run at 200 MHz (5 ns) with ``scan_en`` and ``test_mode`` held at 1 by case
analysis, and the scan ports have a budget of 2.0 ns each way.


Power
=====

Tile signals use M1 to M6, and top signals M1 to M7. M8 and M9 carry power.
Each tile has M1 and M2 rails with M5 and M6 straps and its power pins on M6.
The top has an M8 and M9 mesh, with M7 vias down to the tile power pins and
to the M5 and M6 straps in the strip. The SRAMs connect through their M4
supply pins to the strip's straps.

The static IR drop of the tile and of the top grid add, so the 3% limit is
shared out: 1.0% inside a tile and 2.0% in the top grid (7 mV and 14 mV at
the nominal 0.7 V). Each SRAM is taken at 3 mW, 24 mW for the eight.

The top grid is fed at an assumed bump pattern on M9, not over all straps.
The pattern below is a placeholder, to be filled from the top flow's power
grid script before the first IR run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Source
   * - Bump layer
     - M9
     - plan
   * - Bump pitch and count
     - pending
     - top flow
   * - Bump positions (x, y)
     - pending
     - top flow
   * - IR drop, tile and top
     - pending
     - sign-off run


Tile timing views
=================

Each corner's tile Liberty view (SS, TT and FF) is written from the routed,
extracted tile, with the 5% derates in force, in a session that loads one
corner only. With several corners loaded, all views would get the slow
clock-to-output. The SDC for the view has no ``set_driving_cell``, because the
model writer counts the clock port's driving cell into every arc (about 25 ps
on ASAP7).

Because the views already contain the derates, the top gives the tile
instances a unit derate, with the reason written under ``depth_derates`` in
the top's sign-off configuration, so that the derates are counted once. The
project's flat timing script reads both levels' final netlists and
parasitics, times each path through a tile port flat, and compares it
against the top's timing with the views, with a tolerance of 10 ps.


Tile port budgets
=================

The tile's port budgets split each path that crosses a tile pin between the
top and the tile. The figures below are planned values, derived from the
pipeline and the floorplan. The constraints of the tile and the top carry the
binding figures, and this table is updated from them.

A register-to-register path has 913 ps (943 ps less 30 ps setup
uncertainty). The top's registers are balanced to the tile registers' clock
arrival, so the outside part of a path is counted from the same arrival on
both sides. For an input, the outside part is the input delay and the inside
part runs from the pin to the register's setup. For an output, the inside
part runs from the clock to the pin and the outside part is the output delay.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 12 28

   * - Ports
     - Other end
     - Outside (planned)
     - Inside (planned)
     - Reason
   * - ``in_a``, ``in_b``, ``in_c``
     - SRAM read at E1 or issue register, through the feeders
     - 560 ps
     - 353 ps
     - SRAM clock-to-output 218 ps (240 ps with the 10% typical-view derate),
       feeder selection and sign flips about 120 ps, route from the strip
       about 60 ps, plus margin
   * - ``in_valid``, ``in_fp128``, ``in_rm``, ``in_add_off``,
       ``core_rst_sync_n``
     - Issue register and reset synchronizer, spread along the row
     - 400 ps
     - 513 ps
     - ``in_valid`` and the reset also enable the clock gate, whose check
       comes earlier than the registers by the gated tree (about 250 ps)
   * - ``fill_in_*``
     - Fill register of tile k-1, or the block's ``fill_in_`` port for tile 0
     - 560 ps
     - 353 ps
     - Block budget 520 ps plus the west port buffer
   * - ``out_data``, ``out_flags``
     - Result register at E9, through the mask and format select
     - 600 ps
     - 313 ps
     - Route of up to 80 um to the strip and two gate levels, about 150 ps.
       The tile needs little, since the E8 register drives the pin.
   * - ``pp_data``
     - Back end's E6 logic (4:2 merge, 49-bit segment adders, anticipation
       string)
     - 760 ps
     - 153 ps
     - E6 is the top's critical stage: route from lanes 0 and 3 about 100 ps,
       4:2 merge about 90 ps, 49-bit adder about 200 ps. The E5 register
       sits at the south edge and drives the pin directly.
   * - ``fill_out_*``
     - Fill register of tile k+1, or the block's ``fill_out_`` port for tile 7
     - 460 ps
     - 453 ps
     - Block budget 425 ps plus the east port buffer
   * - ``scan_in``, ``scan_out`` (mode ``shift``)
     - Block scan ports
     - 2.2 ns
     - 2.77 ns
     - Block budget 2.0 ns plus the route to the tile, of 4.97 ns

Because the eight tiles are one macro, the fill-bus budgets are set by the
ends of the row. Between two tiles the path takes 453 ps in the first tile,
the channel wire and 353 ps in the second, about 810 ps of the 913 ps.
``scan_en`` and ``test_mode`` are held by case analysis in both modes and
have no budget.

For hold, inputs driven by top logic have a minimum input delay of 0, and the
top fixes any hold violation on its side. The fill bus is the exception,
because both ends are tile registers. Its minimum input delay is the tile's
fast-corner clock-to-output on ``fill_out`` less the 20 ps tile pin match,
taken from the first routed tile.


Sizing
======

Lane count moves the size most. The total is about 19,000 + n x L placed
cells for n lanes of L placed cells each, against 220,000. The count stays at
8 while 8 lanes come nearer to 220,000 than 4 do:

.. math::

   19{,}000 + 8L - 220{,}000 < 220{,}000 - (19{,}000 + 4L)
   \quad\Longrightarrow\quad L < 33{,}500

The step holds for L between 25,125 and 50,250, where 8 lanes lie above the
target and 4 below it. The threshold counts placed cells, so the first synthesized count is scaled
by the growth from synthesis to placement that the trial lane shows (port
buffers, hold buffers and the clock tree). The estimate is 8%, which puts the
threshold at about 31,000 synthesized cells. A lane synthesized at 32,000
cells places at about 34,500, so 8 lanes give about 295,000 cells and 4 lanes
about 157,000, and 4 is the nearer choice. The measured growth from
``runs/lane_trial_place.rst`` replaces the 8%.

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
     - A core reset alone in mid-traffic with a lane disabled, the first op
       and the first AHB access after the release.
   * - ``test=fabric_reset``
     - A fabric reset alone in mid-traffic, the first AHB access after the
       release.
   * - ``test=workload``
     - Sustained traffic that measures throughput, both latencies and the
       fill latency, and gives the activity for power.

The workload run prints ``FIGURE fp64_ops_per_cycle``,
``FIGURE fp128_ops_per_cycle``, ``FIGURE fp64_latency_cycles``,
``FIGURE fp128_latency_cycles`` and ``FIGURE fill_latency_cycles``.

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
