Tile views against flat timing
==============================

``make check-flat`` compares the slack through every pin of the eight tiles, timed flat
with the routed tile's netlist and parasitics in each instance, against the top's timing
with the tile views, at SS and FF in both modes. It ran on the placed top in
``build/fma_pipe`` (``3_place`` of 00:32, top parasitics estimated from the placement, top
clock ideal) and the routed tile of the record *Lane tile clock tree, route and
sign-off*, whose ``final.odb``, ``final.def`` and ``final.spef`` this work left unchanged.
The views were rebuilt with ``make lane-views`` (8 s for three corners) and the check took
52 s before the change and 58 s after it. Each run used at most three cores.

On the current views the check read up to +19.4 ps at SS and +11.4 ps at FF, against the
tolerance of 10 ps. The figures of +18.1 and +11.0 ps listed as pending came from views
written before the tile was rebuilt. A positive difference means that the views are
optimistic.

::

   func_ss.hold_out_of_tiles_worst_difference_ps +19.4 at u_lane2/scan_out[3] (flat 367.0, views 386.4; within 10): MISS
   func_ss.setup_into_tiles_worst_difference_ps +13.5 at u_lane1/fill_in_data[250] (flat 575.2, views 588.7; within 10): MISS
   func_ss.pins_over_tolerance 10068 of 14532 pin checks: MISS
   func_ff.hold_out_of_tiles_worst_difference_ps +11.4 at u_lane2/scan_out[3] (flat 184.7, views 196.1; within 10): MISS
   func_ff.pins_over_tolerance 1016 of 14532 pin checks: MISS

By pin group at SS, the outputs read +10.4 ps (setup) and +16.9 ps (hold) on average for
``out_data``, +8.4 and +14.9 ps for ``pp_data``, and +12.5 and +12.4 ps for
``fill_out_data``, whose paths mostly run into the neighbouring tile. The inputs that end
at tile registers read +3.0 to +3.1 ps (setup) and -4.1 to -4.2 ps (hold) at both
corners.

Clock-to-output arcs without derates
------------------------------------

The tile was timed alone in the views' session at SS, with the clock pin driven with no
slew and the least load of the tables. The view's clock-to-output arcs for
``scan_out[3]`` equal the tile's arrival without derates, not with them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``scan_out[3]`` at SS (ps)
     - Early (rise)
     - Late (fall)
   * - View as written
     - 303.80
     - 325.31
   * - Tile alone, derates set to 1
     - 304.34
     - 325.18
   * - Tile alone, 5% derates
     - 289.13
     - 341.44

Writing the view with derates of 1, 5% and 10% moved the setup arc of ``in_a[0]`` from
-34.77 to -24.89 and -15.01 ps at its first table point, while the late clock-to-output arc
of ``scan_out[3]`` stayed at 318.67 ps in all three. The layout tool's model writer thus
counts the derates in the setup, hold, pulse width and period arcs, and leaves them out of
the clock-to-output arcs and of the clock tree path arcs. At the top the tile instances
have a unit derate, so those arcs were never derated. The clock tree path arcs (124.84 and
138.20 ps at SS) are the earliest and latest register arrivals without derates, and they
enter no path's delay.

The tile's constraints give every cell and wire the same factor, 0.95 early and 1.05 late,
and a derate leaves slews alone, so the derated arrival at each point of a clock-to-output
table is the written one times that factor. ``flow/lane/views.tcl`` now scales the delay
tables of the 950 clock-to-output arcs after ``write_timing_model``: the early arcs (those
with an ``sdf_cond``) by the early factor and the late arcs by the late one. It takes the
factors from the tile's constraints and stops when cells and wires differ. Slew tables and
the clock tree path arcs are kept as written, since the top's tree is balanced on nominal
delays. The early rising arc of ``pp_data[0]`` at the least load, which the lane's route
record gives as 228.1, 166.0 and 131.8 ps at SS, TT and FF, now reads 216.7, 157.7 and
125.2 ps, and its late arc 256.3, 185.4 and 146.6 ps. With the derated views the worst
difference fell to 5.2 ps, in the directions that a later clock in the views gives:
pessimistic for setup and optimistic for hold through the outputs, and the reverse into
the tiles.

Clock entry in the flat check
-----------------------------

The remaining 3 to 5 ps had the same sign everywhere: the views' clock reached the tile
registers later than the flat design's. With the top clock ideal, the check assigned zero
delay and zero slew from the top's clock port to every leaf load of its net. The net
continues into each tile, so that also zeroed the tile's own wire from its clock pin to the
clock gate ``u_clk_gate.u_icg`` and to the root buffer of the ungated branch
``clkbuf_0_core_clk``, which the views count from an ideal pin. Timed alone, that wire gives
1.6 to 2.0 ps of delay and 5.1 to 6.4 ps of slew at those two pins at SS.

``scripts/tile_port_slack.tcl`` now links the tile alone first in the same session and
times its clock from an ideal pin, without derates. In the flat design the ideal top clock
then ends at each tile's clock pin, and the 16 tile loads get the early and late delay and
slew of each edge from that timing. The flat derates scale the delay like any other wire's.
The check stops as unable to run if a tile load has no such figure. The views' tables are
unchanged by this.

