Closure: both levels signed off with the outline goals in force
===============================================================

``make signoff`` was run once on commit 9044f4a in a fresh clone of the repository, with an
empty build folder, an empty HOME and only PATH and the kit's variables set. It built the
tile from synthesis to its views and GDS, ran the tile's whole sign-off, built the top and
its views to GDS, ran the top's whole sign-off, then the project's own checks with their bad
inputs and ``make handoff``. Layout ran on 4 threads at both levels and sign-off on 6. The
RTL is the frozen RTL of commit bdcc4a1 with one later change, the reset synchronizer's
bypass as a placed cell (commit cc62415, design review finding 19). Both levels' release
runs (``signoff run --release``) followed on the same build.

.. image:: img/closure_top_final.png
   :width: 640

Changes since ``frozen_signoff``
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Cause
   * - Mode ``shift`` leaves ``scan_en`` free at both levels (budget 2.0 ns at the block,
       2.2 ns at the tile) and times the two clocks as one. Both levels buffer the
       ``scan_en`` port. The tile repairs limits and hold with the enable free after
       global routing, and the top repairs the routed block once more under the
       constraints of mode ``shift`` (new stage ``8_shift``). The views carry the
       enable's arcs.
     - Finding 14: the enable's fall before a capture cycle reached no timing check.
   * - A chain of ``BUFx4`` cells ahead of the fabric clock's tree, added at the clock
       tree stage until the fabric registers' mean arrival is within half a buffer of
       the core-side control registers' (13 buffers, 339.5 against 329.0 ps in the flow
       at SS). The
       stated latency of the ``fabric_clk`` reference edge moves with it.
     - With the clocks timed as one, 73 paths from the fabric to the core control
       registers missed hold by up to 170 ps in mode ``shift``.
   * - Each ``pp_data`` bit driven by a port inverter of its own from its QN-only
       register, its budget 775 ps with a 15 fF load. Controls 550 ps, results 660 ps,
       fill-bus inputs 670 ps.
     - Finding 10, and the budget check's misses on three routed tops (``pp_data`` 22.2
       ps, ``out_flags`` -24.7 ps, ``in_valid`` 19.8 and 21.9 ps).
   * - ``rst_sync``'s bypass as an ``AO21x1`` cell, and the crossing entry that excused
       the old one removed.
     - Finding 19.
   * - A clock-gating checker bound into the project's bench runs, and five clock-gating
       faults in the top's sign-off configuration.
     - Finding 20.
   * - Block views (LEF, Liberty at SS, TT and FF), ``make handoff``, committed views
       under ``[[rebuilt]]``, pin order tables, and the Liberty, LEF and budget checks.
     - Hand-off to chip integration.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Finding
     - Before
     - After (this run)
   * - 10, ``pp_data`` budget
     - the top needed up to 748.5 ps of 750 ps, the tile met it by 12 ps
       (``frozen_signoff``)
     - the tile meets 775 ps with a port inverter of its own, but four groups
       (``in_b``, ``pp_data``, ``in_valid``, ``in_a``) keep only 7.4 to 10.4 ps over the
       top's need against 25 ps (listed miss)
   * - 14, scan enable
     - held in both modes, timed in neither; freed in a trial, tile hold -36.8 ps at
       two SE pins and no port buffer
     - mode ``shift`` setup +2,105.7 ps (tile) and +326.8 ps (top), hold +6.2 and +9.3
       ps at FF, electrical and crossings pass
   * - 19, reset bypass
     - a crossing of scheme ``other`` excused ``core_rst_n``; without it 77 unlisted
       crossings
     - crossings 14 of 14 without that entry
   * - 20, clock-gating mutants
     - five mutants that no check saw
     - faults 5 of 5 caught by the four-state bench with the checker; still survivors in
       sign-off's mutant draw (27 of 30, 18 of 20)
   * - 21, README figures
     - tile utilization and top SLVT share from trial placements
     - every figure of the targets table from this run

Results
-------

The run took 77 min 25 s and exited 1, on the two own checks listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Step
     - Wall time
     - Result
   * - tile layout, synthesis to views and GDS
     - 62 s
     - pass
   * - tile sign-off
     - 742 s
     - ``SIGNOFF PASS fma_lane: 28 passed; not applicable: frozen, macros, antenna,
       levels, faults, record``
   * - top layout and views
     - 203 s
     - pass
   * - top sign-off
     - 3,463 s
     - ``SIGNOFF PASS fma_pipe: 31 passed; not applicable: frozen, antenna, record``
   * - own checks with their bad inputs, clock checks of both levels
     - 166 s
     - 22 of 24 pass; ``check-flat`` and ``check-budgets`` miss (listed)
   * - ``make handoff``
     - 10 s
     - 24 files and the manifest in ``build/handoff/``

