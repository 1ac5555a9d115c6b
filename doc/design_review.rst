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

Later changes to the architecture are reviewed in the same way before design
work, and their findings are added to this table.
