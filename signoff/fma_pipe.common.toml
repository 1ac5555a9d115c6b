# Modes, macros, crossings, supplies, port budgets and clock-gating faults of the block.
# fma_pipe.toml adds its files, its committed views and the reserved-op faults.

# The tester drives both clocks from one source in scan shift and capture, and the
# constraints time them together in that mode alone.
related_clocks = [["core_clk", "fabric_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/fma_pipe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fma_pipe.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[macro]]
name = "fma_lane"
lef = "build/fma_lane/views/fma_lane.lef"
gds = "build/fma_lane/final.gds"
lib = { slow = "build/fma_lane/views/fma_lane_ss.lib", typical = "build/fma_lane/views/fma_lane_tt.lib", fast = "build/fma_lane/views/fma_lane_ff.lib" }

# clock-domain crossings
# Each reset is asserted asynchronously at its synchronizer and released through its two
# registers in its own domain.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
modes = ["func"]
reason = "the core reset port, released through the two registers of its synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_rst_sync.stage1", "u_fabric_rst_sync.stage2"]
modes = ["func"]
reason = "the fabric reset port, released through the two registers of its synchronizer on fabric_clk"

# in shift mode test_mode bypasses both synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset port straight to its registers in shift mode, so that the tester controls every register's reset during scan"

# each reset taken as data in the other domain
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_rst_fabric_sync.stage1"]
reason = "the core reset clears the fabric side of the register handshake through two registers on fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["fabric_rst_n"]
to = ["u_fabric_rst_core_sync.stage1"]
reason = "the fabric reset clears the core side of the register handshake through two registers on core_clk"

# register handshake between the AHB-Lite slave and the core-domain registers
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_ahb.state[1]"]
to = ["u_ctrl_core.u_request_sync.stage1"]
reason = "request of the four-phase handshake, a state bit held until the acknowledge arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_core.acknowledge"]
to = ["u_ctrl_ahb.u_acknowledge_sync.stage1"]
reason = "acknowledge of the four-phase handshake, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_ahb.reset_seen"]
to = ["u_ctrl_core.u_reset_seen_sync.stage1"]
reason = "the slave's synchronized core reset, returned one register behind its synchronizer; a level that follows the core reset, which the core side waits for after each core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_ahb.request_select", "u_ctrl_ahb.request_write", "u_ctrl_ahb.request_data"]
to = ["u_ctrl_core.acknowledge_data", "u_ctrl_core.flags", "u_ctrl_core.lane_disable", "u_ctrl_core.status", "u_ctrl_core.status_reserved"]
gated_by = ["u_ctrl_core.u_request_sync.stage2"]
reason = "address, direction and write data are held while the request is high, and the core side uses them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_core.acknowledge_data"]
to = ["u_ctrl_ahb.ahb_hrdata"]
gated_by = ["u_ctrl_ahb.u_acknowledge_sync.stage2"]
reason = "read data are loaded only when the core side serves a request outside either reset, and held until it serves the next one, which the slave starts only after it has sampled them behind the synchronized acknowledge"

# The fabric chain ends at scan_out[40], which the constraints time against core_clk. In
# functional mode it carries the chain's last register, which the stitching by place
# chooses (u_ctrl_ahb.ahb_hrdata[25] in this layout), and nothing reads it.
[[crossing]]
scheme = "other"
from = ["u_ctrl_ahb.ahb_hrdata[25]"]
to = ["scan_out[40]"]
modes = ["func"]
reason = "scan output of the fabric chain, unused in functional mode"

# inputs that the register map does not decode
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]",
  "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
  "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hmastlock",
]
reason = "the register map decodes address bits 7 to 0 only and accepts every transfer size, burst, protection and lock as a single access, so these AHB-Lite inputs are not read"

