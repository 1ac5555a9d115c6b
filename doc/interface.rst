==========================
Mantid-FMA pipe interface
==========================

``fma_pipe`` computes one 512-bit vector fused multiply-add per core clock
cycle. A vector op is either eight binary64 operations, one per lane, or one
binary128 operation that uses lanes 0 to 3. Operands come from the issue port
or, for at most one operand, from the 64-entry load-operand buffer that the
load-store unit fills through the load-write port. Results leave on the result
port nine cycles after issue, whatever the format. The block also carries one
register stage per lane of the L2 fill bus, and a 32-bit AHB-Lite slave on the
fabric clock holds the lane disable setting and the sticky exception flags.

This document gives what can be observed at the ports of ``fma_pipe`` and of
the lane tile ``fma_lane``. The reference model (``model/fma_model.py``) is
bit-exact with the arithmetic described here, and the testbench checks the
block against both.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Use
   * - ``core_clk``
     - 1.06 GHz (943 ps)
     - 200 MHz
     - All ports except the AHB-Lite slave.
   * - ``fabric_clk``
     - 400 MHz (2.5 ns)
     - 200 MHz
     - AHB-Lite slave and the fabric scan chain.

In functional operation the two clocks are asynchronous to each other. Either
clock may run slower than in the table, at any ratio to the other, provided
each reset is held low for longer than one cycle of the other clock as well.
In scan shift and capture the tester drives both from one source (see `Scan and
test`_). The register map lives in the
core domain and is reached from the fabric side through a request and
acknowledge handshake.


Ports
=====

Widths are in bits. The edge is the side of the block on which the pins are
placed. Unless stated otherwise an input is sampled on the rising edge of its
clock and an output is driven from a register clocked by that edge.

Issue
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``iss_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - An op is issued in this cycle. The other ``iss_`` inputs are ignored
       while it is low.
   * - ``iss_op``
     - in
     - 3
     - ``core_clk``
     - south
     - Operation (see `Encodings`_).
   * - ``iss_fmt``
     - in
     - 1
     - ``core_clk``
     - south
     - Format: 0 binary64, 1 binary128.
   * - ``iss_rm``
     - in
     - 2
     - ``core_clk``
     - south
     - Rounding mode of this op.
   * - ``iss_lane_mask``
     - in
     - 8
     - ``core_clk``
     - south
     - Bit k enables lane k for binary64. Only bit 0 is used for binary128.
   * - ``iss_tag``
     - in
     - 7
     - ``core_clk``
     - south
     - Returned unchanged on ``res_tag`` with the op's result.
   * - ``iss_src_a``, ``iss_src_b``, ``iss_src_c``
     - in
     - 512 each
     - ``core_clk``
     - south
     - Operands a, b and c. Lane k uses bits [64k+63:64k] for binary64.
       binary128 uses bits [127:0].
   * - ``iss_mem_sel``
     - in
     - 2
     - ``core_clk``
     - south
     - Operand replaced by a load-buffer entry: 0 none, 1 a, 2 b, 3 c.
   * - ``iss_mem_entry``
     - in
     - 6
     - ``core_clk``
     - south
     - Load-buffer entry read when ``iss_mem_sel`` is not 0.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - A result is presented in this cycle. There is no backpressure.
   * - ``res_tag``
     - out
     - 7
     - ``core_clk``
     - south
     - Tag of the op whose result is presented.
   * - ``res_data``
     - out
     - 512
     - ``core_clk``
     - south
     - Lane k result in bits [64k+63:64k] for binary64. binary128 result in
       bits [127:0] with bits [511:128] zero.
   * - ``res_flags``
     - out
     - 32
     - ``core_clk``
     - south
     - Flag nibble of lane k in bits [4k+3:4k]. binary128 flags in bits [3:0]
       with bits [31:4] zero.

``res_tag``, ``res_data`` and ``res_flags`` carry no meaning while
``res_valid`` is low, and can be unknown in simulation after reset.

Load write
----------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``ldw_valid``
     - in
     - 1
     - ``core_clk``
     - east
     - A write to the load-operand buffer is presented in this cycle.
   * - ``ldw_entry``
     - in
     - 6
     - ``core_clk``
     - east
     - Entry written.
   * - ``ldw_data``
     - in
     - 512
     - ``core_clk``
     - east
     - Write data.
   * - ``ldw_mask``
     - in
     - 64
     - ``core_clk``
     - east
     - Byte enables. Bit j writes bits [8j+7:8j] of the entry.

