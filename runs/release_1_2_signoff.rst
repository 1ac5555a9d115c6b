Release 1.2: spare cells at both levels, STATUS bit 1 as a metal-only ECO of the top
====================================================================================

``make signoff`` was run on commit c4118f6 in a fresh clone of the repository, with an empty
build folder, an empty HOME and only PATH and the kit's variables set. It built the tile
from synthesis to its views and GDS, ran the tile's whole sign-off in the background while
it built the top's base layout and the metal-only ECO of that layout to their GDS and views,
ran the changed RTL's bench, then ran the base top's and the ECO's whole sign-off runs side
by side while the project's own checks ran on the base and on the ECO, and ended with the
paths report, ``make handoff`` of the ECO'd top and the drop map. Layout ran on 4 threads,
each sign-off run on 6. The release runs (``signoff run --release``) of all three
configurations followed on the same build.

.. image:: img/release_1_2_eco_spares.png
   :width: 640

The top after the ECO, wires and supply hidden, with the 26 spare groups of the strip
highlighted. The tiles' nine groups each lie inside the tile abstracts.

Changes since ``release_1_1_signoff``
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Cause
   * - Spare groups of 27 cells (``flow/common/spares.tcl``): nine in each tile on a three
       by three grid, 26 in two rows along the strip. Placed after the first global
       placement, legalized once and then held in place; gates dont_touch from the start,
       flops once the tree is built; the flops on the clock tree and in the scan chains.
       ``make check-floorplan`` holds their mix, share, tie-offs and reach.
     - Design review, finding 26: release 1.1 had no spare cells.
   * - STATUS bit 1 (RESERVED_OP): ``eco/reserved_op.patch`` on a copy of ``rtl/``, the
       bench's changes in ``eco/reserved_op_tb.patch``, and the ECO stage
       ``flow/top/reserved_op_eco.tcl`` on the base's final database, with its own
       sign-off configuration ``signoff/fma_pipe_eco.toml``.
     - Finding 28: a change of the specification after the base layers are fixed.
   * - Top grid: M8 and M9 pairs at the kit's closest spacing for 2 um straps, the lowest
       M8 pair on the south edge, M6 straps over the SRAMs (run record ``top_drop``).
     - Finding 29: the top's VSS drop stood at 1.94% against 2.0%.
   * - Setup repaired to 10 ps at SS at both levels, and a routed repair of the tile.
     - Finding 30: setup was repaired to zero.
   * - ``make select-proofs`` and the window checker; no new run.
     - Finding 31: the tile's control mutants on the 70% bar.
   * - ``make signoff`` runs the whole sign-off runs in the background, builds and signs
       off the ECO, and runs the top's own checks again on the ECO.
     - The ECO's sign-off and checks, within a working day.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Step
     - Wall time
     - Result
   * - tile layout, synthesis to views and GDS
     - 63 s
     - pass
   * - tile sign-off (background)
     - 738 s
     - ``SIGNOFF PASS fma_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record``
   * - top base layout and views
     - 201 s
     - pass, the same final DEF as the working build
   * - ECO layout, views, the changed RTL's synthesis, picture
     - 86 s
     - pass: ``eco: 28 spare cells taken, 44 nets routed again, 0 antenna violations``
   * - changed RTL's bench (``make eco-bench``)
     - 254 s
     - 16 passed, 0 failed
   * - base top sign-off (background)
     - 701 s
     - killed by the machine's out-of-memory killer (exit 137), see below
   * - ECO sign-off (background)
     - 3,761 s
     - ``SIGNOFF PASS fma_pipe_eco: 32 passed; not applicable: antenna, record``
   * - own checks with their bad inputs, on the base and the ECO, select proofs, window
       check, clock checks, paths, hand-off
     - about 15 min
     - all pass, each bad input fails (38 steps of the run passed in all)
   * - drop map
     - 0 s
     - failed: the base's sign-off run, whose drop figures it draws, had been killed

``make signoff`` ended with::

    --- FAIL drop-map (0 s)
    failed: pipe-signoff
    failed: drop-map
    listed miss: strip_utilization: make check-floorplan: the south strip is 25.9% full ...
    38 passed, 2 failed, 1 listed misses (signoff/pending)
    not every target is met: see the listed misses above
    exit 2 after 4562 s

The pending row that it printed still gave release 1.1's figures; the row now gives this
run's (26.3%, bound 43.3%).

