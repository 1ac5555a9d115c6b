Top first whole sign-off
========================

The top was taken from placement through the designed clock trunk, repair, global and
detailed route, fill, extraction and the GDS merge with the tile on the flow of commit
1b72ff1, and ``signoff run signoff/fma_pipe.toml -j 6`` was run on it whole, in both
modes, with the routed tile's views. The verdict was ``SIGNOFF FAIL``. No picture of this
layout is committed, because the flow that made it was changed before its record.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants, size
     - pass
     -
   * - placement, macros, grid, routing, drc, lvs
     - pass
     -
   * - electrical, sdc, constrained, exceptions, levels, goals, corners
     - pass
     -
   * - slack
     - fail
     - setup +58.0 ps at SS (``u_b128.u_normalize.exponent_q[15]`` to
       ``u_result.res_data[72]``), hold +31.7 ps at SS; the failing items were
       not read before the next run emptied the report
   * - clocks
     - fail
     - clock slew 60.9 ps at TT on ``u_lbuf.column_byte_mask[21]`` against
       60 ps, one of 6,574 clock pins; port registers within 27.9 ps of the
       mean (limit 47.2 ps)
   * - parasitics
     - fail
     - 51 of 45,034 loaded nets without parasitics, all named
       ``clock_column_*``
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - error
     - the final netlist could not be read: a clock cell and a net both named
       ``clock_column_0``
   * - record
     - error
     - no row for the top in ``runs/signoff.csv`` yet

Cause and fix
-------------

The trunk script named its cells after the nets they drive, so the written netlist held
a cell and a wire of one name. The netlist reader of seven checks refused it, and the
parasitics of those 51 nets were not matched. The leaf of the register tree that carried
a load-buffer macro's clock pins had a slew just over the limit. Commit 4e26112 names the
clock cells and nets apart and gives each macro a clock buffer of its own on the register
tree, which brought the leaf slew at TT to 47.6 ps in the flow. A second whole run on that
flow was in progress when this record was written, and its results are not part of it.

Not checked
-----------

Hold at FF, the shift mode, power and the static drop were not read from this run, and
the drop analysis did not run at all because of the netlist error.