Fill bus
--------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``fill_in_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - Fill beat valid, from the L2.
   * - ``fill_in_data``
     - in
     - 256
     - ``core_clk``
     - west
     - Fill data.
   * - ``fill_in_ecc``
     - in
     - 32
     - ``core_clk``
     - west
     - Check bits, passed through unchecked.
   * - ``fill_out_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - ``fill_in_valid`` eight cycles later. Low during a core reset.
   * - ``fill_out_data``
     - out
     - 256
     - ``core_clk``
     - east
     - ``fill_in_data`` eight cycles later.
   * - ``fill_out_ecc``
     - out
     - 32
     - ``core_clk``
     - east
     - ``fill_in_ecc`` eight cycles later.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - south
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 32
     - ``fabric_clk``
     - south
     - Address. Bits [7:0] select the register and bits [31:8] are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - south
     - Transfer type. NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - south
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - south
     - Ignored (see `Control registers`_).
   * - ``ahb_hburst``
     - in
     - 3
     - ``fabric_clk``
     - south
     - Ignored.
   * - ``ahb_hprot``
     - in
     - 4
     - ``fabric_clk``
     - south
     - Ignored.
   * - ``ahb_hmastlock``
     - in
     - 1
     - ``fabric_clk``
     - south
     - Ignored.
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - south
     - Write data, taken in the first cycle of the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - south
     - Previous transfer on the bus complete.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - south
     - Low for wait states.
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - south
     - Read data, valid in the last cycle of a read that ends OKAY.
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - south
     - 0 OKAY, 1 ERROR.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - Core-domain reset, active low, asserted asynchronously.
   * - ``fabric_clk``
     - in
     - 1
     - 
     - south
     - Fabric clock.
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - south
     - Fabric-domain reset, active low, asserted asynchronously.
   * - ``core_ready``
     - out
     - 1
     - core
     - south
     - 1 while the issue, load-write and fill inputs are accepted. See
       `Core reset`_.
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in test. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - south
     - 1 shifts the scan chains and opens the clock gates. Static in
       functional operation.
   * - ``scan_in``
     - in
     - 41
     - see `Scan and test`_
     - south
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 41
     - see `Scan and test`_
     - south
     - Scan chain outputs.

``test_mode`` and ``scan_en`` must be 0 in functional operation.

Port timing
-----------

The budgets below are the outside delays that the block meets at its ports.
Each counts from the reference edge of the clock in the table, which is
described after the table. The signal ports are specified with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``iss_*``
     - both
     - ``core_clk``
     - 380 ps
     -
   * - ``res_*``
     - both
     - ``core_clk``
     -
     - 380 ps
   * - ``ldw_*``
     - both
     - ``core_clk``
     - 470 ps
     -
   * - ``fill_in_*``
     - both
     - ``core_clk``
     - 520 ps
     -
   * - ``fill_out_*``
     - both
     - ``core_clk``
     -
     - 425 ps
   * - ``core_ready``
     - both
     - ``core_clk``
     -
     - 380 ps
   * - ``ahb_*``
     - both
     - ``fabric_clk``
     - 1.25 ns
     - 1.25 ns
   * - ``scan_in``, ``scan_out``
     - ``func``
     - ``core_clk``
     - 380 ps
     - 380 ps
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - ``shift``
     - ``core_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[40]``, ``scan_out[40]``
     - ``shift``
     - ``fabric_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_en``
     - ``shift``
     - ``core_clk``
     - 2.0 ns
     -
   * - ``core_rst_n``
     - ``shift``
     - ``core_clk``
     - 2.0 ns
     -
   * - ``fabric_rst_n``
     - ``shift``
     - ``fabric_clk``
     - 2.0 ns
     -

``test_mode`` is static, held at 0 in mode ``func`` and at 1 in mode
``shift``. In mode ``func`` the reset ports are asynchronous, with a bound of
one core period to their synchronizers. In mode ``shift`` ``test_mode``
passes each reset port past its synchronizer, and the tester changes it in
step with the test clock, so each is timed as an input of its own clock with
the budget above, with hold checks, and recovery and removal at the
synchronizers. ``scan_en`` is held at 0 in mode ``func``. In mode ``shift`` it
switches between shift and capture cycles, and its paths to every scan flop
and clock gate, in the tiles too, are timed from the port against
``core_clk`` with the budget above. In that mode the two clocks come from one
source and are timed together (see `Scan and test`_).

