Lane tile clock tree, route and sign-off
========================================

The lane RTL of commit 537852f was taken from its placed database through the clock tree,
repair at SS and FF, global and detailed route, fill, extraction, the GDS merge and the
views with ``make lane-final``, on the flow of commit 361c10a, and then signed off with
``signoff run signoff/fma_lane.toml -j 4 --record``. Layout ran on 4 threads. The stages
took 12 s (clock tree and repair), 17 s (global route and repair), 8 s (detailed route and
fill), 6 s (final database and extraction), 11 s (GDS), 16 s (three views) and 13 s (clock
check at three corners). The sign-off run took 24 minutes.

.. image:: img/lane_route.png
   :width: 600

Clock tree
----------

The tile has one clock gate, ``u_clk_gate.u_icg`` (``ICGx1``), with 1,886 registers behind
it, and the 289 fill-bus registers on the ungated clock. The stage finds the gate on the
clock net, fails if anything but a fill-bus register hangs on the ungated branch, moves the
gate from where the placer left it, beside its enable logic at (50.4, 57.8 um), to the
middle of its registers at (36.9, 29.7 um), and keeps it as the RTL's cell. The tree is built
from both branches at once with a skew limit of 20 ps, clock wires priced as M5, and is
then timed with the constraints read again, so that port budgets count from the mean
register arrival.

The buffer type was chosen from the port paths. Every input path counts from the reference
register that the port budgets name, with no common clock path credited against it, so the
5% derates on both clock paths open a gap of about a tenth of the insertion. At SS that gap
narrows the setup window of ``in_a``, ``in_b`` and ``in_c``, while the FF hold fix widens
their paths. Three trees were built on the same placement with ``BUFx4``, ``BUFx8`` and
``BUFx12f`` of one threshold voltage each, and repaired with the same 6 ps hold margin
(placement wires):

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 14 14 10 10

   * - Tree buffers
     - Mean insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
     - Cells
   * - RVT
     - 216.2 / 112.0
     - 18.2 / 12.3
     - -0.3
     - +2.1
     - 728
     - 17,556
   * - LVT
     - 169.8 / 93.4
     - 17.0 / 13.8
     - +7.0
     - +6.6
     - 696
     - 17,501
   * - SLVT
     - 157.4 / 91.3
     - 12.2 / 14.8
     - +13.5
     - +6.4
     - 690
     - 17,485

With RVT buffers the hold repair stopped short of its margin on the operand inputs
(``RSZ-0064``) because setup there had run out. The flow uses the SLVT tree, 96 buffers
(86 ``BUFx8``, 8 ``BUFx12f``, 2 ``BUFx4``), which adds 0.5 points to the SLVT share. The
tree builder's own figure was 161.6 to 163.4 ps at SS. On the extracted tile
(``make lane-clock``):

::

   clock core_clk at SS, 2175 registers, extracted parasitics
     insertion 164.8 ps late with derates (limit 350 ps), 149.3 ps mean, 135.2 ps earliest
     skew 14.6 ps without derates, 29.6 ps with them
   clock core_clk at TT: 124.1 ps late, 109.1 ps mean, skew 14.8 ps
   clock core_clk at FF: 102.8 ps late, 87.5 ps mean, skew 15.7 ps

The fill-bus registers are the latest at every corner, about 5 to 9 ps behind the mean.
``make lane-clock-bad`` holds the same tile to 100 ps and fails as it must
(``clock: MISS at SS: insertion 164.8 ps over 100 ps``).

.. image:: img/lane_clock_tree.png
   :width: 500

Timing through the stages
-------------------------

The flow repairs with SS and FF loaded together, hold to 6 ps, since a register pair inside
a tile reads 4 to 6 ps worse in flat timing at the top.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells, area (um2)
   * - Placement (ideal clock)
     - -9.2
     - not timed
     - 16,756, 2,459.4
   * - Clock tree and repair
     - +14.1
     - +6.0
     - 17,487, 2,536.6
   * - Global route, before repair
     - +9.5
     - +4.7
     -
   * - Global route, repaired
     - +14.1
     - +7.0
     - 17,535, 2,549.7
   * - Detailed route, extracted
     - +11.8
     - +6.7
     - 17,535, 2,549.7
   * - Sign-off
     - +14.9
     - +7.9
     - 17,535, 2,549.7

The repair after the tree inserted 680 hold buffers and the global route 48 more. Of the
728, 385 delay the fill-bus inputs and 332 the operand inputs, whose minimum delay of 0
counts from the reference register. The worst setup paths are the partial-product outputs and the operand
inputs:

