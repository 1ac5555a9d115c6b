set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "fma_pipe.sdc: no mode named $mode"
}

# core clock
set core_period [expr {$mode eq "func" ? 943 : 5000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
set fabric_period [expr {$mode eq "func" ? 2500 : 5000}]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test mode
# Functional mode keeps the reset synchronizers in the reset path and holds the scan enable
# low. Shift mode bypasses the synchronizers, so that the reset port reaches every register,
# and leaves the scan enable free, so that the shift paths, the capture paths and the
# enable's own paths are all timed at the test clock.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the load-buffer macros have a typical view only, so they get 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# the lane views are written with the 5% derates in force, so the lane instances get
# a unit derate to count them once
set lanes [get_cells {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}]
set_timing_derate -early -cell_delay 1.0 $lanes
set_timing_derate -late -cell_delay 1.0 $lanes

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# issue and result, south edge
set_input_delay {*}$core -max 380 [get_ports iss_*]
set_input_delay {*}$core -min 0 [get_ports iss_*]
set_output_delay {*}$core -max 380 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]
set_output_delay {*}$core -max 380 [get_ports core_ready]
set_output_delay {*}$core -min 0 [get_ports core_ready]

# load write, east edge
set_input_delay {*}$core -max 470 [get_ports ldw_*]
set_input_delay {*}$core -min 0 [get_ports ldw_*]

# fill bus, west in and east out
set_input_delay {*}$core -max 520 [get_ports fill_in_*]
set_input_delay {*}$core -min 0 [get_ports fill_in_*]
set_output_delay {*}$core -max 425 [get_ports fill_out_*]
set_output_delay {*}$core -min 0 [get_ports fill_out_*]

# control bus
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# test
# In functional mode the scan ports sit beside the issue ports and get their budget against
# core_clk. In shift mode chains 0 to 39 shift on core_clk and chain 40 on fabric_clk.
set scan_delay [expr {$mode eq "func" ? 380 : 2000}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max $scan_delay $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_delay $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set fabric_chain [expr {$mode eq "func" ? $core : $fabric}]
set_input_delay {*}$fabric_chain -max $scan_delay [get_ports {scan_in[40]}]
set_input_delay {*}$fabric_chain -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$fabric_chain -max $scan_delay [get_ports {scan_out[40]}]
set_output_delay {*}$fabric_chain -min 0 [get_ports {scan_out[40]}]

set_input_delay {*}$core -max $scan_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# resets
set resets [get_ports {core_rst_n fabric_rst_n}]
if {$mode eq "func"} {
    # Each reset is asserted asynchronously at its two-flop synchronizer, and released there
    # in its own domain, so the ports get a bound of one core period and no hold check.
    set_max_delay 943 -ignore_clock_latency -from $resets
    # an asynchronous assertion has no hold relation to either clock
    set_false_path -hold -from $resets
} else {
    # In shift mode test_mode passes each reset port past its synchronizer to the registers
    # of its domain, and the tester drives it like the scan enable, in the cycle of the
    # clocks' common source. So each port is an input of its own clock, with setup and hold
    # at the registers and the tiles' ports and recovery and removal at the synchronizers,
    # which the flow repairs as it does hold. A bound that leaves out clock latency would not
    # do here: a tile's view holds its own clock latency inside the arc at its reset port.
    set_input_delay {*}$core -max $scan_delay [get_ports core_rst_n]
    set_input_delay {*}$core -min 0 [get_ports core_rst_n]
    set_input_delay {*}$fabric -max $scan_delay [get_ports fabric_rst_n]
    set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]
}

# clock crossings
# In functional mode the clocks are asynchronous. In shift mode the tester drives both from
# one source, so they are timed together like one clock, and the crossings get no bound.
if {$mode eq "func"} {
    # The request passes a two-flop synchronizer while address and write data are held for
    # the whole transfer, so the held data only has to arrive within one core period of the
    # request.
    set_max_delay 943 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
    # the clocks are asynchronous, so there is no hold relation between them
    set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

    # The acknowledge passes a two-flop synchronizer while read data are held until the
    # core side serves the next request, and the synchronized core reset has its own
    # synchronizer, so one core period bounds them.
    set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    # the clocks are asynchronous, so there is no hold relation between them
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
}
