Release 1.3: power recovery, with the reserved-op change in the RTL
===================================================================

``make signoff`` was run on commit 2039c3f in a fresh clone of the repository, with an empty
build folder, an empty HOME and only PATH and the kit's variables set. It built the tile from
synthesis to its views and GDS, ran the tile's whole sign-off in the background while it built
the top to its GDS and views and ran the bench on the RTL, then ran the top's whole sign-off
once the tile's had ended and the machine had room for it, while the project's own checks ran,
and ended with the paths report, ``make handoff`` and the drop map. Layout ran on 4 threads,
each sign-off run on 6. The release runs (``signoff run --release``) of both levels ran on
the same build on 3 threads each, started once the top's layout was done, beside the top's
sign-off.

.. image:: img/release_1_3_top.png
   :width: 640

The routed top (``make top-picture``). Its clock tree, with the strip's new gates and their
trees, is in ``img/release_1_3_clock_tree.png``.

Changes since ``release_1_2_signoff``
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Change
     - Cause
   * - STATUS bit 1 (RESERVED_OP) in ``rtl/``, the bench's reserved-op test and STATUS
       checker in ``tb/`` (the locked bench). The metal-only change stage, its patches,
       configuration and checks leave head; the handoff is the base top.
     - The release 1.2 change in the RTL of record.
   * - Clock gates: eight stage gates in each tile beside the lane's gate (the binary64-only
       stages skip binary128 ops), issue and result columns, binary128 back-end stages,
       load-buffer write registers.
     - The power tables of ``power_release_1_2``: registers that loaded every cycle whatever
       the op.
   * - The strip's gates hang on their column pair's net and are balanced as taps of their
       own; SRAM read clocks never above their column's tap; the ports that open gates keep
       their port buffers; the reference-edge latencies restated.
     - The first gated layouts: skew 170.5 ps (gated registers counted with their columns),
       ``ldw_valid`` without a port buffer, reference latency 31 ps over its window.
   * - Tile partial-product port inverters at their pins.
     - ``check-flat`` 12.7 ps at ``u_lane0/pp_data[104]``: up to 1.2 kOhm of tile wire
       between the inverter and the pin, which a view cannot model.
   * - Tile operand inputs at a 40 ps minimum delay in place of 0.
     - Design review finding 40: about 70 ps of hold cells on every operand path.
   * - Final parasitics and reports of both levels from OpenROAD's extraction with the kit's
       via resistances.
     - Finding 41: the flow read the top 9.4 ps under sign-off.
   * - ``make signoff`` schedules the top's sign-off by memory and prints each run's peak.
     - Finding 39: two runs killed for memory in ``release_1_2_signoff``.
   * - Stage-gate checker and lane output checker in every bench run, 13 new faults.
     - Findings 33 and 34 of the review of the gates.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Step
     - Wall time
     - Result
   * - tile layout, synthesis to views and GDS
     - 168 s
     - pass
   * - top layout and views
     - 420 s
     - pass; final DEFs of both levels byte-identical to the working build's
   * - bench on the RTL (``make bench``), with every checker
     - 238 s
     - 16 passed, 0 failed
   * - tile sign-off (background)
     - 777 s
     - ``SIGNOFF OPEN fma_lane: 27 passed; open: mutants``, peak 2.9 GB
   * - own checks with their bad inputs, select proofs, window check, clock checks,
       paths, hand-off
     - about 10 min
     - all pass, each bad input fails
   * - top sign-off (background, started once the tile's had ended)
     - 3,157 s
     - ``SIGNOFF OPEN fma_pipe: 29 passed; open: mutants, levels``, peak 12.6 GB
   * - drop map
     - 6 s
     - pass

``make signoff`` ended with::

    --- pass pipe-signoff (3157 s, peak 12.6 GB)
    --- pass drop-map (6 s)
    listed miss: strip_utilization: make check-floorplan: the south strip is 26.3% full ...
    listed miss: fma_lane:mutants:control: Sign-off's draw catches 10 of the 20 control ...
    listed miss: fma_pipe:mutants:control: Sign-off's draw catches 11 of the 20 control ...
    30 passed, 0 failed, 3 listed misses (signoff/pending)
    not every target is met: see the listed misses above
    exit 0 after 4108 s

Sign-off's own lines of the two runs::

    SIGNOFF OPEN fma_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF OPEN fma_pipe (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, antenna, record

Every other check passed at both levels, among them the 20 faults of the top (13 new:
twelve gating faults and the lane output fault), drc with 0 violations (202,517 stock
markers not judged), rebuilt (the committed views equal the built ones), goals (power and
bench figures) and slack in both modes at every corner.

Release runs on the same build, beside the top's sign-off:

* ``SIGNOFF FAIL fma_lane (not signed off): 28 passed; failed: mutants`` (25 min), since a
  release allows nothing open.
* ``SIGNOFF FAIL fma_pipe (not signed off): 30 passed; failed: mutants, levels`` (98 min on
  3 threads), on the same rows: the control bar and the tile's verdict.

CI (``.ci/run``) on a fresh clone of 2039c3f with an empty HOME, beside this run's layouts
and the tile's sign-off, ended ``10 passed, 0 failed`` in 1,135 s (18 min 55 s).

Power
-----

Sign-off's power check at TT on the bench's workload run (``test=workload``, 1,005.7 ns),
summed by ``make power-units``. The tables of each unit, split by kind and by internal,
switching and leakage power, are in ``power_release_1_3/`` (whole run from this run; the four
parts of the workload from the window configurations ``signoff/fma_*.w*.toml`` run with
``--only power`` on the working build of 165d5fd, whose final DEFs of both levels are
byte-identical to this run's). Release 1.2's are in ``power_release_1_2/``.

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


The goals of the sign-off configurations pass: ``power_mw`` 8.52 mW of at most 9.52 mW for
the tile, and 164.7 mW of at most 178.0 mW for the block, whose bound is the tiles' goal
(8 x 9.52 mW), the SRAMs (8 x 5.87 mW + 8 x 3.0 mW) and 90% of the strip's own 34.33 mW.
``macro_power_mw`` of the top (139.12 mW) holds the eight tiles at their own run's figure
(8 x 8.516 mW), the eight SRAMs at their Liberty power (5.87 mW each) and the 3.0 mW each
that the limits add. The strip's own logic is therefore ``power_mw`` less ``macro_power_mw``:
25.61 mW against 30.90 mW (90% of 34.33 mW), 25.4% below release 1.2.

By part of the workload (mW, each tile at its part's own figure):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12 12 12

   * - Level
     - b64 1.2
     - b64 1.3
     - b128 1.2
     - b128 1.3
     - mixed 1.2
     - mixed 1.3
     - no op 1.2
     - no op 1.3
   * - Tile
     - 12.22
     - 11.83
     - 9.91
     - 8.07
     - 11.83
     - 7.48
     - 2.16
     - 1.86
   * - Strip's own logic
     - 34.47
     - 26.35
     - 36.50
     - 30.87
     - 34.32
     - 23.63
     - 28.95
     - 11.51

The binary64 part keeps every lane busy at every cycle, so the tile's gates save little
there; the saving is in the binary128, mixed and idle cycles. The strip saves most with no
op (the issue, result and load-buffer registers and the back end stop). Leakage is 0.024 mW
of the tile's 8.52 mW and 0.049 mW of the strip's 25.61 mW at TT, so no threshold-voltage
change is worth making for power.

Clock gating shares
-------------------

From the stage-gate checker in the bench's workload run of this run (``make bench``,
``test=workload``, 1,035 cycles after the first reset), each line the share of cycles with
the gate's clock off:

::

    GATING u_laneN.clock_e2 off 41.8 % of 1035 cycles (8 clocks)
    GATING u_laneN.clock_e3 off 41.8 % of 1035 cycles (8 clocks)
    GATING u_laneN.clock_e4 off 41.8 % of 1035 cycles (8 clocks)
    GATING u_laneN.clock_e5 off 41.8 % of 1035 cycles (8 clocks)
    GATING u_laneN.clock_e5_narrow off 59.8 % of 1035 cycles (8 clocks)
    GATING u_laneN.clock_e6 off 59.8 % of 1035 cycles (8 clocks)
    GATING u_laneN.clock_e7 off 59.8 % of 1035 cycles (8 clocks)
    GATING u_laneN.clock_e8 off 59.8 % of 1035 cycles (8 clocks)
    GATING u_issue.column_clock off 50.8 % of 1035 cycles (8 clocks)
    GATING u_result.column_clock off 43.7 % of 1035 cycles (8 clocks)
    GATING u_b128.clock_e3 off 64.0 % of 1035 cycles (1 clocks)
    GATING u_b128.clock_e4 off 58.7 % of 1035 cycles (1 clocks)
    GATING u_b128.clock_e6 off 64.0 % of 1035 cycles (1 clocks)
    GATING u_b128.clock_e7 off 64.0 % of 1035 cycles (1 clocks)
    GATING u_b128.clock_e8 off 64.0 % of 1035 cycles (1 clocks)
    GATING u_lbuf.load_clock off 47.7 % of 1035 cycles (1 clocks)
    GATING u_lbuf.column_clock off 47.7 % of 1035 cycles (8 clocks)

Every gate's clock is checked in every bench run to pulse whenever its group must load and to
stay low otherwise; the twelve gating faults (each kind of gate held open and held shut) and
the lane output fault are sign-off ``[[fault]]`` entries and were caught in this run. Gated
registers shift in their chains: ``make check-scan`` shifted all 41 chains of the routed tile
and the placed top with their gates on the test enable.

Timing
------

Sign-off's figures at both levels, with the layout flow's final reports of the same
layouts beside them (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Tile 1.2
     - Tile 1.3
     - Top 1.2
     - Top 1.3
     - Flow 1.3 (tile, top)
   * - Setup, func, SS (margin aimed at: 10)
     - +5.9
     - +13.0
     - +54.3
     - +25.8
     - +12.0, +25.8
   * - Hold, func, SS
     - +23.6
     - +21.4
     - +25.7
     - +25.5
     - +20.5, +25.5
   * - Setup, func, FF
     - +82.6
     - +83.5
     - +223.5
     - +217.8
     - +83.8, +218.6
   * - Hold, func, FF
     - +8.2
     - +9.6
     - +7.9
     - +4.9
     - +9.6, +4.9
   * - Setup, shift, SS
     - +1,759.5
     - +1,823.8
     - +1,054.6
     - +906.0
     -

Release 1.2's top figures are those of its base layout. The tile gained 7.1 ps of setup
at SS from the operand inputs' 40 ps minimum delay, which took the hold cells off its
operand paths; its worst path now starts at ``in_rm``. The top's setup fell from +54.3 to
+25.8 ps: its worst paths end at the load buffer's write registers and the SRAMs' read
enables, whose clocks now come through the strip's gates; its FF hold fell to +4.9 ps on a
back-end scan input. Both levels keep more than the 10 ps of setup margin aimed at.

The flow now reads its final timing from OpenROAD's extraction with the kit's via
resistances and reads the constraints after the parasitics. On this run its final reports
are within 1.1 ps of sign-off on setup and hold at SS and FF at both levels (table above);
``release_1_2_signoff`` had the top 9.4 ps apart at SS. The routed repair stages still use the
layout tool's own extraction, which reads about 8% more capacitance.

Memory
------

Peak resident memory of the largest process of each sign-off run (GNU time): tile 2.9 GB,
top 12.6 GB in ``make signoff``; release runs 2.9 GB (tile) and 12.2 GB (top). The machine has 47 GB.
``make signoff`` started the top's run once the tile's had ended and 17 GB were free.

Mutants and ``signoff/pending``
-------------------------------

Sign-off's mutant draw caught 10 of 20 control mutants at the tile and 11 of 20 at the
top, against 14; the draws over all modules passed (tile 96.7%, top 93.3%). Release 1.2 had
14 and 18. The new survivors are all in the clock gates and the op tracking that drives
them: a gate's reset term inverted or stuck so that the gate stays open (tile E2, E4, E5,
E5 binary64-only and E8; top result columns 1, 3 and 5, issue column 7), a load-buffer
column gate without its reset term, the lost resets of the tile's op tracking, the lane
gate of ``u_lane1`` stuck shut (from sign-off's all-ones start every stage gate then stays
open) and ``load_valid`` set by a core reset. A gate held open reloads its registers from
a stage that holds its value, so no port of the tile or the block changes. The bench's
stage-gate checker sees each kind, but it binds into the design, which sign-off's bench
may not do (its ``design`` check failed on such a bind in an earlier clean run of this
release). None of these survivors is proved equal, and no port-level test was
added, since none can see them. ``load_valid`` set by a core reset could be caught by a
bench run that fills an entry, resets the core and reads it back, if the specification
kept the buffer through a core reset; it does not say so, and no such run exists.

``signoff/pending`` of this run::

    strip_utilization  make check-floorplan: the south strip is 26.3% full against the specification's 54%, 26.0% without its spare cells (release_1_2_signoff, placed top in ...
    fma_lane:mutants:control  Sign-off's draw catches 10 of the 20 control mutants against the bar of 14 (release_1_3_signoff). Three survivors are the normalization select's, prov ...
    fma_pipe:mutants:control  Sign-off's draw catches 11 of the 20 control mutants against the bar of 14 (release_1_3_signoff). Two survivors are older: u_ctrl_core.access (answere ...

What failed or was not checked
------------------------------

- Neither level is signed off: both read SIGNOFF OPEN, and both release runs fail, on the
  mutants' control bar (above).
- The routed repair stages of both levels still use the layout tool's extraction, which
  reads about 8% more capacitance than sign-off's, so they repair setup against a
  pessimistic figure. Only the final reports were moved to OpenROAD's extraction.
- The strip's utilization (26.3% against 54%) and the placed cells (183,535 against about
  220,000) are missed as before.
- The window runs of the four workload parts ran on the working build of 165d5fd, not in
  this run; their final DEFs are byte-identical to this run's.
- ``make power-units`` was added after this run's commit; it reads the run's results and
  builds nothing.
- The top's reference-edge latencies in the interface were restated from the gated layout
  (15 to 33 ps later than release 1.2's); neighbours' port timing counts from them.
