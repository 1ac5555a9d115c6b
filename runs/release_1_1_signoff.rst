Release 1.1: reset ports timed as inputs in mode ``shift``, top held to the tile budgets
=========================================================================================

``make signoff`` was run once on commit ef73f7e in a fresh clone of the repository, with an
empty build folder, an empty HOME and only PATH and the kit's variables set. It built the
tile from synthesis to its views and GDS, ran the tile's whole sign-off, built the top and
its views to GDS, ran the top's whole sign-off, then the project's own checks with their bad
inputs, the top's path report and ``make handoff``. Layout ran on 4 threads at both levels
and sign-off on 6. The RTL is that of release 1.0 (commit 119029b, run
``closure_signoff``); the tile's flow and constraints are unchanged, so the tile's layout is
the same. Both levels' release runs (``signoff run --release``) followed on the same build.

.. image:: img/release_1_1_top_final.png
   :width: 640

Changes since ``closure_signoff``
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Cause
   * - In mode ``shift`` each reset port is an input of its own clock at the scan budget
       (2.0 ns late, 0 early), in place of ``set_max_delay -ignore_clock_latency`` and a
       hold false path. Setup and hold are checked at the registers and the tiles'
       ``core_rst_sync_n``, recovery and removal at the synchronizers. Mode ``func`` keeps
       the bound.
     - Design review, finding 22: the views read up to 12.9 ps more slack than flat timing
       at the tiles' ``core_rst_sync_n`` in mode ``shift``, since a view's arc holds the
       tile's clock latency that the exception left out only in flat timing.
   * - The top's shift-mode stage repairs the hold and removal that the new form brings
       (hold of ``core_rst_n`` into the fabric-side synchronizer of the core reset was
       -130.5 ps at SS after routing, before that stage; 164 hold buffers in that stage).
     - A trial of a like constraint, recorded in ``closure_signoff``, failed removal at the
       synchronizers by 53 ps and hold into the fabric-side synchronizer by 44 ps. Here
       sign-off's slack check passes in mode ``shift`` with hold +7.8 ps at FF, recovery
       and removal included.
   * - The top's repairs (placement, clock tree, global route, route, routed repair,
       shift-mode repair) read the tiles at SS from a budget view: the tile's SS view with
       each port's setup arc, or late clock-to-output arc, moved by the tile's own slack
       at that port plus 30 ps. The final stage's reports, the hand-off views and sign-off
       read the tile's own views.
     - Design review, finding 10: timed by the tiles' own views, the repairs spent any slack
       a tile left at a port, so four groups had 7.4 to 10.4 ps over the top's need.
   * - ``make signoff`` ends with every row of ``signoff/pending``; the floorplan check
       prints the strip's utilization bound at one macro's height; ``make report-paths``.
     - Design review, findings 23 and 24.
   * - The budget check's bad input raises the tile's slacks by 300 ps in place of 40.
     - With the new margins a 40 ps step made no group miss, and the bad input passed on
       the working build.

Before and after
----------------

Tile port budgets, the worst margin of each group that was under 25 ps in
``closure_signoff`` (``make check-budgets``, margin over what the routed top needs at SS):

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Group
     - ``closure_signoff``
     - this run
   * - ``in_b``
     - 7.4 ps (lane 3)
     - 115.1 ps (lane 2)
   * - ``pp_data``
     - 7.9 ps (lane 1)
     - 76.3 ps (lane 1), the worst group of this run
   * - ``in_valid``
     - 8.0 ps (lane 1)
     - 108.4 ps (lane 2)
   * - ``in_a``
     - 10.4 ps (lane 3)
     - 94.5 ps (lane 2)

Every other group has 90.3 ps or more (``fill_out_data``), against 54.6 ps or more
before, and the tile's own slack at every port is unchanged (tile setup +4.6 ps at
sign-off). The top's share of the tile-pin paths is now held by its repairs, not left to
the route: on the budget view a path through a tile pin fails until the top's part lies
30 ps inside the budget.

Views against flat timing (``make check-flat``, worst difference over all pins, tolerance
10 ps):

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Mode and corner
     - ``closure_signoff``
     - this run
   * - ``func``, SS and FF
     - 5.6 ps
     - 4.7 ps (``u_lane1/pp_data[85]``, FF)
   * - ``shift``, SS
     - 12.9 ps at ``core_rst_sync_n``, all eight tiles over
     - 4.0 ps (``u_lane0/pp_data[98]``); ``core_rst_sync_n`` within 1.2 ps
   * - ``shift``, FF
     - 11.4 ps at ``core_rst_sync_n``, lanes 5 to 7 over
     - 4.7 ps (``u_lane1/pp_data[85]``); ``core_rst_sync_n`` within 0.6 ps

