Frozen RTL: both levels rebuilt and signed off from a clean checkout
====================================================================

``make signoff`` was run once on commit 418aa0a in a fresh clone of the repository, with an
empty build folder, an empty HOME and only PATH and the kit's variables set. It builds the
tile from synthesis to its views and GDS, runs the tile's whole sign-off, builds the top to
its GDS on those views, runs the top's whole sign-off, and then the project's own checks with
their bad inputs. The RTL is the frozen RTL of commit bdcc4a1. Layout ran on 4 threads in
the tile and 6 in the top, sign-off on 6.

.. image:: img/frozen_top_final.png
   :width: 640

Changes since the top route
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause
   * - ``core_ready`` output, and the AHB-Lite slave holds an address phase sampled at F or
       F+1 of a fabric reset's release and serves it at F+2 (RTL, bdcc4a1)
     - A sender released by the same reset could not tell when the block accepts, and the
       first AHB write after a fabric reset was answered OKAY and lost (design review,
       finding 17)
   * - Macro grid over each load-buffer macro, M8 pairs at a sixth and M9 pairs at a fifth
       of the bump pitch
     - Static drop 3.16% on VDD and 4.00% on VSS against 2% in the top route
   * - Shift budgets of the fabric chain's scan ports against ``fabric_clk``
     - -1.41 ns in shift mode, since against ``core_clk`` they fell under the crossing bound
   * - A delay cell, held against later repairs, as the fabric chain's scan input buffer
     - Shift-mode hold -10.1 ps at FF through a plain buffer, which the flow's functional
       repairs do not see
   * - The repair on the routed block frees the scan enable and leaves it out of timing
     - A trial layout failed sign-off's slew limit at 12 pins of the scan enable's tree
       (361 ps at SS against 320), which both modes hold by case analysis
   * - Tile budgets at least 50 ps above the routed top's arrivals
     - The top delivered ``in_valid``, the reset, the results and the fill bus later than
       the tile's constraints assumed (finding 10)
   * - Tile outline fixed at 71.388 x 71.550 um, both outlines in the floorplan check
     - Finding 11; the placed tile is byte-identical to the computed one

Power grid
----------

A drop analysis in a layout session, fed with the instance powers of the earlier sign-off
run and the bump feed points, repeated that run's 22.1 and 28.0 mV exactly. Each macro
draws about 9 mW on 234 um2, some thirty times the strip's density. Its M4 pins met four M5
straps a net, and the current left the macro on six M6 straps towards the core's M7 straps,
one a net every 10.8 um. M9 had one strap a net every 20 um, so each pad fed one strap, and
the strip's bottom row lay 40 to 55 um from the nearest pad of its net. Each change below
was judged on a full layout of the top before this run's RTL change:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Grid
     - VDD (mV)
     - VSS (mV)
     - Overflow
     - WNS at global route (ps)
   * - as in the top route
     - 22.1
     - 28.0
     - 9
     - -1.6
   * - macro grid: M5 at 1.08 um and M7 at 2.16 um over each macro
     - 17.6
     - 23.2
     - 16
     - -4.8
   * - M8 pairs at a sixth and M9 at a quarter of the bump pitch
     - 16.6
     - 17.5
     - 24
     - -19.0
   * - both
     - 11.6
     - 13.6
     - 7
     - +1.5
   * - both, with M6 straps over the macros as well
     - 12.2
     - 14.3
     - 26
     - +26.5
   * - both, with M9 at a fifth of the pitch (kept)
     - 11.5
     - 13.4
     - 7
     - +1.5

Wider M5 straps over the macros (0.216 um) read 10.1 to 10.3 mV on VDD, but their vias took
M4 pads that the kit's rules flag (M4.W.3), and were dropped. Overflow and the slack after
global route moved between 7 and 31 edges and -19 and +27 ps with any change of the grid on
the same placement, by the repair's response, not by the tracks that the grid takes (2.2% of
M5 and 1.6% of M7, all over the macros).

Results
-------

The run took 53 min 35 s and exited 0. Each step of the script:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Step
     - Wall time
     - Result
   * - tile layout, synthesis to views and GDS
     - 43 s
     - pass
   * - tile sign-off
     - 566 s
     - ``SIGNOFF PASS fma_lane: 26 passed; not applicable: frozen, macros, antenna,
       rebuilt, levels, goals, faults, record``
   * - top layout, synthesis to GDS
     - 99 s
     - pass
   * - top sign-off
     - 2,410 s
     - ``SIGNOFF PASS fma_pipe: 29 passed; not applicable: frozen, antenna, rebuilt,
       faults, record``
   * - floorplan, scan shift, X after reset, SLVT share, flat timing, each with its bad
       input; clock insertion and skew of both levels, each with its bad input
     - 100 s
     - pass, 14 of 14

Both sign-off runs wrote their figures to ``runs/signoff.csv`` (``--record``), so their
record check is not applicable in this run.

