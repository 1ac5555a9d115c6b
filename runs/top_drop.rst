Top static drop: mesh pitch and the SRAMs' grid
===============================================

In ``release_1_1_signoff`` the top's static drop was 1.64% on VDD and 1.94% on VSS against
the top's 2.0% share, so a small rise in workload power or a change of feed points would
have used up the VSS margin. The top was rebuilt from the floorplan with ``make THREADS=4
top-final`` after each grid change, and sign-off's power and drop items were run alone with
``signoff run signoff/fma_pipe.toml --only power,ir``. The tile, the RTL, the constraints and
the bump pattern are unchanged. These layouts are release 1.1's, without the spare cells
of release 1.2, which ``release_1_2_signoff`` measures with this grid. Before any change the flow gave the same final DEF as the
release (sha256 f7a4fb10...), and sign-off read the release's figures again (power 309 s,
drop 732 s, on 2 threads).

The top's drop figures depend on the tile's own sign-off: the top counts each tile at the
power of the tile's last passing run under ``build/signoff/fma_lane``. Without it, or with
only a partial run there, the tiles count 0 mW, the block 104.3 mW, and the same layout read
1.60% and 1.86%.

Where the drop lies
-------------------

.. image:: img/top_drop_before.png
   :width: 640

.. image:: img/top_drop_after.png
   :width: 640

The maps show VDD above and VSS below, before and after the change, drawn from sign-off's
pin voltages by ``scripts/drop_map.py``, the second through ``make top-drop-map``. Colour runs from blue (0 mV) to red (14 mV,
the top's share). Each square micron shows its worst cell pin, each macro the drop at its own
supply node, and black dots mark the feed points. The cross marks the worst point.

Both worst points are load-buffer SRAMs at the ends of the strip, each under a pad of the
other net. SRAM 7 (588.2, 13.9 um) lies under the VDD pad of column 14, row 0, and its VSS
comes from pads 43 um west (column 13, row 0) and 45 um north (column 14, row 1). SRAM 0 lies
under a VSS pad, with the nearest VDD pad 35 um west. Each SRAM draws 8.9 mW in the analysis
(its typical view plus the 3 mW taken for the drop), 12.7 mA on 234 um2.

OpenROAD's ``analyze_power_grid`` on the final DEF, given sign-off's instance powers (its
``power/instances.tsv``, 3 mW more for each SRAM and 10.34 mW for each tile), its feed points
and the layer resistances that its drop log lists, matched sign-off within 0.1 mV on the
release and the final layout. That script served this study alone and is not kept. Its heat
map on each layer above SRAM 7 shows where the VSS drop builds up:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer, worst over SRAM 7
     - Before
     - After
   * - M9
     - 10.3 mV
     - 8.8 mV
   * - M8
     - 10.5 mV
     - 8.9 mV
   * - M7
     - 11.5 mV
     - 9.1 mV
   * - M6
     - 11.6 mV
     - 9.3 mV
   * - M5
     - 12.6 mV
     - 9.6 mV
   * - M4, the SRAM's pins
     - 13.6 mV
     - 11.2 mV

Three quarters of the drop lies in the M8 and M9 mesh between the pads and the macro. The
rest is local: 1.0 mV from M8 to M7, since the lowest VSS strap on M8 began 5.9 um above
the macros' lower edge and the M7 straps carried the current of the lower pins down alone,
and 2.0 mV from M6 to the pins, where the core's M6 straps, one of each net every 5.4 um,
were the only way between M7 and M5 over the macro.

Changes
-------

Each attempt kept the ones before it. The figures are from the analysis above on each final
DEF, and the last row from sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Attempt
     - Cause it addresses
     - VDD
     - VSS
   * - Release layout
     - 
     - 11.5 mV (1.64%)
     - 13.6 mV (1.94%)
   * - 1: M8 pairs every 6.0 um (6.67 before) and M9 pairs every 6.67 um (8 before), both
       with the kit's spacing for 2 um straps or more
     - resistance of the mesh between the pads and the SRAMs
     - 11.3 mV (1.61%)
     - 12.9 mV (1.84%)
   * - 2: M6 straps 0.288 um wide every 2.16 um in the SRAMs' own grid
     - few vias between M7 and M5 over the macros
     - 10.6 mV (1.51%)
     - 12.2 mV (1.74%)
   * - 3: the lowest M8 pair on the south edge, VSS first
     - M7 over the macros reached VSS on M8 only 5.9 um above their lower edge
     - 10.0 mV (1.43%)
     - 11.2 mV (1.60%)
   * - Sign-off of attempt 3
     - 
     - 10.1 mV (1.44%)
     - 11.3 mV (1.61%)

With attempts 2 and 3 alone, on the release's M8 and M9 pitches, the analysis read 10.5 mV
on VDD and 11.9 mV on VSS, so the denser mesh is worth 0.5 and 0.7 mV. M6 straps 0.544 um
wide in attempt 2 read the same as 0.288 um (10.5 and 12.2 mV) and were dropped, since the
kit has a full-width V5 only for 0.288 um, and under a wider strap the layout tool drew an
array of small cuts, which the deck's rule V5.M6.AUX.2 flags (read from the deck; sign-off
counts that rule among those that stock blocks break). M9 stays at a whole fraction of the bump pitch, so every pad still covers two
straps of its own net, and the feed points keep the integration notes' description. Feeding
each strap over the pad's whole 16 um, in place of four points, read 1.0 mV less on VSS
(with the tiles at 0 mW); it was not adopted, since the feed points follow the pad
description.