In mode ``shift`` the check compares 14,548 pin checks, among them setup and hold at all
eight ``core_rst_sync_n`` pins, timed on both sides.

Results
-------

The run took 66 min 45 s and exited 0.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Step
     - Wall time
     - Result
   * - tile layout, synthesis to views and GDS
     - 53 s
     - pass
   * - tile sign-off
     - 710 s
     - ``SIGNOFF PASS fma_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record``
   * - top layout and views
     - 178 s
     - pass, the same final DEF as the working build at 8 threads (sha256 f7a4fb10...)
   * - top sign-off
     - 2,894 s
     - ``SIGNOFF PASS fma_pipe: 31 passed; not applicable: frozen, antenna, record``
   * - own checks with their bad inputs, clock checks of both levels
     - 156 s
     - 24 of 24 pass, each bad input fails
   * - ``make report-paths``
     - 5 s
     - pass (the paths below)
   * - ``make handoff``
     - 9 s
     - 24 files and the manifest in ``build/handoff/``

``make signoff`` ended with::

    --- pass handoff (9 s)
    listed miss: strip_utilization: make check-floorplan: the south strip is 25.9% full against the specification's 54% (release_1_1_signoff, placed top: 5,420.7 um2 of cells and 1,872.6 um2 of macros in 609.984 x 46.080 um). Bound: the same cells and macros in a strip only one macro high (28.000 um, no routing band) would fill 42.7%, so the target cannot be met while the load-buffer macros set the strip's height. The strip is 46 um high for the macros, the clear band for the buses past them and the back-end region's routing demand, which overflowed at 38 um (runs/top_trial_place.rst)
    26 passed, 0 failed, 1 listed misses (signoff/pending)
    not every target is met: see the listed misses above
    exit 0 after 4005 s

The release runs (``signoff run --release``, every check with the release bars) ran on the
same build, the top's beside the top's sign-off step and the tile's after the run:

* ``SIGNOFF PASS fma_lane: 29 passed; not applicable: frozen, macros, antenna, levels,
  faults`` (14 min 49 s, the record check passing against the figures just written)
* ``SIGNOFF PASS fma_pipe: 32 passed; not applicable: frozen, antenna`` (68 min 5 s)

An earlier clean run of commit d22bcc3 gave the same layouts, byte for byte, and the same
own-check results, and failed one item of the top's sign-off: ``sdc``, ``input_delay/shift:
core_rst_n, fabric_rst_n: no [[timing.port]] gives input_ns``, since the sign-off
configuration stated no budget for the reset ports in mode ``shift``. Commit ef73f7e adds
those two entries (0 to 2.0 ns), and this run is on it. The stated reference latencies of
the interface were then set to this run's sign-off means (``core_clk`` 283.2, 219.4,
186.0 ps and ``fabric_clk`` 299.0, 229.1, 190.4 ps at SS, TT, FF); this run's clock check
compared against the former ones (284.3 and 316.8 ps at SS), within the 30 ps tolerance.

CI (``.ci/run``) on a fresh clone of commit 04bde96, with an empty HOME and only the
system's Python, ended ``10 passed, 0 failed`` in 13 min 5 s. A first dry run on the
record's commit had stopped at the model packages' install, which that Python refuses
(an externally managed installation); ``.ci/run`` now installs them into a virtual
environment in that case.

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
     - +40.5
     - +166.5
     - +230.2
   * - hold, func
     - +23.1
     - +15.3
     - +6.2
     - +33.8
     - +18.5
     - +7.8
   * - setup, shift
     - +2,105.7
     - +2,321.3
     - +2,440.6
     - +1,112.7
     - +1,686.2
     - +2,016.6
   * - hold, shift
     - +23.1
     - +15.3
     - +6.2
     - +33.8
     - +18.5
     - +7.8