The reference edge is the edge of an external clock with the period of the
block's clock, which follows the edge at the block's clock port by a fixed
latency. That latency is the mean arrival of the clock at the block's port
registers at each corner, each register counted midway between its early and
late arrival with the 5% derates. The constraints count the budgets from the
register nearest that mean, which is the same point. Minimum delays count
from the reference edge as well, so an input may change from that edge on,
not from the edge at the clock port. The latencies and their tolerance are
kept in ``constraints/port_clock_latency.csv``, which is shown below and
which ``make top-clock`` reads:

.. csv-table:: Latency of the reference edge after the clock port
   :file: ../constraints/port_clock_latency.csv
   :header-rows: 1

The figures are the mean arrivals that the sign-off command gives for the
port registers in the run record "Release 1.1: reset ports timed as inputs in
mode shift, top held to the tile budgets". Against release 1.0 the core clock's
moved by 1.1 ps or less and the fabric clock's by 11.5 to 17.8 ps earlier,
since the top's layout changed.

A neighbouring block must count its own budgets for the same paths from the
reference edge, and clock its registers at the other end within the tolerance
of the latency at each corner. The tolerance is the window in which sign-off
holds the block's own port registers around their mean arrival (30 ps for
ASAP7), so the registers on both sides of a port lie within 60 ps of each
other. ``make top-clock`` measures the mean arrival at the block's port
registers at every corner and fails if it lies outside the window.

A neighbour that counts its budgets from another edge, such as the clock at
its own registers where they lie outside the window, loses the difference.
An edge d ps after the reference edge takes d ps from the setup side of the
paths into the block and from the hold side of the paths out of it. An edge
d ps before it takes d ps from the hold side of the paths into the block and
from the setup side of the paths out of it.

Each fill-bus bit leaves the east edge on the layer and track on which it
enters the west edge, so that neighbouring blocks on the bus can abut with
straight wires. The ``ldw_`` pins are on M4 and M6 in the southern part of the
east edge.


Encodings
=========

.. list-table:: ``iss_op``
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Name
     - Result
   * - 0
     - FMADD
     - a × b + c
   * - 1
     - FMSUB
     - a × b − c
   * - 2
     - FNMADD
     - −(a × b) + c
   * - 3
     - FNMSUB
     - −(a × b) − c
   * - 4
     - FMUL
     - a × b. Operand c is not used.
   * - 5
     - FADD
     - a + c. Operand b is not used.
   * - 6, 7
     - reserved
     - Executed as FMADD, with the same result, flags and STATUS bit 0. The
       op also sets STATUS bit 1 (RESERVED_OP).

.. list-table:: ``iss_fmt`` and ``iss_rm``
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Code
     - Meaning
   * - ``iss_fmt``
     - 0
     - binary64, eight lanes
   * - ``iss_fmt``
     - 1
     - binary128, lanes 0 to 3
   * - ``iss_rm``
     - 0
     - round to nearest, ties to even
   * - ``iss_rm``
     - 1
     - round toward zero
   * - ``iss_rm``
     - 2
     - round toward +∞ (up)
   * - ``iss_rm``
     - 3
     - round toward −∞ (down)

.. list-table:: ``iss_mem_sel``
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Operand taken from load-buffer entry ``iss_mem_entry``
   * - 0
     - none
   * - 1
     - a
   * - 2
     - b
   * - 3
     - c

The named operand is replaced by the whole 512-bit entry, and the matching
``iss_src_`` input is ignored. The encoding allows one memory operand per op.

.. list-table:: Flag nibble
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Flag
     - Raised when
   * - 0
     - invalid
     - An operand that the op uses is a signaling NaN, or the product is
       0 × ∞ (also for FMUL, and also when c is a quiet NaN), or an infinite
       product meets an infinite addend of the opposite effective sign.
   * - 1
     - overflow
     - The operands are finite and the result, rounded with an unbounded
       exponent, exceeds the largest finite number of the format.
   * - 2
     - underflow
     - The result is tiny after rounding and is inexact.
   * - 3
     - inexact
     - The rounded result differs from the exact result, overflow included.

The same nibble is used on ``res_flags``, in the sticky FLAGS register and on
the lane tile's ``out_flags``.


Operations
==========

An operation computes the exact value of its expression and rounds it once
to the format in the op's rounding mode, as IEEE 754-2019 specifies for
fusedMultiplyAdd. The points below fix the choices that the standard leaves
open, and the ones that follow from the way the block implements the ops.

Signs and constants
-------------------