# Bump feed points, written by flow/top/pdn.tcl to build/fma_pipe/bump_sources.toml: each
# pad of the 40 um bump pattern covers two M9 straps of its own net and feeds each at four
# points.
[power]
sources.VDD = [
  ["M9", 29.993, 12.860], ["M9", 29.993, 16.860], ["M9", 29.993, 20.860], ["M9", 29.993, 24.860],
  ["M9", 23.326, 12.860], ["M9", 23.326, 16.860], ["M9", 23.326, 20.860], ["M9", 23.326, 24.860],
  ["M9", 109.997, 12.860], ["M9", 109.997, 16.860], ["M9", 109.997, 20.860], ["M9", 109.997, 24.860],
  ["M9", 103.330, 12.860], ["M9", 103.330, 16.860], ["M9", 103.330, 20.860], ["M9", 103.330, 24.860],
  ["M9", 190.001, 12.860], ["M9", 190.001, 16.860], ["M9", 190.001, 20.860], ["M9", 190.001, 24.860],
  ["M9", 183.334, 12.860], ["M9", 183.334, 16.860], ["M9", 183.334, 20.860], ["M9", 183.334, 24.860],
  ["M9", 270.005, 12.860], ["M9", 270.005, 16.860], ["M9", 270.005, 20.860], ["M9", 270.005, 24.860],
  ["M9", 263.338, 12.860], ["M9", 263.338, 16.860], ["M9", 263.338, 20.860], ["M9", 263.338, 24.860],
  ["M9", 350.009, 12.860], ["M9", 350.009, 16.860], ["M9", 350.009, 20.860], ["M9", 350.009, 24.860],
  ["M9", 343.342, 12.860], ["M9", 343.342, 16.860], ["M9", 343.342, 20.860], ["M9", 343.342, 24.860],
  ["M9", 430.013, 12.860], ["M9", 430.013, 16.860], ["M9", 430.013, 20.860], ["M9", 430.013, 24.860],
  ["M9", 423.346, 12.860], ["M9", 423.346, 16.860], ["M9", 423.346, 20.860], ["M9", 423.346, 24.860],
  ["M9", 510.017, 12.860], ["M9", 510.017, 16.860], ["M9", 510.017, 20.860], ["M9", 510.017, 24.860],
  ["M9", 503.350, 12.860], ["M9", 503.350, 16.860], ["M9", 503.350, 20.860], ["M9", 503.350, 24.860],
  ["M9", 590.021, 12.860], ["M9", 590.021, 16.860], ["M9", 590.021, 20.860], ["M9", 590.021, 24.860],
  ["M9", 583.354, 12.860], ["M9", 583.354, 16.860], ["M9", 583.354, 20.860], ["M9", 583.354, 24.860],
  ["M9", 69.995, 52.860], ["M9", 69.995, 56.860], ["M9", 69.995, 60.860], ["M9", 69.995, 64.860],
  ["M9", 63.328, 52.860], ["M9", 63.328, 56.860], ["M9", 63.328, 60.860], ["M9", 63.328, 64.860],
  ["M9", 149.999, 52.860], ["M9", 149.999, 56.860], ["M9", 149.999, 60.860], ["M9", 149.999, 64.860],
  ["M9", 143.332, 52.860], ["M9", 143.332, 56.860], ["M9", 143.332, 60.860], ["M9", 143.332, 64.860],
  ["M9", 230.003, 52.860], ["M9", 230.003, 56.860], ["M9", 230.003, 60.860], ["M9", 230.003, 64.860],
  ["M9", 223.336, 52.860], ["M9", 223.336, 56.860], ["M9", 223.336, 60.860], ["M9", 223.336, 64.860],
  ["M9", 310.007, 52.860], ["M9", 310.007, 56.860], ["M9", 310.007, 60.860], ["M9", 310.007, 64.860],
  ["M9", 303.340, 52.860], ["M9", 303.340, 56.860], ["M9", 303.340, 60.860], ["M9", 303.340, 64.860],
  ["M9", 390.011, 52.860], ["M9", 390.011, 56.860], ["M9", 390.011, 60.860], ["M9", 390.011, 64.860],
  ["M9", 383.344, 52.860], ["M9", 383.344, 56.860], ["M9", 383.344, 60.860], ["M9", 383.344, 64.860],
  ["M9", 470.015, 52.860], ["M9", 470.015, 56.860], ["M9", 470.015, 60.860], ["M9", 470.015, 64.860],
  ["M9", 463.348, 52.860], ["M9", 463.348, 56.860], ["M9", 463.348, 60.860], ["M9", 463.348, 64.860],
  ["M9", 550.019, 52.860], ["M9", 550.019, 56.860], ["M9", 550.019, 60.860], ["M9", 550.019, 64.860],
  ["M9", 543.352, 52.860], ["M9", 543.352, 56.860], ["M9", 543.352, 60.860], ["M9", 543.352, 64.860],
  ["M9", 29.993, 92.860], ["M9", 29.993, 96.860], ["M9", 29.993, 100.860], ["M9", 29.993, 104.860],
  ["M9", 23.326, 92.860], ["M9", 23.326, 96.860], ["M9", 23.326, 100.860], ["M9", 23.326, 104.860],
  ["M9", 109.997, 92.860], ["M9", 109.997, 96.860], ["M9", 109.997, 100.860], ["M9", 109.997, 104.860],
  ["M9", 103.330, 92.860], ["M9", 103.330, 96.860], ["M9", 103.330, 100.860], ["M9", 103.330, 104.860],
  ["M9", 190.001, 92.860], ["M9", 190.001, 96.860], ["M9", 190.001, 100.860], ["M9", 190.001, 104.860],
  ["M9", 183.334, 92.860], ["M9", 183.334, 96.860], ["M9", 183.334, 100.860], ["M9", 183.334, 104.860],
  ["M9", 270.005, 92.860], ["M9", 270.005, 96.860], ["M9", 270.005, 100.860], ["M9", 270.005, 104.860],
  ["M9", 263.338, 92.860], ["M9", 263.338, 96.860], ["M9", 263.338, 100.860], ["M9", 263.338, 104.860],
  ["M9", 350.009, 92.860], ["M9", 350.009, 96.860], ["M9", 350.009, 100.860], ["M9", 350.009, 104.860],
  ["M9", 343.342, 92.860], ["M9", 343.342, 96.860], ["M9", 343.342, 100.860], ["M9", 343.342, 104.860],
  ["M9", 430.013, 92.860], ["M9", 430.013, 96.860], ["M9", 430.013, 100.860], ["M9", 430.013, 104.860],
  ["M9", 423.346, 92.860], ["M9", 423.346, 96.860], ["M9", 423.346, 100.860], ["M9", 423.346, 104.860],
  ["M9", 510.017, 92.860], ["M9", 510.017, 96.860], ["M9", 510.017, 100.860], ["M9", 510.017, 104.860],
  ["M9", 503.350, 92.860], ["M9", 503.350, 96.860], ["M9", 503.350, 100.860], ["M9", 503.350, 104.860],
  ["M9", 590.021, 92.860], ["M9", 590.021, 96.860], ["M9", 590.021, 100.860], ["M9", 590.021, 104.860],
  ["M9", 583.354, 92.860], ["M9", 583.354, 96.860], ["M9", 583.354, 100.860], ["M9", 583.354, 104.860],
]
sources.VSS = [
  ["M9", 66.661, 12.860], ["M9", 66.661, 16.860], ["M9", 66.661, 20.860], ["M9", 66.661, 24.860],
  ["M9", 59.994, 12.860], ["M9", 59.994, 16.860], ["M9", 59.994, 20.860], ["M9", 59.994, 24.860],
  ["M9", 146.665, 12.860], ["M9", 146.665, 16.860], ["M9", 146.665, 20.860], ["M9", 146.665, 24.860],
  ["M9", 139.998, 12.860], ["M9", 139.998, 16.860], ["M9", 139.998, 20.860], ["M9", 139.998, 24.860],
  ["M9", 226.669, 12.860], ["M9", 226.669, 16.860], ["M9", 226.669, 20.860], ["M9", 226.669, 24.860],
  ["M9", 220.002, 12.860], ["M9", 220.002, 16.860], ["M9", 220.002, 20.860], ["M9", 220.002, 24.860],
  ["M9", 306.673, 12.860], ["M9", 306.673, 16.860], ["M9", 306.673, 20.860], ["M9", 306.673, 24.860],
  ["M9", 300.006, 12.860], ["M9", 300.006, 16.860], ["M9", 300.006, 20.860], ["M9", 300.006, 24.860],
  ["M9", 386.677, 12.860], ["M9", 386.677, 16.860], ["M9", 386.677, 20.860], ["M9", 386.677, 24.860],
  ["M9", 380.010, 12.860], ["M9", 380.010, 16.860], ["M9", 380.010, 20.860], ["M9", 380.010, 24.860],
  ["M9", 466.681, 12.860], ["M9", 466.681, 16.860], ["M9", 466.681, 20.860], ["M9", 466.681, 24.860],
  ["M9", 460.014, 12.860], ["M9", 460.014, 16.860], ["M9", 460.014, 20.860], ["M9", 460.014, 24.860],
  ["M9", 546.685, 12.860], ["M9", 546.685, 16.860], ["M9", 546.685, 20.860], ["M9", 546.685, 24.860],
  ["M9", 540.018, 12.860], ["M9", 540.018, 16.860], ["M9", 540.018, 20.860], ["M9", 540.018, 24.860],
  ["M9", 26.659, 52.860], ["M9", 26.659, 56.860], ["M9", 26.659, 60.860], ["M9", 26.659, 64.860],
  ["M9", 19.992, 52.860], ["M9", 19.992, 56.860], ["M9", 19.992, 60.860], ["M9", 19.992, 64.860],
  ["M9", 106.663, 52.860], ["M9", 106.663, 56.860], ["M9", 106.663, 60.860], ["M9", 106.663, 64.860],
  ["M9", 99.996, 52.860], ["M9", 99.996, 56.860], ["M9", 99.996, 60.860], ["M9", 99.996, 64.860],
  ["M9", 186.667, 52.860], ["M9", 186.667, 56.860], ["M9", 186.667, 60.860], ["M9", 186.667, 64.860],
  ["M9", 180.000, 52.860], ["M9", 180.000, 56.860], ["M9", 180.000, 60.860], ["M9", 180.000, 64.860],
  ["M9", 266.671, 52.860], ["M9", 266.671, 56.860], ["M9", 266.671, 60.860], ["M9", 266.671, 64.860],
  ["M9", 260.004, 52.860], ["M9", 260.004, 56.860], ["M9", 260.004, 60.860], ["M9", 260.004, 64.860],
  ["M9", 346.675, 52.860], ["M9", 346.675, 56.860], ["M9", 346.675, 60.860], ["M9", 346.675, 64.860],
  ["M9", 340.008, 52.860], ["M9", 340.008, 56.860], ["M9", 340.008, 60.860], ["M9", 340.008, 64.860],
  ["M9", 426.679, 52.860], ["M9", 426.679, 56.860], ["M9", 426.679, 60.860], ["M9", 426.679, 64.860],
  ["M9", 420.012, 52.860], ["M9", 420.012, 56.860], ["M9", 420.012, 60.860], ["M9", 420.012, 64.860],
  ["M9", 506.683, 52.860], ["M9", 506.683, 56.860], ["M9", 506.683, 60.860], ["M9", 506.683, 64.860],
  ["M9", 500.016, 52.860], ["M9", 500.016, 56.860], ["M9", 500.016, 60.860], ["M9", 500.016, 64.860],
  ["M9", 586.687, 52.860], ["M9", 586.687, 56.860], ["M9", 586.687, 60.860], ["M9", 586.687, 64.860],
  ["M9", 580.020, 52.860], ["M9", 580.020, 56.860], ["M9", 580.020, 60.860], ["M9", 580.020, 64.860],
  ["M9", 66.661, 92.860], ["M9", 66.661, 96.860], ["M9", 66.661, 100.860], ["M9", 66.661, 104.860],
  ["M9", 59.994, 92.860], ["M9", 59.994, 96.860], ["M9", 59.994, 100.860], ["M9", 59.994, 104.860],
  ["M9", 146.665, 92.860], ["M9", 146.665, 96.860], ["M9", 146.665, 100.860], ["M9", 146.665, 104.860],
  ["M9", 139.998, 92.860], ["M9", 139.998, 96.860], ["M9", 139.998, 100.860], ["M9", 139.998, 104.860],
  ["M9", 226.669, 92.860], ["M9", 226.669, 96.860], ["M9", 226.669, 100.860], ["M9", 226.669, 104.860],
  ["M9", 220.002, 92.860], ["M9", 220.002, 96.860], ["M9", 220.002, 100.860], ["M9", 220.002, 104.860],
  ["M9", 306.673, 92.860], ["M9", 306.673, 96.860], ["M9", 306.673, 100.860], ["M9", 306.673, 104.860],
  ["M9", 300.006, 92.860], ["M9", 300.006, 96.860], ["M9", 300.006, 100.860], ["M9", 300.006, 104.860],
  ["M9", 386.677, 92.860], ["M9", 386.677, 96.860], ["M9", 386.677, 100.860], ["M9", 386.677, 104.860],
  ["M9", 380.010, 92.860], ["M9", 380.010, 96.860], ["M9", 380.010, 100.860], ["M9", 380.010, 104.860],
  ["M9", 466.681, 92.860], ["M9", 466.681, 96.860], ["M9", 466.681, 100.860], ["M9", 466.681, 104.860],
  ["M9", 460.014, 92.860], ["M9", 460.014, 96.860], ["M9", 460.014, 100.860], ["M9", 460.014, 104.860],
  ["M9", 546.685, 92.860], ["M9", 546.685, 96.860], ["M9", 546.685, 100.860], ["M9", 546.685, 104.860],
  ["M9", 540.018, 92.860], ["M9", 540.018, 96.860], ["M9", 540.018, 100.860], ["M9", 540.018, 104.860],
]

