Runs
====

One row for each run that decided something. Timing is at SS with the 5% derates and
the setup uncertainty; figures before the clock tree use ideal clocks. Cells are placed
cells without taps, end caps and fill; area is their cell area. A dash marks a figure that
the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 8 9 8 9 7 10 9

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `lane_trial_place <lane_trial_place.rst>`_
     - fma_lane
     - placement
     - 0
     - 0
     - -
     - -
     - -
     - 2,519.5
     - 16,893
   * - `top_trial_place <top_trial_place.rst>`_ (38 um strip)
     - fma_pipe
     - global route
     - -208.9
     - -3,100
     - -
     - 7,561
     - -
     - -
     - -
   * - `top_trial_place <top_trial_place.rst>`_ (46 um strip)
     - fma_pipe
     - global route
     - -28.1
     - -72.2
     - -
     - 53
     - -
     - -
     - 39,001
   * - `lane_route <lane_route.rst>`_ (RVT clock tree, hold at FF)
     - fma_lane
     - clock tree
     - -0.3
     - -0.3
     - +2.1
     - -
     - -
     - 2,554.1
     - 17,556
   * - `lane_route <lane_route.rst>`_ (LVT clock tree, hold at FF)
     - fma_lane
     - clock tree
     - +7.0
     - 0
     - +6.6
     - -
     - -
     - 2,536.0
     - 17,501
   * - `lane_route <lane_route.rst>`_ (SLVT clock tree, hold at FF)
     - fma_lane
     - clock tree
     - +13.5
     - 0
     - +6.4
     - -
     - -
     - 2,531.2
     - 17,485
   * - `lane_route <lane_route.rst>`_ (RTL 5103ebf, sign-off FAIL on record; hold at FF)
     - fma_lane
     - sign-off
     - +11.7
     - 0
     - +8.2
     - 0
     - 0
     - 2,540.5
     - 17,493
   * - `lane_route <lane_route.rst>`_ (RTL 537852f, sign-off PASS; hold at FF)
     - fma_lane
     - sign-off
     - +14.9
     - 0
     - +7.9
     - 0
     - 0
     - 2,549.7
     - 17,535
   * - `top_signoff_first <top_signoff_first.rst>`_ (sign-off FAIL)
     - fma_pipe
     - sign-off
     - +58.0
     - -
     - +31.7 (SS)
     - -
     - 0
     - -
     - -
   * - `top_route <top_route.rst>`_ (sign-off FAIL, shift-mode scan ports and drop pending; func setup at SS, hold at FF)
     - fma_pipe
     - sign-off
     - +46.6
     - 0
     - +8.6
     - 9
     - 0
     - 5,224.9
     - 38,769
   * - `frozen_signoff <frozen_signoff.rst>`_ (RTL bdcc4a1, make signoff on a clean checkout, SIGNOFF PASS; hold at FF)
     - fma_lane
     - sign-off
     - +14.5
     - 0
     - +6.1
     - 1
     - 0
     - 2,541.8
     - 17,513
   * - `frozen_signoff <frozen_signoff.rst>`_ (SIGNOFF PASS; func setup at SS, hold at FF)
     - fma_pipe
     - sign-off
     - +49.0
     - 0
     - +9.2
     - 15
     - 0
     - 5,114.7
     - 37,788
   * - `handoff_views <handoff_views.rst>`_ (top laid out again on the new tile views; sign-off slack and electrical only; func setup at SS, hold at FF)
     - fma_pipe
     - views
     - +59.9
     - 0
     - +8.2
     - -
     - -
     - -
     - 38,864
   * - `closure_signoff <closure_signoff.rst>`_ (make signoff on a clean checkout, SIGNOFF PASS; hold at FF)
     - fma_lane
     - sign-off
     - +4.6
     - 0
     - +6.2
     - 0
     - 0
     - 2,538.3
     - 17,538
   * - `closure_signoff <closure_signoff.rst>`_ (SIGNOFF PASS; func setup at SS, hold at FF)
     - fma_pipe
     - sign-off
     - +0.4
     - 0
     - +9.3
     - 9
     - 0
     - 5,229.7
     - 39,397
   * - `release_1_1_signoff <release_1_1_signoff.rst>`_ (clean checkout of d22bcc3; the top's sign-off failed its sdc check on the reset ports' missing budgets in mode ``shift``)
     - fma_pipe
     - sign-off
     - +40.5
     - 0
     - +7.8
     - 23
     - 0
     - 5,209.2
     - 38,795
   * - `release_1_1_signoff <release_1_1_signoff.rst>`_ (make signoff on a clean checkout of ef73f7e, SIGNOFF PASS; hold at FF)
     - fma_lane
     - sign-off
     - +4.6
     - 0
     - +6.2
     - 0
     - 0
     - 2,538.3
     - 17,538
   * - `release_1_1_signoff <release_1_1_signoff.rst>`_ (SIGNOFF PASS; func setup at SS, hold at FF; overflow in gcells after global route)
     - fma_pipe
     - sign-off
     - +40.5
     - 0
     - +7.8
     - 23
     - 0
     - 5,209.2
     - 38,795
   * - `top_drop <top_drop.rst>`_ (M8 and M9 pitch, M6 over the SRAMs, M8 from the south edge; sign-off's power, ir, slack, routing, grid and drc alone; func setup at SS, hold at FF)
     - fma_pipe
     - sign-off, in part
     - +26.2
     - 0
     - +8.0
     - 40
     - 0
     - 5,223.5
     - 39,125
   * - `release_1_2_signoff <release_1_2_signoff.rst>`_ (make signoff on a clean checkout of c4118f6, with spare cells; SIGNOFF PASS; hold at FF)
     - fma_lane
     - sign-off
     - +5.9
     - 0
     - +8.2
     - 0
     - 0
     - 2,594.5
     - 17,953
   * - `release_1_2_signoff <release_1_2_signoff.rst>`_ (base layout with spare cells; its run in make signoff killed for memory; the same command run again on that build, SIGNOFF PASS; func setup at SS, hold at FF)
     - fma_pipe
     - sign-off
     - +54.3
     - 0
     - +7.9
     - 39
     - 0
     - 5,388.7
     - 39,986
   * - `release_1_2_signoff <release_1_2_signoff.rst>`_ (after the metal-only ECO; SIGNOFF PASS; func setup at SS, hold at FF)
     - fma_pipe_eco
     - sign-off
     - +54.3
     - 0
     - +8.0
     - -
     - 0
     - 5,388.7
     - 39,970
   * - `power_release_1_2 <power_release_1_2.rst>`_ (sign-off's power on release 1.2's layouts over the whole workload and its four parts, summed by unit; no layout)
     - both
     - power
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release_1_3_signoff <release_1_3_signoff.rst>`_ (make signoff on a clean checkout of 2039c3f, with clock gates; SIGNOFF OPEN on the mutants' control bar; hold at FF)
     - fma_lane
     - sign-off
     - +13.0
     - 0
     - +9.6
     - 0
     - 0
     - 2,572.3
     - 17,704
   * - `release_1_3_signoff <release_1_3_signoff.rst>`_ (SIGNOFF OPEN on the mutants' control bar and the tile's verdict; func setup at SS, hold at FF; overflow in gcells after global route)
     - fma_pipe
     - sign-off
     - +25.8
     - 0
     - +4.9
     - 60
     - 0
     - 5,540.7
     - 41,903
   * - `release_1_3b_signoff <release_1_3b_signoff.rst>`_ (make signoff on a clean checkout of d914e84, the same layouts with the lane tile testbench; SIGNOFF PASS; hold at FF)
     - fma_lane
     - sign-off
     - +13.0
     - 0
     - +9.6
     - 0
     - 0
     - 2,572.3
     - 17,704
   * - `release_1_3b_signoff <release_1_3b_signoff.rst>`_ (SIGNOFF OPEN on the mutants' control bar, a tool row; func setup at SS, hold at FF; overflow as in release_1_3_signoff)
     - fma_pipe
     - sign-off
     - +25.8
     - 0
     - +4.9
     - 60
     - 0
     - 5,540.7
     - 41,903
   * - `release_1_4_signoff <release_1_4_signoff.rst>`_ (make signoff on a clean checkout of faefecb; the tile's RTL and flow of release 1.3; SIGNOFF PASS; hold at FF)
     - fma_lane
     - sign-off
     - +13.0
     - 0
     - +9.6
     - 0
     - 0
     - 2,572.3
     - 17,704
   * - `release_1_4_signoff <release_1_4_signoff.rst>`_ (the register handshake repaired; SIGNOFF PASS; func setup at SS, hold at FF; overflow in tracks, all with free tracks)
     - fma_pipe
     - sign-off
     - +48.0
     - 0
     - +4.6
     - 103
     - 0
     - 5,468.2
     - 40,439