FMSUB, FNMADD and FNMSUB are formed before the arithmetic by flipping the sign
bit of c, of a, or of both. This gives the results of the expressions in the
table, zero signs included. NaN results are canonical, so the flipped sign of
a NaN operand cannot show. FNMADD is −(a × b) + c and not −(a × b + c).

FADD replaces b by the constant 1.0 (binary64 ``0x3FF0000000000000``,
binary128 ``0x3FFF0000_00000000_00000000_00000000``). FMUL suppresses the
addend instead of adding a zero, because (+0) + (−0) would give −0 when
rounding down. Its result is the rounded product alone.

Operands that an op does not use have no effect at all. A signaling NaN in c
of an FMUL, or in b of an FADD, raises nothing.

Special values
--------------

* Subnormal operands and results are handled in full, with no flush to zero.
* Tininess is detected after rounding: a nonzero result is tiny when, rounded
  to the format's precision with an unbounded exponent, its magnitude is below
  the smallest normal number. Underflow is raised only when the result is also
  inexact, so an exact subnormal result raises no flag.
* On overflow the result is ∞ or the largest finite number with the exact
  result's sign, as the rounding mode selects, and overflow and inexact are
  both raised. An infinite result that comes from an infinite operand raises
  no flag.
* A NaN result is always the canonical quiet NaN with sign 0: binary64
  ``0x7FF8000000000000`` and binary128
  ``0x7FFF8000_00000000_00000000_00000000``. Payloads are not propagated. A
  quiet NaN operand gives this NaN with no flag, unless the product is
  0 × ∞, which raises invalid.
* An invalid operation returns the canonical NaN and raises invalid alone.

Exact zero results
------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Result
   * - Product and addend of opposite signs that cancel exactly (nonzero or
       zero)
     - +0, or −0 when rounding down
   * - (+0) + (+0)
     - +0 in all modes
   * - (−0) + (−0)
     - −0 in all modes
   * - FMUL with a zero product
     - Zero with the product's sign, in all modes
   * - Nonzero exact result that rounds to zero
     - Zero with the exact result's sign

Format placement
----------------

For binary64, lane k takes its operands from bits [64k+63:64k] and returns its
result in the same bits of ``res_data`` and its flags in
``res_flags[4k+3:4k]``. For binary128, the operands are bits [127:0] of a, b
and c (or of the load-buffer entry), and bits [511:128] of the operands are
ignored. The result is on ``res_data[127:0]`` and its flags on
``res_flags[3:0]``. All other result bits are zero.


Pipeline at the ports
=====================

An op is issued in cycle t when ``iss_valid`` is high in that cycle. Its
result is presented with ``res_valid`` high in cycle t+9, for both formats.
Cycle t+9 starts at the ninth rising edge of ``core_clk`` after the issue
cycle (edge E9). The issue port accepts one op per cycle in any mix of
formats and ops, with no issue rule and no stall. Each op, including one
with no active lane, returns one result, with its tag, in issue order.
Because both formats have the same latency, two results cannot compete for the
result port.

Active lanes
------------

A lane is active for a binary64 op when its bit of ``iss_lane_mask`` is 1 and
its bit of LANE_DISABLE is 0. LANE_DISABLE is sampled for each op at the end
of its issue cycle (edge E1) and that sample is used for the whole op. A
binary128 op is active when ``iss_lane_mask[0]`` is 1 and LANE_DISABLE bits
3:0 are all 0. ``iss_lane_mask[7:1]`` are ignored for binary128.

An inactive lane returns zero data and zero flags, so it adds nothing to the
sticky FLAGS register. An op whose mask names a disabled lane sets STATUS bit
0 (binary64: any bit of ``iss_lane_mask & LANE_DISABLE``, binary128:
``iss_lane_mask[0]`` with any of LANE_DISABLE bits 3:0).

Timing summary
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event in cycle t
     - Seen at the ports
   * - Op issued
     - Result, tag and flags in cycle t+9
   * - Op issued
     - Its flags and status in FLAGS and STATUS from the start of cycle t+9
   * - Load write accepted
     - Read by ops issued in cycle t+2 or later
   * - Fill beat on ``fill_in_``
     - Same beat on ``fill_out_`` in cycle t+8

The workload run of the testbench reports these figures as
``fp64_latency_cycles`` and ``fp128_latency_cycles`` (9 each),
``fp64_ops_per_cycle`` and ``fp128_ops_per_cycle`` (1 each) and
``fill_latency_cycles`` (8).


Load-operand buffer
===================

