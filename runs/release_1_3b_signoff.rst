Release 1.3, second closing run: the tile testbench and the gate proofs
=======================================================================

``make signoff`` was run on commit d914e84 in a fresh clone of the repository, with an empty
build folder, an empty HOME and only PATH and the kit's variables set, as in
``release_1_3_signoff``. The RTL, constraints and layout scripts are those of that run, so
both levels were rebuilt to the same layouts; what changed are the tests, the proofs and the
pending list. The release runs (``signoff run --release``) of both levels ran on the same
build, the tile's on 3 threads and the top's on 4, each started once its level's layout
and views were built.

.. image:: img/release_1_3_top.png
   :width: 640

The routed top of ``release_1_3_signoff`` (``make top-picture``), which this run rebuilt
to the same final DEF (see Results).

Changes since ``release_1_3_signoff``
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Change
     - Cause
   * - Lane tile testbench ``fma_lane_tb`` at the tile's own ports, an extra bench of the
       tile's sign-off (``make bench-lane``).
     - The tile's hold rules for ``pp_data``, ``out_data`` and ``out_flags`` were checked
       only by a checker bound into the tile, which sign-off's bench may not bind. Five
       control mutants that break them survived (design review finding 45).
   * - Core reset testbench ``fma_pipe_reset_tb``, an extra bench of the block's sign-off
       (``make bench-reset``).
     - No run read the load buffer back after a core reset, which the specification keeps;
       the control mutant that sets the load-write valid during a reset survived
       (finding 43).
   * - ``make gate-proofs``: the twelve surviving clock-gate mutants proved equal at the
       block's ports, in two parts split at the tile.
     - Sign-off's proof starts from zeros with the reset free and stops at its time limit
       on the block (finding 46).
   * - Fault ``lane_gate_shut`` of the block.
     - A lane gate held shut survives sign-off's all-ones start (finding 44).
   * - The tile's pending row removed, the block's restated as a ``tool:`` row; CI runs the
       block's function checks in the background.
     - The tile now meets its control bar; CI took 1,561 s with the new bench in series.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Step
     - Wall time
     - Result
   * - tile layout, synthesis to views and GDS
     - 294 s
     - pass
   * - top layout and views
     - 851 s
     - pass; final DEFs of both levels byte-identical to a working build of 234ddc2, the
       RTL and flow of ``release_1_3_signoff``
   * - block testbench on the RTL (``make bench``), with every checker
     - 405 s
     - 16 passed, 0 failed
   * - core reset testbench (``make bench-reset``), both simulators
     - 64 s
     - 3 and 3 passed
   * - lane tile testbench (``make bench-lane``), both simulators
     - 26 s
     - 3 and 3 passed
   * - tile sign-off (background)
     - 1,456 s
     - ``SIGNOFF PASS fma_lane: 28 passed``, peak 2.9 GB
   * - own checks with their bad inputs, window check, clock checks, paths, hand-off
     - about 10 min
     - all pass, each bad input fails
   * - select proofs (``make select-proofs``)
     - 370 s
     - every task as expected
   * - gate proofs (``make gate-proofs``, four threads)
     - 1,084 s
     - every task as expected: 7 lane and 5 block mutants proved equal, with the two
       task ``original`` runs; both bad inputs give a counterexample
   * - top sign-off (background, started once the tile's had ended)
     - 7,285 s
     - ``SIGNOFF OPEN fma_pipe: 30 passed; open: mutants``, peak 12.8 GB
   * - drop map
     - 19 s
     - pass

``make signoff`` ended with::

    --- pass pipe-signoff (7285 s, peak 12.8 GB)
    --- pass drop-map (19 s)
    listed miss: strip_utilization: make check-floorplan: the south strip is 26.3% full ...
    listed miss: fma_pipe:mutants:control: tool: Sign-off's draw catches 12 of the 20 ...
    33 passed, 0 failed, 2 listed misses (signoff/pending)
    not every target is met: see the listed misses above
    exit 0 after 9054 s

The run took 151 minutes because the two release runs, a CI dry run and the gate proofs
shared the 15 cores with it (``release_1_3_signoff`` took 68 minutes beside the release
runs alone).

Sign-off's own lines of the two runs::

    SIGNOFF PASS fma_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF OPEN fma_pipe (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, record

Release runs on the same build, beside the top's sign-off:

* ``SIGNOFF FAIL fma_lane (not signed off): 28 passed; failed: mutants; not applicable:
  frozen, macros, antenna, levels, faults`` (2,805 s, peak 3.1 GB): control 9 of 20, since
  a release counts the design's own bench alone.
* ``SIGNOFF FAIL fma_pipe (not signed off): 31 passed; failed: mutants; not applicable:
  frozen, antenna`` (10,000 s on 4 threads, peak 13.0 GB): control 11 of 20 with the
  design's own bench; every other check passed, levels among them.

The timing, power, clock and layout figures are those of ``release_1_3_signoff``, whose
record holds them, since both final DEFs are the same files: tile setup +13.0 ps at SS and
hold +9.6 ps at FF, top +25.8 and +4.9 ps, tile 8.52 mW, block 164.7 mW. This run's sign-off
reports give the same figures: the run rewrote ``runs/signoff.csv`` unchanged.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Draw
     - ``release_1_3_signoff``
     - This run
     - Main bench alone (release)
   * - Tile, all
     - 96.7%
     - 96.7%
     - 96.7%
   * - Tile, control (bar 14 of 20)
     - 10 of 20
     - 14 of 20
     - 9 of 20
   * - Top, all
     - 93.3%
     - 93.3%
     - 93.3%
   * - Top, control (bar 14 of 20)
     - 11 of 20
     - 12 of 20
     - 11 of 20

The tile's five newly caught control mutants are caught by the lane tile testbench
(``fma_lane_tb.seed=2``): the E5 and E4 gates' reset terms inverted, the E8 gate held open
and the lost resets of ``stage_valid`` and ``stage_narrow``. Its six survivors are the E2
gate and the lane gate without their reset terms, proved equal at the block's ports by
``make gate-proofs``, and four of the normalization select, proved equal under the input
window by ``make select-proofs``. The tile read 9 of 20 caught and one proved equivalent
with the block's bench alone on this machine, where ``release_1_3_signoff`` read 10 of 20
with the same RTL and bench.

The top's newly caught mutant is the load-write valid set during a core reset, caught by the
core reset testbench. Its eight survivors: result columns 1, 3 and 5 loading in every cycle,
issue column 7 with its reset term inverted and load-buffer column 5 without its reset term
(each proved equal by ``make gate-proofs``), the lane gate of ``u_lane1`` held shut (caught
by the bench from a zero start, fault ``lane_gate_shut``, and masked by sign-off's all-ones
start), the lane's normalization select (``make select-proofs``) and
``u_ctrl_core.access`` (the interface's read window, as in release 1.2). Sign-off's proofs
of the five gate enables stopped at their CPU limit; a mutants run with ``patience = 5`` in a
scratch configuration gave them the same limit and the same verdicts.

``signoff/pending`` of this run::

    strip_utilization  make check-floorplan: the south strip is 26.3% full against the specification's 54% (release_1_3_signoff, ...
    fma_pipe:mutants:control  tool: Sign-off's draw catches 12 of the 20 control mutants against the bar of 14 with the second testbench, ...

What failed or was not checked
------------------------------

- The block is not signed off: SIGNOFF OPEN on the control bar, listed as a ``tool:`` row,
  where the gate proofs and the bench from a zero start stand in. Both release runs fail
  on the control bar, which counts the design's own bench alone.
- The gate proofs join their two parts by an argument written in ``tb/README.rst``, not
  by one machine-checked proof, and abstract the datapath, the load-buffer content and the
  control block alike in both copies. Their patches are readings of sign-off's mutants.
- The lane tile testbench's flushed-product check rests on the specification's statement
  that a reset flushes every gated register (section "Power saving").
- The strip's utilization (26.3% against 54%) and the placed cells (183,535 against about
  220,000) are missed as before, and the routed repairs still use the layout tool's
  extraction.