::

   sum_e5[78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)           161.8
   sum_e5[78]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)    75.2   237.0
   _16470_/Y              (INVx3_ASAP7_75t_SL)    26.0   262.9   fanout 6
   output1860/Y           (BUFx3_ASAP7_75t_SL)    37.7   300.6
   pp_data[76] (out)                                     301.0
   ...
   slack (MET)                                            11.8

The ``pp_data`` outputs keep 139 ps of the 163 ps that the tile has, and sign-off reads
26.8 ps of slack there, so no copy of the E5 register is needed for them on this layout.

Routing
-------

The global route on M2 to M6, with a quarter of each layer held back, ended without
overflow (``Tightest area (61.6, 27.4) (63.8, 29.6) um: 86% of what detailed routing can
fill``). The detailed route went from 1,187 violations in its first pass to none in the
sixth, with 103,962 um of signal wire and 169,434 vias. Rows were filled with plain fill
cells of each threshold voltage, and the antenna check found nothing (the kit has no
antenna rules). No metal fill was added, as no density rule is checked for the kit, and no
ECO stage was needed. The stage fails on any router or antenna marker left; its count read
31 markers on a copy of the routed tile with one register moved by 0.54 um.

Views
-----

The abstract has the 390 south-edge pins on M5, the 289 fill-bus inputs on M6 at the west
edge and the 289 outputs on M6 at the east edge, and ``VDD`` and ``VSS`` as 13 M6 straps
each. Each Liberty view was written from the extracted tile in a session with its corner
alone, with the derates and without the driving cell on the clock port. The clock latency
inside the tile stands in each view as the clock pin's clock tree paths:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - View (ps)
     - SS
     - TT
     - FF
   * - Latest clock tree path, by clock slew
     - 138.2 to 168.8
     - 107.0 to 128.8
     - 90.3 to 106.9
   * - ``pp_data[0]`` clock to output, least load
     - 228.1
     - 166.0
     - 131.8

Sign-off
--------

A first whole run, on the RTL of commit 5103ebf and the flow of commit 52c7f89, passed
every check but ``record``, since ``runs/signoff.csv`` had no row for the lane. Its worst
setup slack was +11.7 ps at SS and its worst hold slack +8.2 ps at FF.

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fma_lane: run once with --record, and commit it

The recording run on the RTL of commit 537852f ended:

::

   SIGNOFF PASS fma_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (ps unless stated)
     - SS
     - TT
     - FF
   * - Setup, func
     - +14.9
     - +64.7
     - +87.5
   * - Output setup, func (``pp_data``)
     - +26.8
     - +66.4
     - +88.4
   * - Hold, func
     - +25.3
     - +15.8
     - +7.9
   * - Setup, shift
     - +2,554.9
     - +2,630.3
     - +2,672.7
   * - Hold, shift
     - +25.3
     - +15.8
     - +7.9
   * - Mean clock arrival
     - 147.6
     - 108.1
     - 86.9
   * - Port registers from the mean (limit 47.2)
     - 4.6
     - 7.2
     - 9.0

Clock skew 12.1 ps, clock slew at TT 24.0 ps (limit 60). DRC: no violation of the rules
that are judged, and 12,414 markers in 9 rules that stock blocks break too. LVS: no open,
short or missing label, every n-well tapped. Router check: 0 violations. Static IR drop
0.275% on VDD and 0.301% on VSS, against the tile's 1% share. Power 10.06 mW at TT, of
which 1.20 mW clock and 0.014 mW leakage.

The power check runs the top's bench with ``+test=workload`` on the routed netlist of all
eight lanes and counts ``fma_pipe_tb.dut.u_lane0``, as ``designs/fma_lane.json`` names it:
1,048 cycles at 0.943 ns (988.7 ns), with 100% of 70,527 pins annotated.

Not checked
-----------

The flow times the ``func`` mode alone. In ``shift`` the gate's test enable is held at 1,
and the timer then passes no edge through the gate, so the gated registers are untimed in
the flow; the hold paths of the chains are the same in ``func``, where they are repaired,
and sign-off timed both modes. The DRC deck ran on 36 of the die's 64 windows, as sign-off
draws them. The views were not yet compared against flat timing at the top, and the mutants
that survive in the sign-off run (eight, in ``lane_select``, ``lane_lzc`` and the clock
enable) belong to the bench.
