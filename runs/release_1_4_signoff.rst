Release 1.4: the register handshake across a core reset
=======================================================

``make signoff`` was run on commit faefecb in a fresh clone of the repository, with an empty
build folder, an empty HOME and only PATH and the kit's variables set. It built both levels
from synthesis to GDS, ran the four testbenches, the whole sign-off runs of both levels and
the project's own checks with their bad inputs. Layout ran on 4 threads. No release run
(``signoff run --release``) was made.

.. image:: img/release_1_4_top.png
   :width: 640

The routed top of this run (``make top-picture``).

Changes since ``release_1_3b_signoff``
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Change
     - Cause
   * - The core side of the register handshake serves no request while it sees either
       reset, and from the first edge of a core reset none until the slave shows that it
       has seen the reset: the slave returns its synchronized core reset one register
       behind its synchronizer (``reset_seen``), and the core side takes it through a
       synchronizer of its own (``hold``). Specification, section "Resets".
     - A core reset let a LANE_DISABLE write answered ERROR take effect, and a FLAGS or
       STATUS read end OKAY with the value that the reset cleared: the acknowledge fell in
       either reset and the access had no reset term, so every core cycle with the request
       high was a new access.
   * - Register handshake testbench ``fma_pipe_handshake_tb``, an extra bench of the
       block's sign-off (``make bench-handshake``), with its bad input
       (``make bench-handshake-bad``).
     - No run placed a core reset against the edge that samples a register access.
   * - Interface: clock ratios, the fabric reset's minimum high time, how close two resets
       may come before LANE_DISABLE may clear, the read value of FLAGS and STATUS, load
       writes cut by a core reset, a write cut by a core reset.
     - Limits and outcomes that the interface did not state.
   * - The block's control-mutant row removed from ``signoff/pending``; two more lane
       gate mutants in ``make gate-proofs``; the block's Liberty views committed anew.
     - See Mutants; the first closing attempt failed sign-off's rebuilt check.

A first trial held the acknowledge high through a core reset, as the specification's old
text had it. The new testbench's ``write_cut`` failed on it for resets of 4 and 5 core
cycles (``read of LANE_DISABLE sampled at edge 5 after core_rst_n rose returned 0000000b,
expected 0000000a``): a request that the slave raised at the edge after the fall, before
it saw the reset, reached the core side only after a short reset had ended, when the
acknowledge had already fallen, and was served. The repair of record keeps the acknowledge
low in a reset, so the slave never sees one that a served request did not raise.

