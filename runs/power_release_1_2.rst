Power by unit, release 1.2
==========================

The power tables of the release 1.2 sign-off (commit c4118f6, clean clone) were summed by unit with
scripts/power_units.py, and sign-off's power check was run again on the same layouts for four parts
of the workload run. Each run was ``signoff run signoff/NAME.toml --only power`` with a window
configuration that includes the design's own configuration and sets ``power.from_ns`` and
``power.to_ns`` (signoff/fma_lane.w64.toml and its siblings). The layouts, netlists and parasitics
are those of the release; every window run read the same final netlist as the release run.

Windows
-------

The windows were taken from an RTL run of the workload test (seed 1, core period 0.943 ns) with the
probe tb/workload_windows.sv bound into the design, which prints each core edge with activity at the
issue, result, load-write and fill ports. That run printed the same operation, fill and cycle counts
as sign-off's netlist run (902 ops, 901 fills, 1067 cycles). Edge k rises at 0.001 + 0.943 (k - 1) ns.
Each window starts 0.2 ns after the edge before the part's first active edge and ends 0.2 ns after its
last active edge, so that it holds the register updates of exactly those edges.

========== ===================== ============ ============================= ===================
Window     Part                  Core edges   Time (ns)                     Ops
========== ===================== ============ ============================= ===================
whole      whole run             1 to 1066    0 to 1005.711                 902
b64        binary64 rate part    69 to 377    63.382 to 354.769             300 binary64
b128       binary128 rate part   380 to 688   356.655 to 648.042            300 binary128
mixed      mixed traffic         691 to 999   649.928 to 941.315            163 binary64, 137 binary128
idle       register check, no op 1001 to 1066 942.458 to 1004.496           none
========== ===================== ============ ============================= ===================

Results
-------

Totals in mW. The top counts each tile with the tile's figure for the same window, so its totals
differ from sign-off's own top figures, which count every tile at the 10.58 mW of the whole run
(190.10, 192.15, 189.91 and 184.38 mW for b64, b128, mixed and idle).

=============================== ======= ======= ======= ======= =======
Unit                            whole   b64     b128    mixed   idle
=============================== ======= ======= ======= ======= =======
Tile: multiplier and tree       3.795   4.362   3.577   4.381   0.009
Tile: fill bus stage            1.583   1.590   1.584   1.577   1.598
Tile: normalizer and rounder    1.374   1.896   0.984   1.610   0.002
Tile: adder and LZA             1.295   1.539   1.224   1.466   0.007
Tile: clock tree and gates      1.269   1.366   1.366   1.369   0.239
Tile: operand and pipeline regs 0.997   1.104   0.992   1.107   0.300
Tile: aligner                   0.213   0.302   0.134   0.258   0.000
Tile: spare cells and scan      0.052   0.062   0.050   0.059   0.004
Tile total                      10.577  12.221  9.912   11.827  2.160
Top: lane tiles (8)             84.618  97.768  79.294  94.615  17.279
Top: load-buffer SRAMs (8)      70.982  71.015  71.028  70.970  70.820
Top: load-buffer control        9.726   9.732   9.791   9.643   9.819
Top: binary128 back end         8.631   8.040   11.249  8.326   4.337
Top: issue registers            5.112   5.056   5.116   5.140   5.229
Top: clock tree                 4.588   4.586   4.586   4.586   4.601
Top: feeders                    2.859   2.860   2.758   2.965   2.966
Top: result registers           2.192   2.923   1.784   2.423   0.886
Top: scan, fill, control, spare 1.221   1.272   1.216   1.236   1.109
Top: own logic                  34.329  34.469  36.501  34.319  28.947
Top total                       189.929 203.252 186.823 199.904 117.046
=============================== ======= ======= ======= ======= =======

The full tables, with each unit split by kind and by internal, switching and leakage power, are in
runs/power_release_1_2/. The kind totals of each table equal the figures of sign-off's report for the
same run (whole run, tile: clock 1.267, sequential 4.098, combinational 5.212 mW; top: 4.588, 12.226,
17.515 mW).

Power without operations
------------------------

In the tile, the datapath clock gate stops every E2 to E8 register, so the multiplier, aligner, adder
and normalizer fall to leakage. What remains is the fill-bus stage (its 289 registers are on the
ungated clock and load the fill bus every cycle), the input buffers and data pins of the operand
registers, and the clock tree ahead of the gate. The testbench drives random data on the fill bus and
on the operand buses while their valid signals are low (about 0.5 toggles per cycle on each bit in the
idle window), so these figures hold for a bus that keeps moving.

The top has no clock gating. Every register costs about 1.29 uW for its clock pin alone (measured as
the sequential power of the spare flip-flops, and of the result registers in the idle window, whose
outputs do not toggle), so its 6578 functional registers cost about 8.5 mW before any data moves, and
the clock tree 4.6 mW. The issue operand registers and the load-buffer write registers load their
buses every cycle, whatever the valid signal, so the issue registers, feeders and load-buffer control
spend the same power with and without operations. The binary128 back end spends 4.3 mW with no
operation (clock pins) and 8.0 mW during binary64 traffic, because its first registers load the tiles'
partial-product ports, which change with every binary64 operation.

Limits of these figures
-----------------------

- The tile figure comes from lane 0 alone (sign-off samples the activity of u_lane0), and the top
  counts it for all eight tiles. In the binary128 part lanes 4 to 7 get no operation, so the top total
  of that window is high by about 4 x (9.91 - 2.16) = 31 mW if those lanes behave as in the idle
  window. This correction is an estimate, not a sign-off figure.
- The SRAM figure is the model's Liberty power (5.72 mW of internal power per macro, the same in every
  window) plus the stated 3.0 mW per macro, so it is an estimate and does not follow the accesses.
- The forward trace counts the E4 alignment shifter with the multiplier and compressor tree, since it
  feeds sum_e4 and carry_e4. The aligner row holds only the E3 addend path and its registers.
- Glitch power is not counted, as in every sign-off power run.
- The metal-only change (fma_pipe_eco) was not analysed.