The base top's sign-off run was killed by the kernel's out-of-memory killer 701 s in, while
its checks of placement and the grid had passed (``Out of memory: Killed process 31446
(python3) ... anon-rss:10725228kB``). Besides ``make signoff`` the machine then ran the
tile's release run, started by hand in the same build once the tile's sign-off had ended,
and a drop study's DRC run in another checkout; each sign-off run held about 10 GB. The
first lines of the log also hold three FAIL lines of an earlier start of the same run on
commit e00199e, stopped by hand after about two minutes, whose shell wrote into the log
after the new run had opened it; they are not counted in the summary above.

The base's sign-off was then run again in the same build with the command of ``make
signoff`` (``signoff run signoff/fma_pipe.toml --record``), beside the two top release runs.
The first of these runs was killed for memory as well, 555 s in, once its timing checks
began. Since the base's release run would compare its figures with ``runs/signoff.csv``
before a full run could write them, the two figures that had moved by more than 2% were
renewed first with the documented partial form ``signoff run signoff/fma_pipe.toml --only
placement,routing --record`` (``cell_area_um2`` 5,209.2 to 5,388.7, ``wire_length_um``
630,795 to 656,772). The second full run, on 3 threads, with a watchdog ready to pause the
release runs below 7 GB free (it never had to), ended::

    SIGNOFF PASS fma_pipe: 31 passed; not applicable: frozen, antenna, record
    exit 0 after 5567 s

The drop map could not be drawn by ``make signoff`` without the base's drop figures. The
map below is drawn by the same script from the ECO's sign-off run, whose drop figures equal
the base's to 0.01 mV.

Release runs on the same build, each beside other runs:

* ``SIGNOFF PASS fma_lane: 29 passed; not applicable: frozen, macros, antenna, levels,
  faults`` (19 min 54 s)
* ``SIGNOFF PASS fma_pipe: 32 passed; not applicable: frozen, antenna`` (96 min 18 s, on 3
  threads beside the other runs)
* ``SIGNOFF PASS fma_pipe_eco: 33 passed; not applicable: antenna`` (99 min 13 s, on 3
  threads beside the other runs)

CI (``.ci/run``) on a fresh clone of commit 7b34fb7 (the code of the run's commit and a run
record), with an empty HOME, ran beside four sign-off runs and ended ``11 passed, 0
failed`` in 17 min 31 s. It now applies the change's patches and runs the changed bench in
the four-state simulator (20 s of it).

Spare cells
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - Tile
     - Top
   * - Groups, cells, area
     - 9, 243, 32.2 um2
     - 26, 702, 92.9 um2
   * - Share of the placed cells
     - 1.35% of 17,953
     - 1.76% of 39,986
   * - Without spares
     - 17,710 cells, 51.7% routed utilization (52.4% with)
     - 39,284 cells, strip 26.0% placed (26.3% with)
   * - Farthest register of a region from a group (limit)
     - 16.5 um (20 um)
     - 27.2 um (30 um)

Every spare flop shifts in its chain: the scan check passed all 41 chains on the base's
placed netlist and on the ECO's routed one.

The ECO
-------

The ECO took 9 spare flops and 19 spare gates in five groups (table in the integration
notes, section "Metal-only change of release 1.2") and routed 44 nets again, of which 19 are
new; sign-off's frozen check counts 45 rerouted nets, and 0 cells added, removed, resized
or moved, with the base layers, pins, pin order, outline and ports unchanged. Its netlist
is proved equal, register by register (6,633 next states, 876 outputs, 5,096 macro
inputs), to the changed RTL resynthesized (``equiv``) and to the changed RTL (``rtl``).

The new registers, by the scan output of their chain:

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Register of the changed RTL
     - Spare flop
     - Chain
   * - ``u_issue.reserved``
     - ``spare_top_g11_sdfh_24``
     - ``scan_out[37]``
   * - ``u_result.stage_reserved[2]`` to ``[4]``
     - ``spare_top_g14_sdfh_24``, ``_25``, ``_23``
     - ``scan_out[38]``
   * - ``u_result.stage_reserved[5]`` to ``[7]``
     - ``spare_top_g15_sdfh_23``, ``_25``, ``_24``
     - ``scan_out[38]``
   * - ``u_result.stage_reserved[8]``
     - ``spare_top_g12_sdfh_23``
     - ``scan_out[37]``
   * - ``u_ctrl_core.status_reserved``
     - ``spare_top_g12_sdfh_24``
     - ``scan_out[37]``

