# Settings that the base layout and its ECO share: modes, macros, crossings, supplies,
# port budgets and faults.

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
scheme = "qualified"
from = ["u_ctrl_ahb.request_select", "u_ctrl_ahb.request_write", "u_ctrl_ahb.request_data"]
to = ["u_ctrl_core.acknowledge_data", "u_ctrl_core.flags", "u_ctrl_core.lane_disable", "u_ctrl_core.status"]
gated_by = ["u_ctrl_core.u_request_sync.stage2"]
reason = "address, direction and write data are held while the request is high, and the core side uses them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_core.acknowledge_data"]
to = ["u_ctrl_ahb.ahb_hrdata"]
gated_by = ["u_ctrl_ahb.u_acknowledge_sync.stage2"]
reason = "read data are held from the acknowledge until the next request, and the slave samples them only after the synchronized acknowledge"

# The fabric chain ends at scan_out[40], which the constraints time against core_clk. In
# functional mode it carries the last read-data register and nothing reads it.
[[crossing]]
scheme = "other"
from = ["u_ctrl_ahb.ahb_hrdata[31]"]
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
  ["M9", 30.992, 12.860], ["M9", 30.992, 16.860], ["M9", 30.992, 20.860], ["M9", 30.992, 24.860],
  ["M9", 22.992, 12.860], ["M9", 22.992, 16.860], ["M9", 22.992, 20.860], ["M9", 22.992, 24.860],
  ["M9", 110.992, 12.860], ["M9", 110.992, 16.860], ["M9", 110.992, 20.860], ["M9", 110.992, 24.860],
  ["M9", 102.992, 12.860], ["M9", 102.992, 16.860], ["M9", 102.992, 20.860], ["M9", 102.992, 24.860],
  ["M9", 190.992, 12.860], ["M9", 190.992, 16.860], ["M9", 190.992, 20.860], ["M9", 190.992, 24.860],
  ["M9", 182.992, 12.860], ["M9", 182.992, 16.860], ["M9", 182.992, 20.860], ["M9", 182.992, 24.860],
  ["M9", 270.992, 12.860], ["M9", 270.992, 16.860], ["M9", 270.992, 20.860], ["M9", 270.992, 24.860],
  ["M9", 262.992, 12.860], ["M9", 262.992, 16.860], ["M9", 262.992, 20.860], ["M9", 262.992, 24.860],
  ["M9", 350.992, 12.860], ["M9", 350.992, 16.860], ["M9", 350.992, 20.860], ["M9", 350.992, 24.860],
  ["M9", 342.992, 12.860], ["M9", 342.992, 16.860], ["M9", 342.992, 20.860], ["M9", 342.992, 24.860],
  ["M9", 430.992, 12.860], ["M9", 430.992, 16.860], ["M9", 430.992, 20.860], ["M9", 430.992, 24.860],
  ["M9", 422.992, 12.860], ["M9", 422.992, 16.860], ["M9", 422.992, 20.860], ["M9", 422.992, 24.860],
  ["M9", 510.992, 12.860], ["M9", 510.992, 16.860], ["M9", 510.992, 20.860], ["M9", 510.992, 24.860],
  ["M9", 502.992, 12.860], ["M9", 502.992, 16.860], ["M9", 502.992, 20.860], ["M9", 502.992, 24.860],
  ["M9", 590.992, 12.860], ["M9", 590.992, 16.860], ["M9", 590.992, 20.860], ["M9", 590.992, 24.860],
  ["M9", 582.992, 12.860], ["M9", 582.992, 16.860], ["M9", 582.992, 20.860], ["M9", 582.992, 24.860],
  ["M9", 70.992, 52.860], ["M9", 70.992, 56.860], ["M9", 70.992, 60.860], ["M9", 70.992, 64.860],
  ["M9", 62.992, 52.860], ["M9", 62.992, 56.860], ["M9", 62.992, 60.860], ["M9", 62.992, 64.860],
  ["M9", 150.992, 52.860], ["M9", 150.992, 56.860], ["M9", 150.992, 60.860], ["M9", 150.992, 64.860],
  ["M9", 142.992, 52.860], ["M9", 142.992, 56.860], ["M9", 142.992, 60.860], ["M9", 142.992, 64.860],
  ["M9", 230.992, 52.860], ["M9", 230.992, 56.860], ["M9", 230.992, 60.860], ["M9", 230.992, 64.860],
  ["M9", 222.992, 52.860], ["M9", 222.992, 56.860], ["M9", 222.992, 60.860], ["M9", 222.992, 64.860],
  ["M9", 310.992, 52.860], ["M9", 310.992, 56.860], ["M9", 310.992, 60.860], ["M9", 310.992, 64.860],
  ["M9", 302.992, 52.860], ["M9", 302.992, 56.860], ["M9", 302.992, 60.860], ["M9", 302.992, 64.860],
  ["M9", 390.992, 52.860], ["M9", 390.992, 56.860], ["M9", 390.992, 60.860], ["M9", 390.992, 64.860],
  ["M9", 382.992, 52.860], ["M9", 382.992, 56.860], ["M9", 382.992, 60.860], ["M9", 382.992, 64.860],
  ["M9", 470.992, 52.860], ["M9", 470.992, 56.860], ["M9", 470.992, 60.860], ["M9", 470.992, 64.860],
  ["M9", 462.992, 52.860], ["M9", 462.992, 56.860], ["M9", 462.992, 60.860], ["M9", 462.992, 64.860],
  ["M9", 550.992, 52.860], ["M9", 550.992, 56.860], ["M9", 550.992, 60.860], ["M9", 550.992, 64.860],
  ["M9", 542.992, 52.860], ["M9", 542.992, 56.860], ["M9", 542.992, 60.860], ["M9", 542.992, 64.860],
  ["M9", 30.992, 92.860], ["M9", 30.992, 96.860], ["M9", 30.992, 100.860], ["M9", 30.992, 104.860],
  ["M9", 22.992, 92.860], ["M9", 22.992, 96.860], ["M9", 22.992, 100.860], ["M9", 22.992, 104.860],
  ["M9", 110.992, 92.860], ["M9", 110.992, 96.860], ["M9", 110.992, 100.860], ["M9", 110.992, 104.860],
  ["M9", 102.992, 92.860], ["M9", 102.992, 96.860], ["M9", 102.992, 100.860], ["M9", 102.992, 104.860],
  ["M9", 190.992, 92.860], ["M9", 190.992, 96.860], ["M9", 190.992, 100.860], ["M9", 190.992, 104.860],
  ["M9", 182.992, 92.860], ["M9", 182.992, 96.860], ["M9", 182.992, 100.860], ["M9", 182.992, 104.860],
  ["M9", 270.992, 92.860], ["M9", 270.992, 96.860], ["M9", 270.992, 100.860], ["M9", 270.992, 104.860],
  ["M9", 262.992, 92.860], ["M9", 262.992, 96.860], ["M9", 262.992, 100.860], ["M9", 262.992, 104.860],
  ["M9", 350.992, 92.860], ["M9", 350.992, 96.860], ["M9", 350.992, 100.860], ["M9", 350.992, 104.860],
  ["M9", 342.992, 92.860], ["M9", 342.992, 96.860], ["M9", 342.992, 100.860], ["M9", 342.992, 104.860],
  ["M9", 430.992, 92.860], ["M9", 430.992, 96.860], ["M9", 430.992, 100.860], ["M9", 430.992, 104.860],
  ["M9", 422.992, 92.860], ["M9", 422.992, 96.860], ["M9", 422.992, 100.860], ["M9", 422.992, 104.860],
  ["M9", 510.992, 92.860], ["M9", 510.992, 96.860], ["M9", 510.992, 100.860], ["M9", 510.992, 104.860],
  ["M9", 502.992, 92.860], ["M9", 502.992, 96.860], ["M9", 502.992, 100.860], ["M9", 502.992, 104.860],
  ["M9", 590.992, 92.860], ["M9", 590.992, 96.860], ["M9", 590.992, 100.860], ["M9", 590.992, 104.860],
  ["M9", 582.992, 92.860], ["M9", 582.992, 96.860], ["M9", 582.992, 100.860], ["M9", 582.992, 104.860],
]
sources.VSS = [
  ["M9", 66.992, 12.860], ["M9", 66.992, 16.860], ["M9", 66.992, 20.860], ["M9", 66.992, 24.860],
  ["M9", 58.992, 12.860], ["M9", 58.992, 16.860], ["M9", 58.992, 20.860], ["M9", 58.992, 24.860],
  ["M9", 146.992, 12.860], ["M9", 146.992, 16.860], ["M9", 146.992, 20.860], ["M9", 146.992, 24.860],
  ["M9", 138.992, 12.860], ["M9", 138.992, 16.860], ["M9", 138.992, 20.860], ["M9", 138.992, 24.860],
  ["M9", 226.992, 12.860], ["M9", 226.992, 16.860], ["M9", 226.992, 20.860], ["M9", 226.992, 24.860],
  ["M9", 218.992, 12.860], ["M9", 218.992, 16.860], ["M9", 218.992, 20.860], ["M9", 218.992, 24.860],
  ["M9", 306.992, 12.860], ["M9", 306.992, 16.860], ["M9", 306.992, 20.860], ["M9", 306.992, 24.860],
  ["M9", 298.992, 12.860], ["M9", 298.992, 16.860], ["M9", 298.992, 20.860], ["M9", 298.992, 24.860],
  ["M9", 386.992, 12.860], ["M9", 386.992, 16.860], ["M9", 386.992, 20.860], ["M9", 386.992, 24.860],
  ["M9", 378.992, 12.860], ["M9", 378.992, 16.860], ["M9", 378.992, 20.860], ["M9", 378.992, 24.860],
  ["M9", 466.992, 12.860], ["M9", 466.992, 16.860], ["M9", 466.992, 20.860], ["M9", 466.992, 24.860],
  ["M9", 458.992, 12.860], ["M9", 458.992, 16.860], ["M9", 458.992, 20.860], ["M9", 458.992, 24.860],
  ["M9", 546.992, 12.860], ["M9", 546.992, 16.860], ["M9", 546.992, 20.860], ["M9", 546.992, 24.860],
  ["M9", 538.992, 12.860], ["M9", 538.992, 16.860], ["M9", 538.992, 20.860], ["M9", 538.992, 24.860],
  ["M9", 26.992, 52.860], ["M9", 26.992, 56.860], ["M9", 26.992, 60.860], ["M9", 26.992, 64.860],
  ["M9", 18.992, 52.860], ["M9", 18.992, 56.860], ["M9", 18.992, 60.860], ["M9", 18.992, 64.860],
  ["M9", 106.992, 52.860], ["M9", 106.992, 56.860], ["M9", 106.992, 60.860], ["M9", 106.992, 64.860],
  ["M9", 98.992, 52.860], ["M9", 98.992, 56.860], ["M9", 98.992, 60.860], ["M9", 98.992, 64.860],
  ["M9", 186.992, 52.860], ["M9", 186.992, 56.860], ["M9", 186.992, 60.860], ["M9", 186.992, 64.860],
  ["M9", 178.992, 52.860], ["M9", 178.992, 56.860], ["M9", 178.992, 60.860], ["M9", 178.992, 64.860],
  ["M9", 266.992, 52.860], ["M9", 266.992, 56.860], ["M9", 266.992, 60.860], ["M9", 266.992, 64.860],
  ["M9", 258.992, 52.860], ["M9", 258.992, 56.860], ["M9", 258.992, 60.860], ["M9", 258.992, 64.860],
  ["M9", 346.992, 52.860], ["M9", 346.992, 56.860], ["M9", 346.992, 60.860], ["M9", 346.992, 64.860],
  ["M9", 338.992, 52.860], ["M9", 338.992, 56.860], ["M9", 338.992, 60.860], ["M9", 338.992, 64.860],
  ["M9", 426.992, 52.860], ["M9", 426.992, 56.860], ["M9", 426.992, 60.860], ["M9", 426.992, 64.860],
  ["M9", 418.992, 52.860], ["M9", 418.992, 56.860], ["M9", 418.992, 60.860], ["M9", 418.992, 64.860],
  ["M9", 506.992, 52.860], ["M9", 506.992, 56.860], ["M9", 506.992, 60.860], ["M9", 506.992, 64.860],
  ["M9", 498.992, 52.860], ["M9", 498.992, 56.860], ["M9", 498.992, 60.860], ["M9", 498.992, 64.860],
  ["M9", 586.992, 52.860], ["M9", 586.992, 56.860], ["M9", 586.992, 60.860], ["M9", 586.992, 64.860],
  ["M9", 578.992, 52.860], ["M9", 578.992, 56.860], ["M9", 578.992, 60.860], ["M9", 578.992, 64.860],
  ["M9", 66.992, 92.860], ["M9", 66.992, 96.860], ["M9", 66.992, 100.860], ["M9", 66.992, 104.860],
  ["M9", 58.992, 92.860], ["M9", 58.992, 96.860], ["M9", 58.992, 100.860], ["M9", 58.992, 104.860],
  ["M9", 146.992, 92.860], ["M9", 146.992, 96.860], ["M9", 146.992, 100.860], ["M9", 146.992, 104.860],
  ["M9", 138.992, 92.860], ["M9", 138.992, 96.860], ["M9", 138.992, 100.860], ["M9", 138.992, 104.860],
  ["M9", 226.992, 92.860], ["M9", 226.992, 96.860], ["M9", 226.992, 100.860], ["M9", 226.992, 104.860],
  ["M9", 218.992, 92.860], ["M9", 218.992, 96.860], ["M9", 218.992, 100.860], ["M9", 218.992, 104.860],
  ["M9", 306.992, 92.860], ["M9", 306.992, 96.860], ["M9", 306.992, 100.860], ["M9", 306.992, 104.860],
  ["M9", 298.992, 92.860], ["M9", 298.992, 96.860], ["M9", 298.992, 100.860], ["M9", 298.992, 104.860],
  ["M9", 386.992, 92.860], ["M9", 386.992, 96.860], ["M9", 386.992, 100.860], ["M9", 386.992, 104.860],
  ["M9", 378.992, 92.860], ["M9", 378.992, 96.860], ["M9", 378.992, 100.860], ["M9", 378.992, 104.860],
  ["M9", 466.992, 92.860], ["M9", 466.992, 96.860], ["M9", 466.992, 100.860], ["M9", 466.992, 104.860],
  ["M9", 458.992, 92.860], ["M9", 458.992, 96.860], ["M9", 458.992, 100.860], ["M9", 458.992, 104.860],
  ["M9", 546.992, 92.860], ["M9", 546.992, 96.860], ["M9", 546.992, 100.860], ["M9", 546.992, 104.860],
  ["M9", 538.992, 92.860], ["M9", 538.992, 96.860], ["M9", 538.992, 100.860], ["M9", 538.992, 104.860],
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