The release runs (``signoff run --release``, every check with the release bars) ran on the
same build, the tile's after its sign-off step and the top's beside the top's sign-off
step:

* ``SIGNOFF PASS fma_lane: 29 passed; not applicable: frozen, macros, antenna, levels,
  faults`` (19 min 32 s, the record check passing against the figures just written)
* ``SIGNOFF PASS fma_pipe: 32 passed; not applicable: frozen, antenna`` (57 min 8 s)

``make handoff`` wrote 24 files and the manifest, which names commit 9044f4a. The clock
check of this run compared the port registers' mean arrival with the latencies then
stated (285.6 and 298.4 ps at SS), within the 30 ps tolerance; the stated latencies are now
this run's sign-off means (284.3 and 316.8 ps at SS). An earlier clean run of the same
flow on commit f4630cf gave the same layouts, byte for byte, and failed only the top's
rebuilt check, since its committed block views came from the stale layout of the working
build.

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
     - +4.6
     - +55.5
     - +74.5
     - +0.4
     - +138.0
     - +211.7
   * - hold, func
     - +23.1
     - +15.3
     - +6.2
     - +28.7
     - +18.2
     - +9.3
   * - setup, shift
     - +2,105.7
     - +2,321.3
     - +2,440.6
     - +326.8
     - +516.6
     - +628.3
   * - hold, shift
     - +23.1
     - +15.3
     - +6.2
     - +28.7
     - +18.2
     - +9.3

TNS is 0 in every mode and corner at both levels. The block meets setup at SS in mode
``func`` by 0.4 ps, so it has no margin left there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fma_lane``
     - ``fma_pipe``
   * - DRC (kit deck, 258 rules)
     - 0 judged violations
     - 0 judged violations; 193,244 markers in 16 rules that stock blocks break, on 147 of
       732 windows, not judged
   * - LVS (traced, no device extraction in the kit)
     - 0 shorts, 0 of 19,742 nets open
     - 0 shorts, 0 of 46,551 nets open
   * - Router
     - 0 violations
     - 0 violations, 9 gcell edges one track over after global route
   * - Static drop, VDD / VSS (limit 1% in the tile, 2% in the top grid)
     - 0.31% / 0.30%
     - 1.64% (11.5 mV at SRAM 0) / 1.93% (13.5 mV at SRAM 7)
   * - Power at TT on the workload run
     - 10.34 mW
     - 186.6 mW
   * - Clock slew at TT (limit 60 ps)
     - 27.6 ps
     - 55.9 ps
   * - Port registers from their mean at SS (limit 47.2 ps in func)
     - 2.6 ps
     - 11.2 ps (``core_clk``), 0.5 ps (``fabric_clk``)
   * - Mutants, all / control
     - 28 of 30 / 14 of 20
     - 27 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 100% (210 of 210) / 100% (71 of 71)
     - 100% (557 of 557) / 100% (205 of 205)
   * - Faults
     - none listed
     - 5 of 5 caught
   * - Goals (outline)
     - 5,107.8 um2 in 5,105 to 5,111
     - 71,807 um2 in 71,790 to 71,825
   * - Cells after routing, without taps and fill
     - 17,538
     - 39,397 (8 x 17,538 + 39,397 = 179,701 in the block)

Targets
-------

The README's targets table, from this run:

.. list-table::
   :header-rows: 1
   :widths: 34 22 28 16

   * - Target
     - Specification
     - Measured
     - Run
   * - Sign-off, tile
     - SIGNOFF PASS
     - PASS
     - this run
   * - Sign-off, top
     - SIGNOFF PASS
     - PASS
     - this run
   * - Core clock at SS, 5% OCV, tile
     - 943 ps
     - setup +4.6 ps, hold +6.2 ps (FF)
     - this run
   * - Core clock at SS, top
     - 943 ps
     - setup +0.4 ps, hold +9.3 ps (FF)
     - this run
   * - Scan shift and capture, mode ``shift``
     - 200 MHz, ``scan_en`` timed
     - setup +2,105.7 ps (tile) and +326.8 ps (top) at SS
     - this run
   * - Latency, binary64 and binary128
     - at most 9 and 11 cycles
     - 9 and 9
     - bench ``test=workload``
   * - Throughput
     - one op per cycle
     - 1 (binary64), 1 (binary128)
     - bench ``test=workload``
   * - Fill bus
     - exactly 8 cycles
     - 8
     - bench ``test=workload``
   * - Clock insertion, tile and block
     - at most 350 ps and 595 ps
     - 158.3 ps and 342.7 ps at SS
     - this run
   * - Clock skew across the block
     - at most 100 ps
     - 60.0 ps at SS
     - this run
   * - Tile outline and utilization
     - 71.388 x 71.550 um, 52%
     - as specified, 51.7% routed
     - this run
   * - Block outline
     - 609.984 x 117.720 um
     - as specified
     - this run
   * - Strip utilization
     - 54%
     - 26.0% (listed miss)
     - this run
   * - SLVT share
     - at most 35%
     - tile 4.8%, top 2.0%, both routed
     - this run
   * - Static IR drop, tile and top
     - at most 1% and 2%
     - 0.31% and 1.93%
     - this run
   * - Power at TT on the workload
     - no limit
     - block 186.6 mW, tile 10.34 mW
     - this run
   * - Tile views against flat timing
     - within 10 ps
     - within 5.6 ps in ``func``; in ``shift`` up to 12.9 ps at ``core_rst_sync_n`` of
       the tiles (listed miss), 5.6 ps elsewhere
     - this run
   * - Block and tile views against their own timing
     - within 10 ps
     - within 1.2 ps (block), 0.5 ps (tile)
     - this run
   * - Tile port budgets over the top's need
     - at least 25 ps
     - 7.4 to 10.4 ps in four groups (listed miss), 54.6 ps or more in the other fifteen
     - this run
   * - Coverage, lines and branches
     - at least 90%
     - 100% and 100% at both levels
     - this run
   * - Mutants, all and control
     - at least 85% and 70%
     - top 90% and 90%, tile 93.3% and 70%
     - this run
   * - Placed cells
     - about 220,000
     - 179,701 (8 x 17,538 and 39,397 routed), short of the target
     - this run

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - floorplan, scan, X after reset, SLVT share
     - pass, each bad input fails; one listed miss (strip utilization 26.0%); SLVT 4.8%
       in the routed tile and 2.0% in the routed top; chains of 543 and 544 flops in the
       tiles, 811 and 812 at the top, 73 in the fabric chain
   * - flat timing against the views
     - mode ``func`` within 5.6 ps at SS and FF; mode ``shift`` up to 12.9 ps (SS, 8
       pins) and 11.4 ps (FF, 3 pins) at the tiles' ``core_rst_sync_n`` against 10 ps,
       every other pin within 5.6 ps (listed miss)
   * - tile port budgets
     - ``in_b`` 7.4 ps (lane 3), ``pp_data`` 7.9 ps (lane 1), ``in_valid`` 8.0 ps
       (lane 1) and ``in_a`` 10.4 ps (lane 3) against 25 ps (listed miss), the other
       fifteen groups 54.6 ps or more
   * - Liberty views against their own level's timing
     - block within 1.2 ps, tile within 0.5 ps at SS and FF, against 10 ps
   * - LEF abstracts
     - both outlines, 968 and 3,482 pins by name, side, layer, position and order, supply
       pins and obstructions as expected
   * - clock insertion and skew
     - tile 158.3 ps and block 342.7 ps at SS (limits 350 and 595 ps), skew 15.9 and 60.0
       ps (limit 100 ps), tile clock pins within 8.6 ps; port registers' mean 283.4 ps
       (``core_clk``) and 318.3 ps (``fabric_clk``) at SS, within 30 ps of the stated
       latencies

The flat check's miss sits on the path from the ``core_rst_n`` port through the
test-mode bypass, which only mode ``shift`` opens, and which the constraints bound with
``set_max_delay -ignore_clock_latency``. A view's setup arc holds the tile's own clock
latency, which that exception cannot leave out inside the tile. Timing the reset ports in
mode ``shift`` as synchronous inputs instead removed it, but failed removal at the
synchronizers by 53 ps and hold into the fabric-side synchronizer by 44 ps, so that was
not kept. The budget miss follows from the top's flow timing the tiles by their views: it
leaves any slack that a tile gives to its own paths, and its share of a tile-pin path
moved by up to 80 ps between the routes of this work. An earlier layout of the
working build, whose placement had not followed later changes, met every group but
``in_valid`` (22.1 ps) and setup at SS by 45.5 ps. The flow now redoes each stage when the
constraints or the tile's views change, and the clean build gives the layout above.

.. image:: img/closure_top_congestion.png
   :width: 640

The tile as routed in this run, supply straps hidden:

.. image:: img/closure_lane_final.png
   :width: 400

Not checked
-----------

The load-buffer macros have no layout and a typical view only, so timing and drop at them
are estimates. Sign-off's mutant draw still counts the clock-gating mutants as survivors,
since its bench may not reach inside the design. The TT views are written but not compared
by the Liberty check, which runs at SS and FF. The block abstract is held only by the
project's LEF check, since sign-off has no check of a block's own LEF.