Timing from the sign-off runs, worst slack in ps, with 5% OCV and the extracted layout:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Slack
     - tile SS
     - tile TT
     - tile FF
     - top SS
     - top TT
     - top FF
   * - setup, func
     - +14.5
     - +65.2
     - +89.1
     - +49.0
     - +189.5
     - +238.7
   * - hold, func
     - +19.5
     - +11.0
     - +6.1
     - +26.8
     - +15.6
     - +9.2
   * - setup, shift
     - +2,624
     - +2,672
     - +2,699
     - +294.8
     - +510.2
     - +620.5
   * - hold, shift
     - +19.5
     - +11.0
     - +6.1
     - +26.8
     - +15.6
     - +9.2

TNS is 0 in every mode and corner at both levels. The top's worst setup path runs from the
back end's normalized exponent to ``res_data[36]``; its worst hold at FF is an AHB write
data input. In shift mode the top's worst setup is the reset port into the flag registers
(test mode bypasses the synchronizer).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fma_lane``
     - ``fma_pipe``
   * - DRC (kit deck, 258 rules)
     - 0 judged violations
     - 0 judged violations; 191,609 markers in 15 rules that stock blocks break, on 147 of
       732 windows, not judged
   * - LVS (traced, no device extraction in the kit)
     - 0 shorts, 0 of 19,730 nets open
     - 0 shorts, 0 of 44,925 nets open
   * - Router
     - 0 violations
     - 0 violations, 15 gcell edges one track over after global route
   * - Static drop, VDD / VSS (limit 1% in the tile, 2% in the top grid)
     - 0.29% / 0.31%
     - 1.64% (11.5 mV at macro 0) / 1.92% (13.4 mV at macro 7)
   * - Power at TT on the workload run
     - 10.14 mW
     - 184.8 mW (the tiles at 10.14 mW each, 3 mW per SRAM)
   * - Clock slew at TT (limit 60 ps)
     - 24.9 ps
     - 39.6 ps
   * - Port registers from their mean (limit 30 ps)
     - 2.0 ps at SS
     - 10.5 ps at SS
   * - Mutants, all / control
     - 28 of 30 / 14 of 20
     - 27 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 99.5% (the test-mode bypass of the reset synchronizer)
   * - Cells after routing, without taps and fill
     - 17,513
     - 37,788 (8 x 17,513 + 37,788 = 177,892 in the block)
   * - Outline
     - 71.388 x 71.550 um
     - 609.984 x 117.720 um

Clock insertion and skew from ``make top-clock``, flat with the tile's routed netlist and
parasitics in all eight instances (limits 595 ps from the port and 100 ps of skew across
the block; 350 ps inside a tile):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - insertion, port to latest register, with derates
     - 332.1 ps
     - 253.5 ps
     - 211.1 ps
   * - skew across the block, without derates
     - 55.3 ps
     - 43.0 ps
     - 35.6 ps
   * - tile clock pins, spread (plan 20 ps)
     - 8.8 ps
     - 7.8 ps
     - 7.1 ps
   * - ``fabric_clk`` insertion / skew
     - 52.0 / 6.3 ps
     - 37.1 / 4.7 ps
     - 29.8 / 4.2 ps

The latest sink at every corner is the read clock of load-buffer macro 3. Inside the tile,
from its clock pin (``make lane-clock``), the insertion is 154.6 / 114.2 / 93.6 ps with
derates and the skew 16.8 / 13.5 / 13.1 ps without them at SS / TT / FF.

Flat timing against the views
-----------------------------

The script in this run compared flat timing with the top's timing on the views on the
placed top with ideal clocks (worst 1.8 ps, 0 of 14,532 pin checks over 10 ps). A commit
after the run makes ``make signoff`` take the final top. On the final layout of the same
flow (``make check-flat FLAT_STAGE=final``) the worst difference is 3.1 ps, at
``u_lane0/out_data[62]`` at SS, with 0 of 14,532 pin checks over the tolerance in both
modes at SS and FF.

Port clock reference
--------------------

The mean arrival that sign-off gives for the top's port registers, each midway between its
early and late arrival, is 283.9 / 219.7 / 185.8 ps on ``core_clk`` and 45.8 / 32.4 / 25.7
ps on ``fabric_clk`` at SS / TT / FF. These are now the stated latencies of the reference
edge in the interface. The clock check of this run compared the mean late arrival (301.7 ps
at SS) with the earlier figures and passed; after it was changed to count midway as the
constraints do, it reads 282.4 ps at SS.

.. image:: img/frozen_top_congestion.png
   :width: 640

The tile as routed in this run, supply straps hidden:

.. image:: img/frozen_lane_final.png
   :width: 400

Not checked
-----------

The drop analysis session that judged the grid changes is not part of the flow; only the
sign-off figures above stand for the final layout. The load-buffer macros have no layout and
a typical view only, so timing and drop at them are estimates. ``scan_en`` is held at one
value in each mode, so its own paths are timed in neither (design review, finding 14). The
strip's utilization of 26.0% stays a listed miss of the floorplan check.
