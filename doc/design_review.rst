==============================
Mantid-FMA pipe design review
==============================

The plan was reviewed before design work against concrete failing cases,
worked step by step through the requirements and the plan, and it was fixed
for each finding below. The specification and the interface describe the
design after these fixes. Each finding is covered by a named testbench run or
run record. None of these had been run when the table was written, and their
results are kept in ``runs/`` and in the sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 3 13 27 7 30 20

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two latencies on one result port
     - A binary128 op issued at t completed at E11 (cycle t+11), and a
       binary64 op issued at t+2 completed at its E9, also in cycle t+11. The
       binary64 result was dropped, so the legal stream binary128, binary64,
       binary64 lost a result and ran below one op per cycle.
     - high
     - binary128 completes at E9 like binary64, with the reference document's
       seven-stage cut behind the issue and lane-input stages. The back end
       takes E6 (merge, segment adds, anticipation string), E7 (carry select,
       leading-zero count), E8 (normalize) and E9 (round into the shared
       result register). No issue rule remains.
     - Bench run ``test=mixed``: formats mixed at issue distances 0 to 3,
       every result and tag checked, both latencies and the mixed throughput
       printed.
   * - 2
     - The PDK's SRAM model
     - The PDK's Verilog for ``fakeregfile_64x64`` is single-port with other
       pin names and ORs each write into the old word. A masked write of
       zeros over an all-ones entry read back all ones, and sign-off falls
       back to that model when none is named.
     - medium
     - A project model on the Liberty pins, with bit-masked replace and
       registered read, named in the macro entries of the sign-off
       configuration.
     - Bench run ``test=lbuf``: partial byte masks over full entries, read
       back at t+1 and t+2.
   * - 3
     - Lane disable written while ops are in flight
     - Disabling lane 5 at edge d stopped its clock gate, so the seven ops
       issued from d-7 to d-1 returned lane 5's frozen output (or zeros) as
       valid results with no status. A binary128 op merged a stale partial
       product from a stopped lane 2.
     - high
     - Lane disable is sampled once per op at E1 and travels with it. A lane's
       clock gate stays enabled while any of its stages holds an op, so it
       stops only once the lane is empty.
     - Bench run ``test=disable``: lane disable written over AHB during
       back-to-back ops of both formats, each result checked against the
       disable value at its issue.
   * - 4
     - A core reset alone re-enabled a lane disabled for yield
     - With lane 3 disabled at boot, a pulse on ``core_rst_n`` alone cleared
       the core-domain register. From the release edge on, ops used the faulty
       lane for about 12 cycles before firmware could rewrite the register.
     - high
     - Lane disable clears only when both resets are asserted together
       (power-on). The lane's clock gate is forced open during a core reset so
       that its control registers clear.
     - Bench runs ``test=core_reset`` and ``test=fabric_reset``: each reset
       pulsed alone in mid-traffic with a lane disabled, and the first op and
       AHB access after each release checked.
   * - 5
     - A read and a write of one load-buffer entry on one edge
     - A load write accepted at t was written at edge t+2, and an issue at t+1
       read the same entry at that edge. The macro's Liberty view gives no
       order between ``rclk`` and ``wclk``, so the old-word rule rested only
       on the simulation model.
     - medium
     - The write is registered beside the east edge and again in each column,
       and written at the falling edge after E2, with ``wclk`` inverted in the
       wrapper. No read and write share an edge, and writes stay visible from
       t+2.
     - Bench run ``test=lbuf``: one entry written at t and read by issues at
       t, t+1, t+2 and t+3. The half-cycle write path is timed at sign-off.
   * - 6
     - Horizontal tracks past the SRAMs
     - In a 32 um strip the load-write bus needed 511 horizontal wires past
       SRAM 7, where only M6 is free over the macro and about 455 tracks
       remain after the global-route adjustment. The back end's shifters added
       about 830 wires across SRAMs 1 and 2, and the 583 ``ldw_`` pins had 548
       slots on the strip's east edge.
     - high
     - The strip is about 38 um high, with a band of about 10 um clear of
       macros. SRAM 1 sits at the west end of its column and SRAM 2 at the east
       end of its column, with the back end compacted between them. The
       ``ldw_`` pins use M4 and M6 on the strip's east edge. The strip's
       utilization falls to about 17% against the specification's 54%, which
       stays a listed miss with this cause.
     - ``runs/top_trial_place.rst``: the trial global route (congestion map,
       no overflow) and the pin check.
   * - 7
     - Tile models against flat timing under OCV
     - On a top-to-lane setup path at SS, a view written without derates was
       about 18 ps optimistic against flat timing, and one written with
       derates was derated again at the top and about 18 ps pessimistic. Both
       exceed the 10 ps tolerance.
     - medium
     - Views are written with the 5% derates in force, and the top gives the
       tile instances a unit derate, with the reason under
       ``depth_derates``.
     - The flat timing script, over every path through a tile port.
   * - 8
     - The lane-count rule counted synthesized cells
     - A lane synthesized at 32,000 cells places at about 34,500, so 8 lanes
       give about 295,000 placed cells and 4 lanes about 157,000. The rule as
       written kept 8, the farther choice. A 4-lane variant would also give
       the fill bus four stages instead of eight and a binary64 latency of 10.
     - medium
     - The synthesized count is scaled by the growth to placement measured on
       the trial lane, and 8 lanes are kept below about 33,500 placed cells
       per lane. The 4-lane variant's consequences are stated, and it would
       be reviewed again.
     - ``runs/lane_trial_place.rst``: the trial synthesis and placement
       counts.
   * - 9
     - South strip of 38 um
     - The trial global route of the top at 38 um overflowed by 7,561 gcell
       edges, mostly around SRAM 1, where about 600 wires from column 0 to
       the back end must pass the macro over M6 or through the band above it.
       The back-end region between SRAMs 1 and 2 ran at 71%.
     - high
     - The strip is 46 um, with 18 um clear above the macros and a 14 um band
       along the south edge for the slices of lanes 1 and 2. The block stays
       within the plan's 118 um height because the tile came out 71.6 um
       high.
     - ``runs/top_trial_place.rst``: overflow 7,561 at 38 um, 1,328 at 42 um
       and 53 at 46 um.
   * - 10
     - Tile budgets against the top's arrivals
     - At the placed top, ``in_valid`` reached lane 0 at 450.7 ps and
       ``core_rst_sync_n`` at 491.5 ps after the global route, against the
       tile's budget of 300 ps; lane 3's ``in_b[5]`` from SRAM 0 arrived at
       799 ps against 750 ps, with 117 ps needed inside the tile;
       ``out_flags`` of lanes 6 and 7 took 498 ps to the sticky flags against
       450 ps. Later, ``pp_data`` needed up to 748.5 ps against its 750 ps.
     - medium
     - Fixed. Each ``pp_data`` bit leaves its QN-only register through a
       port inverter of its own, sized for the 15 fF run to the back end, and
       its budget is 775 ps; the controls' budget is 550 ps, the results'
       660 ps and the fill-bus inputs' 670 ps. ``make check-budgets``
       measures, for every tile pin of the routed top at SS, the top's slack
       through the pin less the tile's own slack at the port, which is the
       budget's margin over what the top needs, and holds it to 25 ps. Timed
       by the tiles' real views, the top's repairs had spent whatever slack a
       tile left at a port, so four groups stayed at 7.4 to 10.4 ps in
       ``closure_signoff``. The top's repairs now read the tiles at SS from a
       budget view: the tile's own view with each port's setup arc or late
       clock-to-output arc moved by the tile's slack at that port plus 30 ps
       (25 ps and 5 ps for the stages after the last setup repair), so a
       path through a tile pin meets the clock there only with the margin
       inside the budget. The worst group is now ``pp_data`` at 76.3 ps
       (before and after in the run record).
     - ``make check-budgets`` and its bad input (``release_1_1_signoff``).
   * - 11
     - Block outline not fixed
     - The tile's die is computed from its synthesized area, so the same RTL
       at a 5% and a 7% allowance gave tiles of 71.334 and 71.982 um, and
       blocks of 609.930 x 117.720 and 614.574 x 118.260 um. A flow setting
       alone moved the block past 118 um.
     - medium
     - Fixed at RTL freeze. The tile's floorplan takes a fixed die of 71.388
       x 71.550 um and stops if the netlist no longer fits it at the sizing
       rule, the block follows from the tile at 609.984 x 117.720 um, and the
       floorplan check compares both outlines with these figures (the bad
       input's outlines fail it).
     - ``make check-floorplan``.
   * - 12
     - Static drop at the strip's south edge
     - An estimate from the placed top's own supply wires, with the tile's
       sign-off power, 3 mW per SRAM and about 22 mW of top logic, gave 2.03%
       on VDD at SRAM 0 and 2.41% on VSS at SRAM 1, over the top's 2% share,
       because the lowest M8 straps lie 13.9 and 23.9 um above the south
       edge.
     - medium
     - Fixed. The routed top read 3.16% and 4.00%, largest at the SRAMs'
       supply pins and along the strip's bottom row. Each SRAM got a grid of
       its own (M5 at 1.08 um, M7 at 2.16 um, vias to M8), and M8 and M9
       pairs at a sixth and a fifth of the bump pitch, so that every pad
       feeds two M9 straps of its net. Sign-off read 1.64% on VDD and 1.92%
       on VSS in ``frozen_signoff`` and 1.64% and 1.93% on the final layout.
     - The top's sign-off drop analysis with the bump feed points
       (``frozen_signoff``, ``closure_signoff``).
   * - 13
     - Tracks past SRAM 1
     - At least 743 nets cross the strip at x = 84.8 um, against about 738
       tracks on M6 and M4 after the global-route adjustment, so the crossing
       leans on M2 in the band above the macro.
     - low
     - Closed by the route, with no floorplan change. The global route after
       the tree and repair leaves 15 gcell edges one track over, none by more,
       and the detailed route closes with zero violations.
     - The top's global and detailed route (``frozen_signoff``).
   * - 14
     - Scan enable timed in no mode
     - The functional mode holds ``scan_en`` at 0 and the shift mode at 1, so
       the fall of the enable before a capture cycle reaches no timing
       check, at the scan flops' selects or at the clock gates' test enables.
     - low
     - Fixed. Mode ``shift`` leaves ``scan_en`` free at both levels and times
       it from its port (2.0 ns at the block, 2.2 ns at the tile, against
       ``core_clk``). Both levels buffer its port, the tile repairs limits and
       hold with it free after global routing, and the top repairs the routed
       block once more under the constraints of mode ``shift``. The views of
       both levels carry its arcs. The tester drives both clocks from one
       source in shift and capture, which the interface states, so mode
       ``shift`` times them as one and the configuration declares them
       related, in place of an exception on the enable's paths into the
       fabric chain. Timed so, 73 paths from the fabric to the core control
       registers missed hold by up to 170 ps, so the fabric clock's tree
       gets a chain of buffers that clocks it with the core-side control
       registers.
     - Sign-off timing in mode ``shift`` at both levels (``closure_signoff``).
   * - 15
     - Subnormal factor with the product's last bit at the rounding position
     - binary128, a the smallest subnormal (not normalized by the feeders), b
       = 2^120: the significand product is 2^112 and its bit 0 is the result's
       last place u. With c = u/4 the result must round down and with c =
       3u/4 up, so a datapath that keeps no addend bit below the product and
       folds both addends into one sticky bit rounds one of them wrongly. The
       same holds for a binary64 lane whose aligner ends at the product's last
       bit.
     - high
     - Already handled. Both datapaths place the product's bit 0 at bit 2
       of the addend window (the binary128 back end's 342-bit window and the
       lane's carry-save sum), so two addend bits below it and the sticky bit
       under them reach the normalizer and the rounder, and both cases round
       correctly in every mode and op. Directed vectors for both formats (b =
       2^k with k from p to p + 90, a and b swapped, c from u x 2^-59 to 7u/8,
       FMADD, FMSUB, FNMADD and FNMSUB in all four rounding modes) stand among
       the corner vectors.
     - Bench run ``test=corners``. With one expected result changed to the
       wrongly rounded value, the run fails.
   * - 16
     - One timing view a corner for setup and hold at tile outputs
     - A Liberty arc holds one value. From the tile clock pin to a fill-bus
       output there are about 160 ps of clock tree and 100 ps of register and
       wire at SS, so with 5% derates the late and early delays differ by
       about 26 ps. A view that stores the late value checks hold into the next
       tile 26 ps optimistically, and one that stores the early value checks
       setup as much too optimistically.
     - high
     - Already handled. The layout tool's timing model holds two arcs for
       every clock-to-output path, one for early times (marked by an
       ``sdf_cond``) and one for late. The view script scales the early arcs by
       the early derate and the late arcs by the late one, and the top gives
       the tile instances a unit derate, so the timer takes the late arc for
       setup and the early arc for hold.
     - ``make check-flat``, which compares setup and hold at every tile port
       between flat timing and the top's timing on the views, at SS and FF in
       both modes, within 10 ps.
   * - 17
     - Inputs lost after a reset without a sign of readiness
     - ``core_rst_n`` rises and an issuer released by the same reset sends an
       op in the next cycle. The block accepts inputs only from the second
       edge after its synchronizer samples the rise, which is one of two edges
       depending on where the rise fell, and the issue port had no ready
       signal, so the op was dropped while the scheduler woke its dependants
       nine cycles later. On the fabric side an address phase sampled before
       the slave's release was answered OKAY with no effect, so a write to
       LANE_DISABLE was lost.
     - high
     - Fixed. The output ``core_ready`` rises with the first edge that
       accepts issue, load-write and fill inputs. The AHB-Lite slave holds an
       address phase sampled at F or F+1 in two registers without reset and
       serves it at F+2 with wait states in between.
     - Bench runs ``test=core_reset``, ``test=fabric_reset`` and
       ``test=poweron`` at three fabric clock periods, with releases at
       several phases of each clock; ``make check-xreset`` samples
       ``core_ready``.
   * - 18
     - Port budgets without a stated clock reference
     - The port registers are clocked about 530 ps after the clock port in the
       plan. Counted from the port, ``res_`` would need 940 of 943 ps and
       ``fill_out_`` would fail outright, and about 2,400 inputs that may
       change at 0 ps would need over 530 ps of hold delay. The budgets hold
       only if the neighbours' registers are clocked at the same latency,
       which the plan did not say.
     - high
     - Fixed. The interface states the budgets against a reference edge
       whose latency after the clock port is the mean arrival at the port
       registers, given for each clock and corner with a tolerance of 30 ps,
       as a requirement on the neighbouring blocks, with the side that loses
       the difference when a neighbour is clocked elsewhere. The constraints
       count from the register nearest that mean.
     - ``make top-clock``, which measures the mean arrival at the port
       registers at every corner against the stated latency, and
       ``make top-clock-bad``, which moves the latency by 60 ps and must
       fail.

   * - 19
     - Reset bypass with a consensus term
     - ``rst_sync`` wrote its test bypass as a mux, which synthesis built as
       an OR-AND gate with a consensus term, so in mode ``func``, with
       ``test_mode`` held at 0, ``core_rst_n`` still reached the loads of the
       synchronized reset, and the configuration excused it as a crossing of
       scheme ``other``.
     - medium
     - Fixed in the RTL after freeze. The bypass is an instantiated
       ``AO21x1`` cell (``test_mode`` and the reset port into the AND term,
       the second register into the OR input), which synthesis keeps in both
       synchronizers. It equals the mux because the second register is
       cleared whenever the reset port is low. The crossing entry is gone.
     - Sign-off's crossing check without the entry (it failed on the old
       netlist with 77 unlisted crossings), ``closure_signoff``.
   * - 20
     - Clock-gating mutants that the bench cannot see
     - The lane's clock enable held at 1, the test enable of a lane's gate
       held at 1, the back end's operand capture enable held at 1 and the
       reset term of the lane's clock enable removed or inverted all pass the
       bench, since no port shows a gated clock.
     - low
     - Fixed by checks bound into the design in the project's bench runs
       (sign-off's bench may not reach inside the design): a disabled or
       idle lane's gated clock stays low from the eighth edge after its last
       op, the gates stay open during a core reset, and the back end's
       operand registers change only at a binary128 op's E2. Each of the five
       is a fault in the top's sign-off configuration, which its faults check
       plants and the four-state bench must fail with the check's message.
       In sign-off's own mutant figures these mutants still count as
       survivors.
     - Sign-off's faults check (``closure_signoff``) and ``make bench-4state``
       in CI.
   * - 21
     - Figures from trial runs beside the verdict
     - The README gave the tile's utilization (50.1%) from a trial placement
       and the top's SLVT share (11.8%) from a placed top, beside a sign-off
       verdict of a later layout.
     - low
     - Fixed. Every figure of the README's targets table comes from the run
       that gave the verdict: the routed tile's utilization from sign-off,
       the routed top's SLVT share from the SLVT check, which now reads the
       routed top.
     - README, targets table (``closure_signoff``).
   * - 22
     - Views against flat timing at the reset pins in mode ``shift``
     - In mode ``shift`` the constraints bounded the reset ports with
       ``set_max_delay -ignore_clock_latency``. Through the test-mode bypass
       that path reaches the tiles' ``core_rst_sync_n``, and the views read
       up to 12.9 ps (SS, 8 pins) and 11.4 ps (FF, 3 pins) more slack there
       than flat timing, against 10 ps, since a view's arc holds the tile's
       own clock latency, which the exception leaves out only in flat
       timing.
     - medium
     - Fixed in the constraints. In mode ``shift`` each reset port is an
       input of its own clock at the scan budget (2.0 ns late, 0 early), with
       setup and hold at the registers and the tile ports and recovery and
       removal at the synchronizers, a form that flat timing and the views
       both hold. The hold misses that this brings into the other domain's
       reset synchronizer (-130.5 ps at SS before repair) and any removal
       miss are repaired by the top's shift-mode stage; mode ``func`` keeps
       the bound. The check's tolerance and pins are unchanged.
     - ``make check-flat`` in both modes at SS and FF and sign-off's slack
       check in mode ``shift`` (``release_1_1_signoff``).
   * - 23
     - Block setup margin without its paths
     - The closure record gave the block's setup slack at SS (+0.4 ps) but
       not the paths behind it, so nothing showed where the margin went or
       why an earlier layout had met setup by 45.5 ps.
     - low
     - Fixed. ``make report-paths``, run by ``make signoff``, writes the
       routed top's five worst setup paths at SS and its worst hold path at
       FF with start, end, logic depth, wire share, clock latencies and
       place on the floorplan; the run record compares them with the
       release 1.0 layout.
     - Run record of ``release_1_1_signoff``.
   * - 24
     - A listed miss inside a passing check
     - The strip's utilization miss was printed inside a passing ``make
       check-floorplan``, so the last lines of ``make signoff`` read as all
       passing while a target was missed, and the pending row gave no bound.
     - low
     - Fixed. ``make signoff`` ends with every row of ``signoff/pending``
       and their count, and the floorplan check prints the utilization that
       the same cells and macros would reach in a strip only one macro high,
       which the pending row and the specification quote.
     - ``make signoff`` summary (``release_1_1_signoff``).
   * - 25
     - Release record
     - The README showed the layout picture of an earlier run
       (``frozen_top_final.png``) beside the closure verdict, and named no
       release.
     - low
     - Fixed. The README has a release table and the sign-off statement in
       the specification's terms, with the picture of the run that gave it.
     - README (``release_1_1_signoff``).
   * - 26
     - No spare cells
     - Release 1.1 had no spare cells, so any change after the base layers
       were fixed in the chip's masks needed a new layout of the block.
     - medium
     - Fixed. Nine groups of 27 spare cells in each tile and 26 in the strip
       (inverters, buffers, a delay cell, NAND/NOR, AND/OR, AOI/OAI, AO22 as
       multiplexers, XOR/XNOR, three scan flops and a tie cell each), placed
       after the first global placement, held in place and out of every
       repair. The flops are on the clock tree and in a scan chain from the
       start. ``make check-floorplan`` holds the groups, their mix, share,
       tie-offs and reach (20 um in the tile, 30 um in the strip).
     - ``make check-floorplan`` (``release_1_2_signoff``)
   * - 27
     - Base layout with spares signed off
     - The spares add registers that the RTL lacks, unread outputs and tied
       inputs, which sign-off's structure, equivalence and crossing checks
       might reject, and cells that change the layouts' timing.
     - medium
     - Checked. Both levels pass sign-off with the spares and no entry for
       them in either configuration: the tied inputs and unread spare
       outputs raise no structure item, and the equivalence checks compare
       the spare flops' unread outputs in functional mode only.
     - Sign-off of both levels (``release_1_2_signoff``)
   * - 28
     - A change of the specification after the base layers are fixed
     - STATUS bit 1 (RESERVED_OP) is added to the specification after the
       base layout is signed off, and must not change any cell or its place.
     - high
     - Fixed in release 1.2 as a change of the routed top in the metal
       layers alone, on 9 spare flops and 19 spare gates near the control
       registers and the result tracking, with its own sign-off that held
       the base layers, pins, pin order, outline and ports (commit c4118f6).
       The RTL has since taken in the change, and the top is built from it.
       The bench's reserved runs and STATUS checker cover every clause, and
       two faults that no port shows are sign-off faults of ``fma_pipe``.
     - ``make bench`` (runs ``test=reserved``), sign-off faults of
       ``fma_pipe``; release 1.2: ``release_1_2_signoff``
   * - 29
     - Top VSS drop at its limit
     - The top's VSS drop read 1.94% at SRAM 7 against the top's 2.0% share,
       so a small rise in the workload's power or another feed pattern would
       have used up the margin. Three quarters of it lay in the M8 and M9 mesh
       between the pads and the SRAM, which sits under a VDD pad 43 to 45 um
       from the nearest VSS pads, and the rest between M8 and the SRAM's pins.
     - medium
     - Fixed in the top grid: M8 and M9 pairs at the kit's closest spacing
       for 2 um straps (M8 every 6.0 um from the south edge, VSS first, M9
       every 6.67 um, each pad still over two straps of its net) and M6 straps
       every 2.16 um in the SRAMs' own grid. The best of three attempts,
       recorded with the drop maps in ``top_drop``, and its figure in the
       release run: VDD 1.44% and VSS 1.61% (10.1 and 11.3 mV) on the top
       of release 1.2.
     - Sign-off's drop check of the top (``release_1_2_signoff``)
   * - 30
     - Setup repaired to zero
     - The repairs aimed at zero setup slack, so the sign-off figure of each
       level rested on whichever path ended nearest zero: the tile at
       +4.6 ps, the top between +0.4 and +45.5 ps across layouts of one RTL.
     - low
     - Fixed where the ports allow. Both levels repair setup to a 10 ps
       margin at SS before and after global routing, and the tile gained a
       repair on its routed, extracted wires. The top of release 1.2
       reached +54.3 ps at sign-off. The tile reached +5.9 ps, short of the 10 ps aimed at: its registers on
       the input ports take hold buffers for FF that fill their budget at SS,
       and a routed repair for every gain did not move it.
     - Final slack of both levels (``release_1_2_signoff``)
   * - 31
     - Tile control mutants on the bar
     - The lane's control mutants stood at 14 of 20, on the 70% bar, with six
       survivors argued in words only.
     - low
     - Answered, with the count unchanged. The select survivors (six in two
       draws) are proved equal to the original from the E5 inputs by
       ``make select-proofs`` under the window that the new checker
       ``tb/fma_lane_window.sv`` asserts in every bench run; two bad inputs
       give counterexamples. The three clock-gating survivors change only
       gated clocks and registers that no result uses; 84 runs with random
       start states passed on each, and the clock-gating checks catch them.
       No port-level test can kill them, so none was added.
     - ``make select-proofs``, ``make bench-window-bad``, ``tb/README.rst``
       (``release_1_2_signoff``)
   * - 32
     - Release record of 1.2
     - The README named release 1.1 only, with no spare cells or
       metal-only change.
     - low
     - Fixed. The release table names 1.2 with its commit and runs, the
       picture is release 1.2's top with the spare groups marked, and the
       README says what ``make signoff`` builds and how long it takes.
     - README (``release_1_2_signoff``)
   * - 33
     - Clock gates that no check watches
     - Each tile now has eight stage gates behind its root gate, and the
       strip has 30 (eight issue columns, eight result columns, the
       load-write register, eight load-buffer columns and five back-end
       stages). The clock-gating checks still watch only the lanes' root
       gates and the back end's operand registers. Copies of the RTL with the
       lane's E6 gate held open, with the binary64-only E5 registers loading
       for binary128 ops, or with the reset terms removed from the lane's E3
       gate, the issue-column gates, the back end's gates or the load-buffer
       gates each pass seven bench runs (``workload``, ``mixed``, ``lbuf``,
       ``disable``, ``core_reset``, ``poweron``, ``random``) in the
       four-state simulator with every checker bound in, and show the same
       ports as the ungated RTL at every edge. A gate can therefore lose its
       saving, the purpose of the change, with no test failing. Such copies
       are also the kind of survivor that sign-off's mutant draw can take
       from enables and resets, where the tile's control figure stood on the
       bar at 14 of 20 (finding 31). Only the result columns' reset term has
       an effect at the ports. Without it a masked lane of the first result
       after a reset shows an unknown, and all seven runs fail.
     - medium
     - Fixed. ``tb/fma_pipe_stage_gates.sv`` checks in every bench run that
       each gated clock pulses at every edge at which its group must load and
       at every edge of a core reset, stays low at all other edges, and
       prints its off share. Twelve sign-off faults hold each kind of gate
       open and shut. The lane output checker ``tb/fma_lane_quiet.sv`` holds
       a lane's ``pp_data`` to the E5 edge of an op and ``out_data`` and
       ``out_flags`` to the E8 edge of a binary64 op, so an output stage gate
       left open fails at the tile's ports. It binds into the tile, which
       sign-off's bench may not do, so it runs in ``make bench`` only.
       The reset terms are kept, because they flush every gated register
       during a core reset as the ungated design did. Sign-off's mutant
       figures are in the run record.
     - ``make bench`` and ``make bench-4state`` with the extended checks,
       sign-off's faults and mutants of ``fma_lane`` and ``fma_pipe``
   * - 34
     - Gated strip registers outside the column balance
     - The top's tree script delays each column tap until the mean arrival
       of the registers on the tap is within 8 ps of the tile registers. The
       registers behind the strip's gates are not on the tap, and the gates
       are not counted as registers, so the balance leaves out the source
       operand registers (1,536), the result data and flags (544), the
       load-write registers (about 1,200) and the back end's stage
       registers. These hold most of the block's port registers. Their clock
       passes a gate and a tree built on its own from the tap's input, and no
       step measures it before sign-off. The reference edge of the port
       budgets (mean arrival at the port registers, 30 ps tolerance), the
       tile budgets that end or start at these registers (``in_a``, ``in_b``,
       ``in_c``, ``out_data``, ``out_flags``, ``pp_data``), the half-cycle
       write from the load-buffer column registers to the macros, whose
       clocks follow the ungated registers, and the 100 ps skew limit all
       depend on it. The script's comment also places each gate beside its
       tap, while the script places it in the middle of its registers.
     - medium
     - Fixed. Counting the gated registers with their column's left the
       few ungated ones 106 ps early (skew 170.5 ps in ``make top-clock``).
       Each gate now hangs on its column pair's net and is balanced as a tap
       of its own, with delay cells ahead of it until its registers' mean
       arrival is within 8 ps of the tile registers at SS, and the script
       prints each gate's figure. The comment states where the gate sits.
     - ``make top-clock``, ``make check-budgets`` and sign-off's slack and
       skew checks of the top on its next layout
   * - 35
     - Gate enables from the issue ports
     - ``iss_valid``, ``iss_fmt`` and ``iss_lane_mask`` enter at the centre of
       the south edge 380 ps after the reference edge, and now enable the
       eight issue-column gates up to about 270 um away. The gate's enable is
       checked at its own clock pin, which hangs on the tap's input ahead of
       the tap and the column's tree, an estimated 60 to 100 ps before the
       registers. That leaves about 430 to 470 ps less the gate's setup for
       the wire and the decode. The block's worst path of release 1.1, from
       ``ldw_mask`` to the mask register under column 4 (443 ps for about
       270 um), met with only 40.5 ps. The new paths were not timed, and
       the interface's budget of 380 ps cannot move. ``ldw_valid`` enables
       the load-write gate at the east end, which is short.
     - medium
     - Answered by measurement. Sign-off's slack check of the top at SS
       covers the paths to every gate enable; the figures are in the run
       record. The port buffers of the ports that open gates are held
       through setup repair, which had taken the one of ``ldw_valid`` out.
     - Sign-off's slack check of the top at SS, and the worst-path report
       of ``make report-paths``
   * - 36
     - Gated pipe against the ungated RTL
     - A gate that stays shut when its group must load changes a result, and
       registers that now hold may carry unknowns that the ungated design
       flushed. The cases are a core reset alone in mid-traffic, power-on,
       lane disable written during traffic, binary128 ops on lanes 0 to 3
       with columns 2 and 3 of the issue register unloaded, memory operands,
       reserved ops, back-to-back and mixed formats, and a masked lane of
       the result that follows a column's last op.
     - low
     - Checked, with no fix needed. The RTL before the gates (commit
       ``30c52b3``) was bound beside the design in all sixteen bench runs,
       and every output port was compared at every edge from the first
       reset on, including ``res_data`` and ``res_flags`` while
       ``res_valid`` is low. There were no differences over 71,678 edges in
       the two-state simulator and 71,800 edges in the four-state simulator,
       where unknowns must match as well. From a random start of every
       register in the two-state simulator, compared from the tenth edge
       after the first reset and without the AHB read data, there were none
       over 71,030 edges. Copies whose gates shut too often
       fail the bench. Without the result columns' return to zero all seven
       runs fail, since a masked lane of the next result shows the previous
       one. With column 1 left out of a binary128 op's issue gate six of
       seven fail, and with the load-buffer column gates a cycle early all
       seven. Every new gate takes ``scan_en`` on its test enable, so shift
       opens both levels of a tile's gates. No formal proof of the gated RTL
       against the ungated RTL was run, the equivalence check proves only
       the netlist against the RTL, and the scan shift simulation was not
       run on a netlist of the change.
     - Lockstep of the sixteen bench runs in both simulators (not part of
       ``make bench``), ``make bench``, ``make bench-4state``
   * - 37
     - Window check on a subtract bit that binary128 ops no longer load
     - ``subtract_e5`` now loads only for binary64 ops, but the window check
       reads it for every op at E5. For a binary128 op it therefore pairs
       the product with the subtract bit of the last binary64 op, or with an
       unknown after a reset.
     - low
     - None needed. A binary128 sum is a product below 2\ :sup:`114`, which
       lies inside the window for either value of the bit, so the check
       cannot fail falsely. It checks nothing new for such ops, as before.
     - ``make bench`` and ``make bench-4state`` (window check in every run)
   * - 38
     - Documents that describe one gate per tile
     - The specification (lane tile, clocking), the interface's tile ports
       and the integration notes still say that each tile gates its datapath
       with one gate at its root, and say nothing of the top's gates. The
       tile's ``out_data`` and ``out_flags`` now hold the last binary64
       result and ``pp_data`` the last E5 sum between ops, and the spare
       flops hang on the root gate, one level above the datapath registers.
       The commit that changed ``rtl/`` after freeze names no report, finding
       or failing test, as the specification's RTL freeze rule asks.
     - low
     - Partly fixed. The clocking section lists the gates of both levels and
       the interface says when each tile output register loads and that it
       holds between ops. The tile's stage gates now sit beside the root gate
       on the port clock, so the spare flops stay one level with the
       datapath registers. The integration notes are unchanged.
     - The specification, the interface and the integration notes
   * - 39
     - Sign-off runs killed for memory in ``make signoff``
     - ``make signoff`` of ``release_1_2_signoff`` ended with two failed
       steps: the base top's sign-off was killed by the out-of-memory killer
       while the two top sign-off runs (about 10.7 GB each) ran beside other
       runs on a 47 GB machine.
     - medium
     - Fixed. With the metal-only change in the RTL there is one top
       sign-off run. ``make signoff`` starts it only after the tile's run and
       only with room for it and the own checks beside it (17 GB), and
       records each run's peak resident memory on its summary line.
     - ``make signoff`` (``release_1_3_signoff``)
   * - 40
     - Hold delay cells on the tile's operand inputs
     - The tile met setup by 5.9 ps at SS against the 10 ps aimed at. Its
       worst paths run from ``in_a``, ``in_b`` and ``in_c`` to the E2
       operand registers, and each carried about 70 ps of hold delay cells at
       SS (363 cells in all), because the constraints let the operands change
       at the reference edge (minimum delay 0). The top delivers them no
       earlier than 68.7 ps after it at FF, on ``u_lane0/in_c[55]`` through
       an AO32 from ``u_issue.src_c[55]`` (release 1.2's layout, timed with
       sign-off's parasitics).
     - medium
     - Fixed at the cause. The operands' minimum delay is 40 ps, the
       delivered 68.7 ps less the 25 ps margin of the setup budgets, and the
       top's hold through the tile views holds the top to it. The tile's
       setup at SS is +13.0 ps at sign-off (+5.9 ps in release 1.2).
       ``in_rm``, ``in_fp128`` and ``in_add_off`` stay at 0 ps, so the
       tile's worst paths now start at those pins.
     - Sign-off's slack checks of both levels (``release_1_3_signoff``)
   * - 41
     - Flow timing against sign-off
     - The layout flow read the top's setup at SS 9.4 ps under sign-off's on
       the same layout (44.9 against 54.3 ps), so repairs worked to a margin
       that sign-off does not see. The layout tool's extraction gives 7.9% (top)
       and 9.2% (tile) more capacitance than sign-off's with the same rules,
       and it times an output delay's reference pin by its early clock with
       CRPR, where sign-off takes the late clock, which put the tile's FF
       setup 9.8 ps under. Derates, uncertainty, the SDC and the tile views
       were found equal on both sides.
     - medium
     - Partly fixed. The final parasitics and reports of both levels come
       from OpenROAD's extraction with the kit's via resistances and read
       the constraints after the parasitics. Re-timed on release 1.2's
       layouts, the eight figures (setup and hold at SS and FF, both levels)
       are within 0.25 ps of sign-off, and on release 1.3's within 1.1 ps. The routed repair stages still use the
       layout tool's extraction, so they repair setup against about 8% more
       capacitance than sign-off sees.
     - ``make lane-final``, ``make top-final`` against sign-off's slack
       (``release_1_3_signoff``)
   * - 42
     - Fast timing view with the slow corner's delays
     - A partition's timing views written in one session with several
       corners loaded give the fast view the slow corner's clock-to-output
       delays, which hides hold misses at the level above. The tile's views
       were read for it.
     - low
     - No change. ``flow/lane/views.tcl`` loads one corner a session and
       writes that corner's view alone, and ``make lane-views`` runs it once
       for each of SS, TT and FF. The first clock-to-output entry of
       ``out_data[0]`` reads 259.00 ps at SS, 183.68 ps at TT and 141.75 ps
       at FF in the committed views.
     - ``make lane-views`` and the committed views
   * - 43
     - Load buffer through a core reset
     - The specification keeps the load buffer's content through a core reset
       and ignores load writes from the first edge after ``core_rst_n`` falls
       up to R+1, but no bench run wrote an entry, reset the core and read the
       entry back. Sign-off's control mutant that sets the load-write valid
       register during a core reset, so that the write registers captured
       during the reset reach the buffer after it, survived every run.
     - medium
     - Fixed in the tests. The second testbench ``fma_pipe_reset_tb`` offers
       ops, load writes and fill beats in every ignored cycle and reads every
       entry back after each core reset. It fails on that mutant and on five
       other faults of the reset rules (``tb/README.rst``). Sign-off runs it
       as an extra bench of the block, so it counts outside a release only.
     - ``make bench-reset``, sign-off's mutants of the block
   * - 44
     - A lane clock gate held shut survives from an all-ones start
     - Sign-off's mutant runs start every register at 1. With the lane's clock
       gate held shut, reset included, the lane's op tracking then stays at 1,
       so every stage gate stays open and the lane computes as if it had no
       gate. The mutant survives although the lane is dead from any other
       start.
     - low
     - Listed. The bench's result checks catch it from the simulator's zero
       start and from a random start (``make bench``). The sign-off fault
       ``lane_gate_shut`` records that, and the mutant stays a survivor of
       sign-off's draw.
     - Sign-off's faults of the block
   * - 45
     - The tile's hold rules untested where sign-off counts
     - The interface holds a tile's ``pp_data`` between ops and its
       ``out_data`` and ``out_flags`` between binary64 results. Only the
       checker bound into the tile saw them, and sign-off's bench may not
       bind it, so control mutants that reload the E5 or E8 registers after a
       reset (the E5 gate's reset term inverted, the E8 gate held open, the
       op tracking without its reset) survived sign-off's draw at the tile,
       9 of 20 caught against 14.
     - medium
     - Fixed in the tests. The lane tile testbench ``fma_lane_tb`` checks the
       hold rules, the binary128 product, exact binary64 results and the
       fill stage at the tile's own ports, from any start once a reset has
       acted. As an extra bench of the tile it catches five of those
       mutants (14 of 20). A release counts the block's bench alone, which
       still catches 9.
     - ``make bench-lane``, sign-off's mutants of the tile
   * - 46
     - Clock-gate mutants that no port shows
     - Twelve control mutants of the block's draw in the clock gates and the
       lane's stage bits add loads of a held value or drop a flush during a
       core reset, which no port of the block shows. Sign-off's proof starts
       from zeros with the reset free and stops at its time limit on the
       block, so it did not show them equal, and they had neither a test nor
       a proof.
     - low
     - Proved equal. ``make gate-proofs`` proves each equal to the original
       wherever the block's ports carry meaning, after a core reset of four
       cycles, with the datapath, the load-buffer content and the control
       block abstracted alike in both copies (``tb/README.rst``). Five of
       them remain survivors of the block's draw and are listed.
     - ``make gate-proofs``

Findings 9 to 14 come from a review of the floorplan as built after the trial
placement, against the same requirements. Later changes to the architecture
are reviewed in the same way, and their findings are added to this table.
Findings 15 to 18 come from a second review of the plan, each checked by the
directed test, bench run or check named in its row. Findings 19 to 21 come
from a review of the landed design after both levels had passed sign-off,
and findings 22 to 25 from a review of release 1.0 against the specification's
definition of signed off. Findings 26 to 32 come with release 1.2: its spare
cells, its metal-only change, which the RTL has since taken in, and the
review of release 1.1. Findings 33 to 38 come from a review of the clock gates added for power, in
the RTL and in the clock tree scripts of both levels, and findings 39 to 41
from the review of release 1.2. Findings 42 to 46 come from release 1.3's
closing run and its mutant report: the timing views, and the mutants of
sign-off's draw that no bench run caught.