The buffer holds 64 entries of 512 bits. The load-store unit writes an entry
by presenting ``ldw_valid`` with ``ldw_entry``, ``ldw_data`` and ``ldw_mask``
for one cycle. The write is always accepted outside a core reset. Bytes whose
mask bit is 1 are replaced and the others keep their content. A write with an
all-zero mask changes nothing.

A write accepted in cycle t is seen by ops issued in cycle t+2 or later. Ops
issued in cycle t or t+1 read the content before the write. Writes take
effect in the order in which they were accepted, so an op issued in cycle u
sees all writes accepted up to cycle u−2 and none accepted later. There is no
bypass from the load-write port to the operands.

An op reads one entry at most. The entry is read only when ``iss_valid`` is
high and ``iss_mem_sel`` is not 0, and the read has no side effect. The buffer
is not reset and keeps its content through either reset, so an entry that has
not been written since power-up returns unknown data. The op still completes
and returns a result, whose value is then undefined.


Fill bus
========

The fill bus passes through one register stage in each of the eight lane
tiles and through no other register. A beat presented on ``fill_in_`` in
cycle t appears on ``fill_out_`` in cycle t+8, unchanged and unchecked. The
L2 may present a beat in any cycle, and the bus has no backpressure. ``fill_out_data`` and ``fill_out_ecc`` carry no meaning while
``fill_out_valid`` is low. A tile disabled for yield still passes the bus.

During a core reset ``fill_out_valid`` is low, beats on the bus are dropped,
and ``fill_in_`` is ignored (see `Resets`_).


Control registers
=================

AHB-Lite transfers
------------------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high in an address phase. ``ahb_haddr[7:0]`` selects the register. Accesses
to the three registers below are performed as 32-bit word accesses whatever
``ahb_hsize`` says, so a narrow write writes all 32 bits from
``ahb_hwdata``. Software should use word accesses.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Access
     - Response
   * - Offset 0x00, 0x04 or 0x08, core domain out of reset
     - Wait states while the handshake with the core domain runs, then OKAY.
   * - Offset 0x00, 0x04 or 0x08, core domain in reset
     - Two-cycle ERROR response, no effect.
   * - Any other offset, unaligned ones included
     - OKAY with no wait state. A read returns 0 and a write is ignored.
   * - Any access while the fabric domain is in reset
     - ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. The transfer has no
       effect and read data carries no meaning. A master drives
       ``ahb_htrans`` IDLE while ``fabric_rst_n`` is low, as AHB-Lite asks
       of it during reset.
   * - Address phase sampled at one of the two edges before the fabric side
       acts after a reset (F and F+1, see `Fabric reset`_)
     - Held: wait states up to edge F+2, then served as if its address phase
       had been sampled there.

The number of wait states depends on the phase between the two clocks and on
whether the previous register access has finished its handshake. At the
nominal frequencies an access ends after at most 10 wait states. A master
must not rely on a fixed number.

The ERROR response takes two cycles: in the first ``ahb_hreadyout`` is 0 and
``ahb_hresp`` 1, in the second both are 1. The core domain is seen in reset by
the fabric side through a synchronizer, as described under `Resets`_.

Accesses are served one at a time in the order of their address phases. The
next transfer's address phase is held by the wait states of the current one,
so a write followed by a read of the same register returns the written value
(for FLAGS and STATUS, the value after the clear).

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 9 10 48

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - LANE_DISABLE
     - 7:0
     - RW
     - 0x00
     - Bit k disables lane k for yield. Cleared only when both resets are
       asserted together (see `Both resets`_).
   * - 0x00
     - LANE_DISABLE
     - 31:8
     - RO
     - 0
     - Reserved, read as 0, writes ignored.
   * - 0x04
     - FLAGS
     - 31:0
     - W1C
     - 0
     - Sticky exception flags, one nibble per lane in the layout of
       ``res_flags``. Cleared by a core reset.
   * - 0x08
     - STATUS
     - 0
     - W1C
     - 0
     - Sticky. An op named a disabled lane. Cleared by a core reset.
   * - 0x08
     - STATUS
     - 1
     - W1C
     - 0
     - RESERVED_OP. Sticky. An op of code 6 or 7 was issued.
       Cleared by a core reset.
   * - 0x08
     - STATUS
     - 31:2
     - RO
     - 0
     - Reserved, read as 0, writes ignored.