The check's own unit derate was also looked at. It resets the 5% cell derate on the eight
tile instances in the flat design, where the top's constraints give them a unit derate for
the views. The layout tool applies an instance derate to the cells below a hierarchical
instance, so without the reset the flat tile cells lose their derate, and against the
derated views the difference at SS reads -29.1 ps (``u_lane1/fill_in_ecc[0]``). The reset
is needed, counts the derates once, and was kept.

Results
-------

Worst difference in ps for setup and hold (the larger of the paths into and out of the
tiles), and the pin checks over 10 ps out of 14,532, on the same placed top:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Run
     - Before
     - Views derated
     - Clock entry only
     - Both
   * - func SS
     - +13.5 / +19.4, 10,068
     - -5.2 / -4.2, 0
     - +16.4 / +16.4, 10,730
     - -1.0 / -0.7, 0
   * - func FF
     - +7.1 / +11.4, 1,016
     - -4.6 / -4.1, 0
     - +8.4 / +8.4, 0
     - -0.5 / -1.0, 0
   * - shift SS
     - +13.5 / +19.4, 10,068
     - -5.2 / -4.2, 0
     - +16.4 / +16.4, 10,730
     - +1.5 / -0.7, 0
   * - shift FF
     - +7.1 / +11.4, 1,016
     - -4.6 / -4.1, 0
     - +8.4 / +8.4, 0
     - +1.7 / -1.0, 0

The column "Clock entry only" is the new check on the old views, which it still fails at
SS. After both changes every pin group agrees within 1 ps on average, except the
shift-mode setup of ``core_rst_sync_n`` (+1.5 ps at SS, +1.7 ps at FF), which is the
largest figure:

::

   func_ss.setup_out_of_tiles_worst_difference_ps -1.0 at u_lane1/scan_out[3] (flat 39.2, views 38.2; within 10): pass
   func_ss.pins_over_tolerance 0 of 14532 pin checks: pass
   func_ff.hold_out_of_tiles_worst_difference_ps -1.0 at u_lane2/pp_data[14] (flat 264.5, views 263.5; within 10): pass
   shift_ff.setup_into_tiles_worst_difference_ps +1.7 at u_lane2/core_rst_sync_n (flat 641.7, views 643.4; within 10): pass
   flat: 4 corners and modes, 0 with misses

The top was placed again at 01:51 on the way to its route, and the placed-stage check on
that placement gave the same worst figures, within 0.2 ps.

``make check-flat-bad``, the SS view with every delay table scaled by 1.2, still fails with
10,730 pin checks over the tolerance (-73.7 ps at ``u_lane1/out_data[7]``).

The top's timing through the tile outputs is now read later by 5% of the late
clock-to-output (about 14 to 17 ps at SS) and earlier by 5% of the early one. On the placed
top the worst setup slack at a tile pin, ``u_lane2/pp_data[0]`` at SS, reads -118.5 ps with
the new views, against -105.3 ps with the old ones and -118.0 ps flat.

The routed top in ``build/fma_pipe`` was then checked with ``make check-flat
FLAT_STAGE=final`` (extracted top parasitics, propagated top clock, 58 s). Its ``final.v``
and ``final.spef`` (written at 01:58) are the same files, byte for byte, as those of a
routed trial of 01:38 in the top flow's scratch folder, which gave the same figures. The
worst differences were -2.5 ps for setup and +1.6 ps for hold at SS in both modes, and
-1.2 and -1.4 ps at FF, with +1.9 ps on the shift-mode setup of ``core_rst_sync_n`` at FF
and no pin over the tolerance:

::

   func_ss.setup_out_of_tiles_worst_difference_ps -2.5 at u_lane0/pp_data[91] (flat 124.1, views 121.6; within 10): pass
   func_ss.hold_out_of_tiles_worst_difference_ps +1.6 at u_lane0/out_data[52] (flat 191.4, views 193.0; within 10): pass
   func_ff.hold_out_of_tiles_worst_difference_ps -1.4 at u_lane0/pp_data[59] (flat 127.2, views 125.9; within 10): pass
   shift_ff.setup_into_tiles_worst_difference_ps +1.9 at u_lane1/core_rst_sync_n (flat 598.9, views 600.7; within 10): pass
   flat: 4 corners and modes, 0 with misses

Its hold slacks into lane 0's ``fill_in`` pins read about -175 ps in both tables, because
the check counts port budgets from the ideal clock edge, while the tree clocks the
register behind ``fill_in_data[41]`` 312 ps after it. The check judges the difference, not
the slack.

Not checked
-----------

The TT view is scaled in the same way but not compared, since the check runs at SS and
FF. Of the pin checks, 940 are untimed in both tables and not compared:
``pp_data`` of lanes 4 to 7 and bits 112 and 113 of lane 3, which the top leaves unloaded,
``in_fp128`` on lanes 4 to 7, which is tied, and ``scan_en``, which both modes hold by case
analysis. The clock tree path arcs remain nominal and no check reads them. The lane was not
signed off again, since its layout did not change and its sign-off does not read its views.
The top's sign-off was not run.