TNS is 0 in every mode and corner at both levels. The top's setup slack in mode ``shift``
rose from +326.8 to +1,112.7 ps at SS: its worst path had been the reset ports' bound of
943 ps to the tiles' ``core_rst_sync_n``, and the reset ports now have the 5 ns test cycle
less their 2.0 ns budget; the worst path in that mode now ends at a tile's ``scan_en``
pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fma_lane``
     - ``fma_pipe``
   * - DRC (kit deck, 258 rules)
     - 0 judged violations
     - 0 judged violations; 190,002 markers in 15 rules that stock blocks break, on 147 of
       732 windows, not judged
   * - LVS (traced, no device extraction in the kit)
     - 0 shorts, 0 of 19,742 nets open
     - 0 shorts, 0 of 45,949 nets open
   * - Router
     - 0 violations
     - 0 violations; 23 gcells over capacity after the layout tool's global route (13 at
       macro edges)
   * - Static drop, VDD / VSS (limit 1% in the tile, 2% in the top grid)
     - 0.31% / 0.30%
     - 1.64% (11.5 mV at SRAM 0) / 1.94% (13.6 mV at SRAM 7)
   * - Power at TT on the workload run
     - 10.34 mW
     - 186.9 mW
   * - Clock slew at TT (limit 60 ps)
     - 27.6 ps
     - 48.4 ps
   * - Port registers from their mean at SS (limit 47.2 ps in func)
     - 4.3 ps
     - 12.8 ps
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
     - 38,795 (8 x 17,538 + 38,795 = 179,099 in the block)
   * - SLVT share, routed (``make check-vt``)
     - 4.8%
     - 5.0%

Worst paths of the top
----------------------

The five worst setup paths at SS in mode ``func``, from sign-off's timing report of this
run, with logic depth and wire share from ``make report-paths`` (the layout tool's timing of
the same layout, a few ps apart). Wire share is the nets' own delay; the load of the wires
sits in the cells' delays. Columns are the tiles' x ranges, and the strip lies below
them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Slack (ps)
     - Start
     - End
     - Depth, wire, place
   * - +40.5
     - port ``ldw_mask[18]``, east edge (609.9, 13.6) um
     - ``u_lbuf.load_mask[18]``, strip under column 4 (347.6, 15.1) um
     - 5 repeaters (``BUFx2``) over 262 um, 305 ps from the port, wire 10%
   * - +51.0
     - ``u_b128.c_e2[125]``, strip under column 1 (110.0, 29.8) um
     - ``u_b128.u_classify.top_exponent_q[14]``, 6 um away
     - 25 levels, 740 ps from the register's output, wire 1%
   * - +52.1
     - ``u_b128.u_normalize.exponent_q[8]``, strip under column 1
     - ``u_result.res_data[64]``, strip under column 1, 9 um away
     - 23 levels, 743 ps, wire 1%
   * - +52.4
     - ``u_b128.c_e2[125]``
     - ``u_b128.u_classify.top_exponent_q[5]``
     - 24 levels, 741 ps, wire 1%
   * - +53.6
     - ``u_b128.c_e2[125]``
     - ``u_b128.u_classify.limit_position_q[4]``, 3 um away
     - 23 levels, 752 ps, wire 0%

The worst hold path at FF is ``ahb_hwdata[3]`` (south edge, under column 3) to
``u_ctrl_ahb.request_data[3]`` in the control block beside it, +7.8 ps, through the port
buffer and the hold buffers that the flow adds to every input (the layout tool's report
gives the same kind of path, ``ahb_hwdata[4]``, at +8.0 ps with three cells).

What moved the block's setup figure. Three layouts of the same RTL are on record:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Layout
     - Setup at SS
     - Worst paths at sign-off
   * - earlier working build (placement older than its constraints and tile views)
     - +45.5 ps
     - the back end's classify paths from ``u_b128.b_e2[112]`` (+45.5 to +47.5 ps)
   * - release 1.0, ``closure_signoff``
     - +0.4 ps
     - ``ldw_data[15]`` to ``u_lbuf.load_data[15]`` (+0.4), ``iss_op[2]`` to
       ``u_issue.add_only[0]`` (+6.1), ``ldw_data[65]`` (+17.1), then the result paths
       from ``u_b128.u_normalize.exponent_q[8]`` (+18.5)
   * - release 1.1, this run
     - +40.5 ps
     - ``ldw_mask[18]`` (+40.5), then the back end's classify and result paths (+51.0 to
       +53.6)