Four closing attempts came before this run. Those of bac2b78 and 3d17da5 were stopped in
their first minutes for the commits that followed them (the pending row, the two gate proof
tasks). That of c450ee5 was stopped when ``make gate-proofs`` failed at elaboration, since
the control block's stubs lacked the new port (mended in fc4f38f). That of fc4f38f ran to
its end in 3,462 s with ``34 passed, 1 failed``: ``SIGNOFF PASS fma_lane: 28 passed`` and
``SIGNOFF FAIL fma_pipe: 30 passed; failed: rebuilt``, the three committed Liberty views of
the block differing from the built ones (committed anew in 3d17da5). Its tile sign-off drew
the two lane gate survivors that faefecb added to the gate proofs.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Step
     - Wall time
     - Result
   * - tile layout, synthesis to views and GDS
     - 103 s
     - pass
   * - top layout and views
     - 314 s
     - pass; the same final DEF as the attempt on fc4f38f
   * - block testbench on the RTL (``make bench``), with every checker
     - 158 s
     - 16 passed, 0 failed
   * - core reset and lane tile testbenches, both simulators
     - 26 s, 8 s
     - 3 and 3 passed each
   * - tile sign-off (background)
     - 568 s
     - ``SIGNOFF PASS fma_lane: 28 passed``, peak 2.9 GB
   * - own checks with their bad inputs, clock checks, paths, hand-off
     - about 5 min
     - all pass, each bad input fails
   * - select proofs, gate proofs (four threads)
     - 161 s, 435 s
     - every task as expected: 9 lane and 5 block gate mutants proved equal, with the two
       task ``original`` runs; both bad inputs give a counterexample
   * - window check's bad input
     - 151 s
     - fails as it must
   * - register handshake testbench (``make bench-handshake``), both simulators
     - 584 s
     - 8 and 8 passed
   * - its bad input (``make bench-handshake-bad``)
     - 576 s
     - ``write_cut`` seed 1 and ``read_cut`` seed 5 fail, as they must
   * - top sign-off (background, started once the tile's had ended)
     - 2,932 s
     - ``SIGNOFF PASS fma_pipe: 31 passed``, peak 12.1 GB
   * - drop map
     - 5 s
     - pass

``make signoff`` ended with::

    --- pass pipe-signoff (2932 s, peak 12.1 GB)
    --- pass drop-map (5 s)
    listed miss: strip_utilization: make check-floorplan: the south strip is 26.3% full ...
    35 passed, 0 failed, 1 listed misses (signoff/pending)
    not every target is met: see the listed misses above
    exit 0 after 3608 s

Sign-off's own lines of the two runs::

    SIGNOFF PASS fma_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS fma_pipe: 31 passed; not applicable: frozen, antenna, record

A CI dry run of faefecb (``.ci/run`` in a fresh clone with an empty HOME), beside this run,
ended ``10 passed, 0 failed`` in 513 s. The run rewrote the block's rows of
``runs/signoff.csv`` with the figures below; the tile's rows are unchanged.

Timing and power
----------------

Sign-off's figures of the top (the tile's RTL, constraints and flow are release 1.3's, and
its sign-off figures in ``runs/signoff.csv`` are unchanged):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``release_1_3_signoff``
     - This run
     - Layout flow, this run
   * - Setup, func, SS (ps)
     - +25.8
     - +48.0
     - +48.0
   * - Hold, func, FF (ps)
     - +4.9
     - +4.6
     - +4.6
   * - Setup, shift, SS (ps)
     - +906.0
     - +935.1
     - -
   * - Power at TT on the workload, block (mW)
     - 164.73
     - 164.34
     - -
   * - Of it the eight tiles and SRAMs (``macro_power_mw``)
     - 139.12
     - 139.12
     - -
   * - Strip's own logic (goal 30.90)
     - 25.61
     - 25.22
     - -
   * - Static IR drop (limit 1.8%)
     - 1.57%
     - 1.57%
     - -
   * - Placed cells of the top, cell area (um2)
     - 41,903, 5,540.7
     - 40,439, 5,468.2
     - -
   * - Global route overflow (tracks, all with free tracks)
     - 60
     - 103
     - -

Own checks on this layout: flat timing against the tile views within 2.2 ps
(``u_lane0/out_data[61]``, setup out of the tiles, func at SS); tile port budgets 39.1 ps
or more over the top's need (``fill_out_data``); block views within 1.2 ps of the block's
own timing and tile views within 0.5 ps; SLVT 9.8% of the routed top and 6.4% of the tile;
clock insertion 376.5 ps at SS with derates (limit 595), skew 71.1 ps without derates
(limit 100); reference latency of the port registers 312.8 ps for ``core_clk`` against
314.5 ps and 345.9 ps for ``fabric_clk`` against 332.3 ps; spare cells 1.77% of the top,
every region within 27.6 um of a group; all 41 scan chains shift.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Draw
     - ``release_1_3b_signoff``
     - This run
     - Main bench alone (release)
   * - Tile, all
     - 96.7%
     - 96.7%
     - 96.7%
   * - Tile, control (bar 14 of 20)
     - 14 of 20
     - 15 of 20
     - 10 of 20
   * - Top, all
     - 93.3%
     - 93.3%
     - 93.3%
   * - Top, control (bar 14 of 20)
     - 12 of 20
     - 14 of 20
     - 12 of 20