.. list-table:: FLAGS fields (k = 0 to 7)
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Meaning
   * - 4k
     - Invalid raised by a result of lane k
   * - 4k+1
     - Overflow raised by a result of lane k
   * - 4k+2
     - Underflow raised by a result of lane k
   * - 4k+3
     - Inexact raised by a result of lane k

binary128 results set bits 3:0. The flags of a result and its STATUS events
are ORed into the registers at the edge that loads the result register (E9).
STATUS bit 0 is set by an op that names a disabled lane (see `Active
lanes`_). STATUS bit 1 is set by every op issued with ``iss_op`` 6 or 7,
whatever its format, lane mask and LANE_DISABLE, and by no other op. An op
that a core reset ignores or drops sets neither bit. Writing 1 to a FLAGS or
STATUS bit clears it, writing 0 leaves it. When a flag or STATUS bit is
raised at the same core edge at which a write clears it, the bit stays set.

STATUS bit 1 is present from release 1.2 on. Releases 1.0 and 1.1 read it as
0, like the reserved bits.


Resets
======

Each reset is asserted asynchronously and released through a two-register
synchronizer in its clock domain. The registers behind it reset
synchronously, so the clock must run while the reset is low. Each reset must
be held low for at least four cycles of its own clock. Only control state is
reset. Datapath registers and the load buffer are not.

Core reset
----------

Let R be the first rising edge of ``core_clk`` at which ``core_rst_n`` is
sampled high by the synchronizer. If ``core_rst_n`` rises close to an edge, R
is that edge or the next one. The issue, load-write and fill inputs are
ignored at the edges from the first edge after ``core_rst_n`` falls up to and
including R+1, and accepted from R+2 on. An op issued in the cycle that ends
at edge R+2 is the first one accepted, and its result is presented in the
cycle that starts at R+10.

Since R depends on where the asynchronous rise of ``core_rst_n`` falls
between two edges, the block tells its senders when it accepts inputs on the
output ``core_ready``, a register on ``core_clk``:

* ``core_ready`` is 0 from the first ``core_clk`` edge after ``core_rst_n``
  falls, and rises at edge R+2, with the first accepted input. It is 0 after
  the first edge at which the power-on reset is applied.
* An issue, load write or fill beat presented in a cycle in which
  ``core_ready`` is 1, and ``core_rst_n`` has not fallen, is accepted. Its
  result or its fill beat comes as for any other, and a load write is applied.
* An input presented in a cycle in which ``core_ready`` is 0 may be ignored:
  those presented in the cycle that ends at R+2, the one before
  ``core_ready`` rises, are accepted, and all earlier ones since the reset
  are not.

A sender that is released by the same reset holds its issue, load-write and
fill traffic until it sees ``core_ready`` at 1. A scheduler that wakes
dependent ops by the fixed latency counts only ops issued with ``core_ready``
at 1, or at R+2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State
     - In a core reset
   * - Ops in flight
     - Dropped. No result is presented for an op whose result was not
       presented before the first ``core_clk`` edge after ``core_rst_n``
       falls.
   * - ``res_valid``, ``fill_out_valid``
     - Low from that edge until the first accepted op or beat arrives.
   * - Fill beats in flight
     - Dropped.
   * - Load writes
     - A write accepted in the two cycles before the reset is asserted may or
       may not be written. Each such write is written whole or not at all, and
       a later one only if the earlier ones are. Earlier writes are kept.
   * - Load-buffer content
     - Kept.
   * - FLAGS, STATUS
     - Cleared to 0.
   * - LANE_DISABLE
     - Kept, unless the fabric reset is asserted at the same time.
   * - AHB register access
     - Ends with the two-cycle ERROR response and has no effect.

The fabric side learns of a core reset through a synchronizer on
``fabric_clk``, two or three ``fabric_clk`` edges after ``core_rst_n`` falls.
An access to the three registers that is in progress when the fabric side
sees the reset ends with ERROR. A read ending so returns no data. A write ending
so has taken effect only if the core side performed it before ``core_rst_n``
fell, so a write whose address phase is sampled after the fall has no effect. After ``core_rst_n`` rises, an access whose
address phase is sampled at the first ``fabric_clk`` edge ends with ERROR, and
one whose address phase is sampled at the fifth edge or later is served.
Between these, either outcome can occur. Once released, ``core_rst_n``
must stay high for at least four ``fabric_clk`` cycles plus four ``core_clk``
cycles (13.8 ns at the nominal frequencies).

Fabric reset
------------