The 1.0 figures were read again by ``signoff run --only slack`` on the 1.0 layout rebuilt
from commit 119029b (the same final slack in the flow, +5.0 ps), and the earlier working
build's from its sign-off report, which was still on disk. The logic is the same in all
three, and so is the placement of the critical registers: ``u_lbuf.load_data[15]`` and
``u_issue.add_only[0]`` lie within 6 um of each other in 1.0 and 1.1. What differs is the
repeater chains that the repairs build on the long port nets. The east-edge load-write
port ``ldw_data[15]`` runs 262 um to its register through five ``BUFx2`` in 1.0 (arrival
1,125.7 ps in the flow's timing) and through three cells in 1.1 (1,038.2 ps), while
``ldw_mask[18]`` went the other way (three cells and 1,033.9 ps in 1.0, five and 1,084.7
ps in 1.1). The issue-port path to ``u_issue.add_only[0]``, 268 um from the port under
column 4 to column 0, took 1,129.7 ps in 1.0 and 1,021.0 ps in 1.1. The flow repairs setup
to zero slack with no margin, so whichever of the several hundred long port nets ends
nearest zero sets the block's figure, and it moved by about 45 ps between layouts. The one
change between 1.0 and 1.1 that acts before the last setup repair is the budget view,
which put every tile-pin path below zero until its margin was met; the repairs' other
choices, such as these chains, follow from that different start and are set by no rule of
the flow. A setup margin in the repairs would make the figure depend less on the route;
none was tried in this work.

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
     - setup +40.5 ps, hold +7.8 ps (FF)
     - this run
   * - Scan shift and capture, mode ``shift``
     - 200 MHz, ``scan_en`` timed
     - setup +2,105.7 ps (tile) and +1,112.7 ps (top) at SS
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
     - 158.3 ps and 338.0 ps at SS
     - this run
   * - Clock skew across the block
     - at most 100 ps
     - 55.6 ps at SS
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
     - 25.9% (listed miss; 42.7% at one macro's height)
     - this run
   * - SLVT share
     - at most 35%
     - tile 4.8%, top 5.0%, both routed
     - this run
   * - Static IR drop, tile and top
     - at most 1% and 2%
     - 0.31% and 1.94%
     - this run
   * - Power at TT on the workload
     - no limit
     - block 186.9 mW, tile 10.34 mW
     - this run
   * - Tile views against flat timing
     - within 10 ps
     - within 4.7 ps in both modes at SS and FF
     - this run
   * - Block and tile views against their own timing
     - within 10 ps
     - within 1.1 ps (block), 0.5 ps (tile)
     - this run
   * - Tile port budgets over the top's need
     - at least 25 ps
     - 76.3 ps or more in every group (``pp_data``)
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
     - 179,099 (8 x 17,538 and 38,795 routed), short of the target
     - this run

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - floorplan
     - pass, the bad input fails on all 17 planted faults; one listed miss, strip
       utilization 25.9% (42.7% at one macro's height, the bound)
   * - scan, X after reset, SLVT share
     - pass, each bad input fails; 41 chains flushed (543 and 544 flops in the tiles, 811
       and 812 at the top, 73 in the fabric chain); SLVT 4.8% in the routed tile and 5.0%
       in the routed top
   * - flat timing against the views
     - pass in both modes at SS and FF, worst 4.7 ps over 14,532 (``func``) and 14,548
       (``shift``) pin checks; the bad input (views scaled) fails
   * - tile port budgets
     - pass, 76.3 ps or more in all 19 groups; the bad input (tile slacks raised by 300 ps)
       fails in all 19
   * - Liberty views against their own level's timing
     - pass, block within 1.1 ps, tile within 0.5 ps at SS and FF; the bad input fails
   * - LEF abstracts
     - pass, both outlines and all pins; the bad input fails
   * - clock insertion and latency
     - pass at both levels: tile 158.3 ps and block 338.0 ps at SS (limits 350 and 595 ps),
       skew 15.9 and 55.6 ps, tile clock pins within 7.3 ps; port registers' mean 283.0 ps
       (``core_clk``) and 300.7 ps (``fabric_clk``) at SS in the check's own measure; each
       bad input fails

``signoff/pending`` after this run::

    strip_utilization  make check-floorplan: the south strip is 25.9% full against the specification's 54% (release_1_1_signoff, placed top: 5,420.7 um2 of cells and 1,872.6 um2 of macros in 609.984 x 46.080 um). Bound: the same cells and macros in a strip only one macro high (28.000 um, no routing band) would fill 42.7%, so the target cannot be met while the load-buffer macros set the strip's height. The strip is 46 um high for the macros, the clear band for the buses past them and the back-end region's routing demand, which overflowed at 38 um (runs/top_trial_place.rst)

.. image:: img/release_1_1_top_congestion.png
   :width: 640

The congestion picture of the top's global route in this run (the layout tool's route,
gcells over capacity marked).