[timing]
depth_derates = "the tile views are written from the extracted tile with the 5% derates in force, so the top gives the tile instances a unit derate to count them once"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after the first global placement"

# shift mode keeps the functional budgets, since the same ports are timed at the slower clock
[[timing.port]]
name = "iss_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ldw_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "fill_in_*"
modes = ["shift"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = "fill_out_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# scan ports in functional mode take the south edge's issue budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.380]

# the tester's budget for the scan enable in shift and capture, as for the scan inputs
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

# In mode shift test_mode passes each reset port past its synchronizer, and the tester
# drives it in step with the test clock, with the scan enable's budget.
[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "fabric_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "core_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.380]

# clock-gating faults that no port shows, caught by the bench's clock-gating checks
[[fault]]
patch = "tests/faults/gating_lane_enable.patch"
command = "make bench-4state"
says = "lane 0 clock pulsed"

[[fault]]
patch = "tests/faults/gating_test_enable.patch"
command = "make bench-4state"
says = "lane 6 clock pulsed"

[[fault]]
patch = "tests/faults/gating_b128_capture.patch"
command = "make bench-4state"
says = "binary128 operand registers changed"

[[fault]]
patch = "tests/faults/gating_reset_term.patch"
command = "make bench-4state"
says = "clock gate closed"

[[fault]]
patch = "tests/faults/gating_reset_inverted.patch"
command = "make bench-4state"
says = "clock gate closed"

# stage, column and load clock gates held open, which no port shows, and held shut outside
# reset, which the ports show only once a wrong result comes out; the stage gate checks
# name the gate at its first wrong edge
[[fault]]
patch = "tests/faults/gating_stage_open.patch"
command = "make bench-4state"
says = "u_lane0.clock_e6 pulsed"

[[fault]]
patch = "tests/faults/gating_stage_shut.patch"
command = "make bench-4state"
says = "u_lane0.clock_e3 stayed low"

[[fault]]
patch = "tests/faults/gating_issue_column_open.patch"
command = "make bench-4state"
says = "u_issue.column_clock bit 0 pulsed"

[[fault]]
patch = "tests/faults/gating_issue_column_shut.patch"
command = "make bench-4state"
says = "u_issue.column_clock bit 0 stayed low"

[[fault]]
patch = "tests/faults/gating_result_column_open.patch"
command = "make bench-4state"
says = "u_result.column_clock bit 0 pulsed"

[[fault]]
patch = "tests/faults/gating_result_column_shut.patch"
command = "make bench-4state"
says = "u_result.column_clock bit 0 stayed low"

[[fault]]
patch = "tests/faults/gating_b128_stage_open.patch"
command = "make bench-4state"
says = "u_b128.clock_e7 pulsed"

[[fault]]
patch = "tests/faults/gating_b128_stage_shut.patch"
command = "make bench-4state"
says = "u_b128.clock_e4 stayed low"

[[fault]]
patch = "tests/faults/gating_load_open.patch"
command = "make bench-4state"
says = "u_lbuf.load_clock pulsed"

[[fault]]
patch = "tests/faults/gating_load_shut.patch"
command = "make bench-4state"
says = "u_lbuf.load_clock stayed low"

[[fault]]
patch = "tests/faults/gating_load_column_open.patch"
command = "make bench-4state"
says = "u_lbuf.column_clock bit 0 pulsed"

[[fault]]
patch = "tests/faults/gating_load_column_shut.patch"
command = "make bench-4state"
says = "u_lbuf.column_clock bit 0 stayed low"

# a lane's result outputs follow binary128 ops, which no block port shows, caught by the
# bench's lane output checker (bound into the tile, so not in the sign-off bench)
[[fault]]
patch = "tests/faults/lane_output_hold.patch"
command = "make bench-4state BENCH_CHECKS=tb/fma_lane_quiet.sv"
says = "out_data or out_flags changed 6 edges after the E1 of no binary64 op"

# a lane's clock gate held shut, reset included, which the bench's result checks catch from
# the simulator's zero start: the lane's op tracking then stays 0 and no stage loads. From an
# all-ones start the tracking stays 1, every stage gate stays open and the lane computes.
[[fault]]
patch = "tests/faults/lane_gate_shut.patch"
command = "make bench BENCH_CHECKS="
says = "result of the op issued"