A fabric reset alone leaves the pipe running. Ops, load writes and the fill
bus continue undisturbed, and LANE_DISABLE, FLAGS and STATUS keep their
values, with FLAGS and STATUS still collecting events. During the reset
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY, and transfers have no
effect, except for the wait states described below after an address phase
that a master presents against the rule. An access in progress when the reset is asserted is abandoned, and a
write then may or may not have taken effect. The core side of the handshake
is cleared by the fabric reset, synchronized into the core domain, so that no
stale request is served later.

Let F be the first rising edge of ``fabric_clk`` at which ``fabric_rst_n`` is
sampled high by its synchronizer. The slave's registers are released at F+1
and act from F+2 on. A master that is released by the same reset may start a
transfer whose address phase is sampled at F or F+1. Such an address phase is
not lost: its data phase is held with ``ahb_hreadyout`` at 0 up to edge F+2,
at which the slave takes it as if its address phase had been sampled there. A
write to LANE_DISABLE in the first transfer after the reset therefore takes
effect, and a read returns the register's value. Once released,
``fabric_rst_n`` must stay high at least until edge F+2.

While ``fabric_rst_n`` is low, ``ahb_htrans`` must be IDLE. An address phase
that is nevertheless sampled before F has no effect, and may hold
``ahb_hreadyout`` at 0 in the two cycles that follow the edge at which it is
sampled. This includes an address phase
sampled at the first edge after ``fabric_rst_n`` rises, where the rise falls
so close to that edge that the synchronizer still samples it low and F is the
next edge. A master must therefore not have its first address phase sampled
before the second ``fabric_clk`` edge after ``fabric_rst_n`` rises.

Both resets
-----------

When both resets are asserted together, the core and fabric domains reset as
above and LANE_DISABLE is also cleared to 0. This is the power-on reset. The
two resets must overlap for at least four ``fabric_clk`` cycles (10 ns), with
both clocks running. The two registers that hold an address phase over the
release of the fabric reset have no reset and power up unknown, so
``ahb_hreadyout`` may be 0 until the second ``fabric_clk`` edge of the
power-on reset.

Resets that are more than three ``core_clk`` cycles apart leave LANE_DISABLE
unchanged. A shorter gap, or an overlap shorter than four ``fabric_clk``
cycles, may or may not clear it.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Load write to entry n accepted in cycle t, op reading entry n issued in
       cycle t, t+1, t+2 or later
     - Issues in t and t+1 read the old content, issues from t+2 on read the
       new content. The write and the read do not act on the same clock edge.
   * - Load writes to one entry in consecutive cycles
     - Applied in the order accepted. Later bytes replace earlier ones where
       both masks are set.
   * - Flag or STATUS bit raised at the edge at which a W1C write clears it
     - The bit stays set. Other bits named in the write are cleared.
   * - LANE_DISABLE written while ops are in flight
     - An op whose issue cycle ends (edge E1) before the ``fabric_clk`` edge
       that samples the write's address phase uses the old value. An op whose
       issue cycle ends after the edge at which the write's data phase ends
       (``ahb_hreadyout`` high) uses the new value. An op issued in between
       uses one of the two, all eight bits from the same value. Once an op has
       used the new value, all later ops do. Ops already in flight are not
       affected.
   * - FLAGS or STATUS read while results arrive
     - The value includes all results presented before the address phase
       and none presented after the data phase ends. Results presented during
       the access may or may not be included. The value is the register's
       content at one ``core_clk`` edge during the access.
   * - FLAGS or STATUS written (W1C) while results arrive
     - Bits from results presented before the address phase are cleared where
       the write has a 1. Bits from results presented after the data phase
       ends are set. Results during the access may be either.
   * - AHB access to a register during a core reset
     - Two-cycle ERROR, no effect (see `Core reset`_).
   * - AHB access to another offset during a core reset
     - OKAY with no wait state, read data 0.
   * - Core reset asserted alone during traffic
     - See `Core reset`_. The fabric side stays in operation.
   * - Fabric reset asserted alone during traffic
     - See `Fabric reset`_. The core side stays in operation.
   * - Back-to-back AHB accesses
     - Served in order. Each completes in the core domain before the next
       one's handshake starts.
   * - Ops of both formats in consecutive cycles
     - No conflict. Each result appears nine cycles after its issue.
   * - Op, load write and fill beat in the same cycle
     - No conflict. Each has separate paths and registers.
   * - AHB access in the first ``fabric_clk`` cycle after a reset ends
     - After a core reset, ERROR with no effect. After a fabric reset, held
       with wait states up to edge F+2 and then served (see `Fabric reset`_).