Sign-off of the final layout (``--only power,ir,slack,routing,grid``, 12 min 46 s on 4
threads)::

    drop/VDD 1.4404 % (at most 2), 10.1 mV at u_lbuf.u_ram0.u_macro (60.052, 13.92)
    drop/VSS 1.6109 % (at most 2), 11.3 mV at u_lbuf.u_ram7.u_macro (588.244, 13.92)

The remaining drop is set by the bump pattern: at SRAM 7, 8.9 of the 11.2 mV lie in the mesh
on the way from pads 43 to 45 um away, and most of the rest (1.6 mV) between M5 and the
SRAM's M4 pins. M8 and M9 are now at the widest straps and the closest spacing that the kit
allows.

Side effects
------------

The grid is built in the floorplan stage, so every later stage ran again. The first global
placement, for the scan order, came out the same, but the timing-driven one did not. Its
routing estimate changed with the grid alone (wire 567,457 um after attempt 2, 565,761 um
after attempt 3), so the layout tool appears to read the supply shapes there. Every grid
change therefore gave a different placement and route, and the timing below comes from
that.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release_1_1_signoff``
     - this run
   * - Setup, func at SS (sign-off)
     - +40.5 ps
     - +26.2 ps (``u_b128.u_normalize.exponent_q[1]`` to ``u_result.res_data[48]``)
   * - Hold, FF (sign-off)
     - +7.8 ps
     - +8.0 ps
   * - Overflow after global route
     - 23
     - 40 tracks on 40 gcell edges
   * - Router violations, opens, shorts (sign-off)
     - 0
     - 0
   * - DRC (sign-off, 147 of the 732 windows)
     - 0
     - 0
   * - Tile port budgets, worst margin (``make check-budgets``)
     - 76.3 ps (``pp_data``)
     - 73.0 ps (``in_b``, lane 2)
   * - Views against flat timing, worst (``make check-flat``)
     - 4.7 ps
     - 6.6 ps (``u_lane2/pp_data[16]``, FF)
   * - Core clock at SS, insertion and skew (``make top-clock``)
     - 338.0 ps, 55.6 ps
     - 340.7 ps, 55.6 ps
   * - Cells, cell area
     - 38,795, 5,209.2 um2
     - 39,125, 5,223.5 um2
   * - Block power at TT
     - 186.9 mW
     - 187.8 mW

Sign-off's drc check ran on its default sample of 147 windows (50 min on 4 threads), with no
violation and 200,827 markers in the 15 rules that stock blocks break too, among them
V5.M6.AUX.2 and V7.M8.AUX.2. The views were written again and committed (``make
views-commit``): the abstract's M8 and M9 pins follow the new straps, and the project's LEF,
Liberty, floorplan, threshold-voltage, budget, flat-timing and clock checks passed on them.

Not run
-------

The whole sign-off was not run on this layout, so lock, bench, equivalence, LVS, antenna,
the clock and electrical checks and the release bars are open, and the drc windows that the
sample left out are unchecked. The project's scan, four-state reset and crossing checks were
not run, nor any check on its bad input. The README still gives the figures of
``release_1_1_signoff``. The drop map's script only draws sign-off's output.