The tile's RTL and benches are those of ``release_1_3b_signoff``; its draw moved by one
mutant. Its five control survivors are three of the normalization select (proved equal
under the input window by ``make select-proofs``), the E2 gate always open and the narrow
E5 gate's reset term inverted, which this release added to ``make gate-proofs``.

The top's draw changed with the control block's RTL. The register handshake testbench
catches mutant 106 (the core side's ``access`` inverted as the load condition of its read
data), and the core reset testbench mutant 96 (the load-write valid set in a reset). Mutant
104, the reset term of issue column 7's gate inverted (proved equal by ``make
gate-proofs``), was set aside by sign-off's rule and redrawn. The six
control survivors are result columns 1, 3 and 5 loading in every cycle and load-buffer
column 5 without its reset term (each proved equal by ``make gate-proofs``), the lane gate
of ``u_lane1`` held shut (caught by the bench from a zero start, fault ``lane_gate_shut``)
and a constant of the lane's normalization select (``make select-proofs``). The block's row
in ``signoff/pending`` was removed, as the tool's note asked (``nothing fails under the
pending row fma_pipe:mutants:control``).

Handshake testbench
-------------------

Eight runs, each passing in both simulators in this run (``make bench-handshake``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Counts (Verilator)
   * - ``write_cut`` seeds 1 and 2
     - 38 writes each sampled at the first fabric edge after the fall, all ending ERROR,
       each read back at once and 40 cycles later with the value from before
   * - ``fabric_hold`` seeds 3 and 4
     - 12 held writes each, all ending ERROR; with the core clock at 5 ns (seed 4)
       LANE_DISABLE was cleared by the close resets 11 times, 0 at nominal clocks
   * - ``read_cut`` seed 5
     - 27 reads cut by a core reset, all ending OKAY after the fall with the value from
       before it
   * - ``served`` seeds 6 to 8
     - 341 transfers each, with accesses from the first edge after each release

On the core side of release 1.3 (``make bench-handshake-bad``) ``write_cut`` seed 1 and
``read_cut`` seed 5 fail: ``ERROR 102.800 ns fabric edge 42: write_cut: read of
LANE_DISABLE sampled at edge 4 after core_rst_n rose returned 000000f3, expected
0000002d``. On the RTL of 72efdd3 the runs of ``write_cut``, ``fabric_hold`` and
``read_cut`` failed in both simulators and ``served`` passed; in ``read_cut``, 15 of the 27
reads returned 0.

What failed or was not checked
------------------------------

- No release run was made. A release counts the design's own testbench alone, by which the
  control bar stands at 12 of 20 for the block and 10 of 20 for the tile, so release runs
  would fail on it at both levels.
- The repair relies on the slave seeing every core reset, which the interface now asks for
  (each reset held low for longer than one cycle of the other clock). A core reset too
  short for the slave's synchronizer would leave the core side waiting, and every register
  access would then wait until the next core reset that the slave sees.
- A core reset that falls within one ``core_clk`` cycle of the release of the one before,
  before any edge sees the core side out of reset, is not taken as a new reset by the
  core side: a request that the slave raised between seeing the first release and seeing
  the second reset could then be served after the second. No test drives this.
- With the core clock at 5 ns, LANE_DISABLE was cleared in 11 of 12 ``fabric_hold`` resets
  of ``fabric_hold`` seed 4, whose core reset falls within one fabric cycle of the fabric
  reset's release. The interface allows this (section "Both resets"), and the bench then
  accepts 0 at the first read.
- The gate proofs join their two parts by an argument written in ``tb/README.rst``, not by
  one machine-checked proof, and abstract the datapath, the load-buffer content and the
  control block alike in both copies.
- The strip's utilization (26.3% against 54%) and the placed cells (182,071 against about
  220,000) are missed as before, and the routed repairs still use the layout tool's
  extraction.