Scan and test
=============

The block is fully scanned. The scan flop of the cell library has only an
inverted output, so the data is inverted at each flop along a chain. The
pattern tool takes this from the chain definitions. In mode ``shift`` both
clocks run at 200 MHz with ``test_mode`` at 1. ``scan_en`` is 1 while the
chains shift and 0 in a stuck-at capture cycle, and it opens the lane clock
gates. ``test_mode`` bypasses the reset synchronizers, so the reset pins act
directly on the registers at the next clock edge, and the tester drives them
like ``scan_en``, within the budgets of `Port timing`_.

The tester must drive ``core_clk`` and ``fabric_clk`` from one source in
shift and capture, with their edges together at the block's ports. The
constraints of mode ``shift`` time the two clocks as one, so the paths
between the control registers of the two domains and the paths from
``scan_en`` into the fabric chain have setup and hold checks in that mode.
For this the fabric clock's tree is delayed to match the core clock's at the
control registers, which moves the reference edge of ``fabric_clk`` (see
`Port timing`_).

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``scan_in`` / ``scan_out`` index
     - Clock
     - Chain
   * - 4k + j (k = 0 to 7, j = 0 to 3)
     - ``core_clk``
     - Chain j of lane tile k
   * - 32 to 39
     - ``core_clk``
     - Top-level core chains
   * - 40
     - ``fabric_clk``
     - Top-level fabric chain

A chain holds at most about 1,000 flops of one clock domain. The reset
synchronizers are not on any chain. Chains are stitched after synthesis, so in
RTL simulation ``scan_out`` is 0 and ``scan_in`` is not read.


Lane tile ports
===============

``fma_lane`` is hardened once and placed eight times (``u_lane0`` to
``u_lane7``). Its inputs go straight into registers and its outputs come
straight from registers. All pins except the fill bus are on the south edge.
The fill-bus pins are on the west and east edges, at the same layer and track
for each bit, in the middle of the tile's height.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 8 55

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - south
     - Tile clock. The datapath runs on a gated branch, the fill bus on the
       ungated clock.
   * - ``core_rst_sync_n``
     - in
     - 1
     - south
     - Synchronous reset, active low, from the top's synchronizer. Resets the
       stage valid bits and the fill valid bit.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan enable, also the test enable of the clock gate.
   * - ``scan_in``
     - in
     - 4
     - south
     - Chain inputs.
   * - ``scan_out``
     - out
     - 4
     - south
     - Chain outputs.
   * - ``in_valid``
     - in
     - 1
     - south
     - An op for this lane is captured at the next edge (E2).
   * - ``in_fp128``
     - in
     - 1
     - south
     - binary128 partial product: multiply ``in_a[56:0]`` by ``in_b[56:0]``
       as unsigned integers.
   * - ``in_rm``
     - in
     - 2
     - south
     - Rounding mode, binary64 only.
   * - ``in_add_off``
     - in
     - 1
     - south
     - Addend suppressed (FMUL).
   * - ``in_a``, ``in_b``, ``in_c``
     - in
     - 64 each
     - south
     - binary64 operands with the op's sign flips and constant applied. In
       binary128 mode only ``in_a[56:0]`` and ``in_b[56:0]`` are used.
   * - ``out_data``
     - out
     - 64
     - south
     - binary64 result from the lane output register, loaded at E8 of a
       binary64 op only and held between such ops.
   * - ``out_flags``
     - out
     - 4
     - south
     - Flag nibble of that result, loaded and held as ``out_data``.
   * - ``pp_data``
     - out
     - 114
     - south
     - Resolved 114-bit product of the two halves, loaded at E5 of an op
       only and held between ops.
   * - ``fill_in_valid``, ``fill_in_data``, ``fill_in_ecc``
     - in
     - 1, 256, 32
     - west
     - Fill bus in.
   * - ``fill_out_valid``, ``fill_out_data``, ``fill_out_ecc``
     - out
     - 1, 256, 32
     - east
     - Fill bus out, one register stage later. The valid bit is reset by
       ``core_rst_sync_n``.

``out_data`` and ``out_flags`` are not zeroed by the tile for inactive ops. The
top masks them with the lane-active bit that travels with each op. In
binary128 mode lane 0 receives the low halves of a and b, lane 1 the low half
of a and the high half of b, lane 2 the high half of a and the low half of b,
and lane 3 both high halves. The tile's clock gate is enabled while
``in_valid`` is high, while any stage holds an op, and while
``core_rst_sync_n`` is low.