``make check-scan`` on the ECO's routed netlist, flat with the tile's netlist in all eight
instances::

    flat.scan_chain_37_length 822, stitched 822: pass
    flat.scan_chain_38_length 821, stitched 821: pass
    flat.scan_chain_misses 0 in 41 chains

Timing of the top, worst slack in ps from the sign-off runs (5% OCV, extracted):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slack
     - base
     - after the ECO
     - tile
   * - setup, func, SS
     - +54.3
     - +54.3
     - +5.9
   * - setup, func, TT and FF
     - +174.4, +223.5
     - +174.5, +223.7
     - +56.1, +82.6
   * - hold, func, SS, TT and FF
     - +25.7, +16.5, +7.9
     - +24.3, +15.3, +8.0
     - +23.6, +14.9, +8.2
   * - setup, shift, SS
     - +1,054.6
     - +1,054.6
     - +1,759.5

The layout flow's own figures for the new registers' paths, from the ECO stage's report:
hold +14.7 ps or more at FF, and the block's worst setup and hold unchanged by the ECO
(+44.9 ps at SS and +7.9 ps at FF in the flow's timing of both).

Setup margin
------------

Both levels' repairs aim at 10 ps of setup slack at SS. The top reached it with room
(+54.3 at sign-off on the base, +54.3 ps after the ECO). The tile reached
+5.9 ps: its worst endpoints are the input-port registers (``op_b_e2``, ``op_c_e2``),
whose paths carry the hold buffers that FF needs against the same port budget, and a
routed repair that takes any gain (tried by hand) ended at the same figure. The 10 ps aim
is therefore not met in the tile; its sign-off passes.

Static drop
-----------

.. image:: img/release_1_2_eco_drop.png
   :width: 640

VDD above, VSS below, 0 to 14 mV (the top's 2% share), drawn by ``scripts/drop_map.py`` from
the ECO's sign-off run (the command of ``make top-drop-map`` with that run's folder). The
worst points stay at the strip's end SRAMs, under a pad of the other net::

    drop/VDD 1.4377 % (at most 2), 10.1 mV at u_lbuf.u_ram0.u_macro (60.052, 13.92)
    drop/VSS 1.6111 % (at most 2), 11.3 mV at u_lbuf.u_ram7.u_macro (588.244, 13.92)

Both are under the 1.8% aimed at. The cause, the three attempts and the maps before and
after are in ``top_drop``.

Mutants
-------

The tile's draw stays at 28 of 30 and 14 of 20 control. Its select survivors are proved
equal by ``make select-proofs`` (8 tasks as expected in this run), and the window that the
proofs assume is asserted in every bench run, with ``make bench-window-bad`` failing as it
must. The ECO's draw caught 27 of 30 and 18 of 20 in control logic. Its control survivors
are the lane's normalization limit (proved equal as above) and ``u_ctrl_core.access``
inverted as the load condition of ``acknowledge_data``. The latter is not a line of the
change: the base's draw in the pipe's release run left the same survivor at the same
statement of ``rtl/pipe_ctrl_core.sv``. It loads the read data at every edge outside the access instead of at the access,
so a read returns register contents from a later edge of the same access, which the
interface allows ("Results presented during the access may or may not be included"). The
two faults of the change that no port shows (clear winning at the same edge, set one edge
early) are ``[[fault]]`` entries of the ECO's configuration and were caught by the bench's
STATUS checker (``faults 7 of 7``).

``signoff/pending`` after the run
---------------------------------

::

    strip_utilization  make check-floorplan: the south strip is 26.3% full against the specification's 54%, 26.0% without its spare cells (release_1_2_signoff, placed top in 609.984 x 46.080 um). Bound: the same cells and macros in a strip only one macro high (28.000 um, no routing band) would fill 43.3%, so the target cannot be met while the load-buffer macros set the strip's height. The strip is 46 um high for the macros, the clear band for the buses past them and the back-end region's routing demand, which overflowed at 38 um (runs/top_trial_place.rst)

Not run or open
---------------

* The tile's setup margin is 5.9 ps against the 10 ps aimed at (above).
* Sign-off's DRC sample covers 147 of the top's 732 windows; the others are unchecked.
* The ECO's survivor on ``u_ctrl_core.access`` is answered by the interface's read window,
  not by a test.
* ``make signoff`` itself did not end clean: its base top sign-off was killed for memory and
  was run again alone, as described above.
