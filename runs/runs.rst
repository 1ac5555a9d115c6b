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
