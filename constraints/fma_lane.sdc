set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "fma_lane.sdc: no mode named $mode"
}

# core clock
set core_period [expr {$mode eq "func" ? 943 : 5000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable
# Functional operation holds the scan enable low. Shift mode leaves it free, so that the
# shift paths, the capture paths and the enable's own paths are all timed at the test clock.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# each partial-product bit runs to the back end's region in the strip, about 15 fF at the
# routed top
set_load 15 [get_ports {pp_data[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# port budgets
# Each budget lies at least 25 ps above what the routed top needs at SS, which make
# check-budgets holds.

# operands
# The top's operand registers and feeders deliver the operand buses no earlier than 68.7 ps
# after the reference edge at FF (release 1.2's layout), so their minimum is that less the
# 25 ps margin of the setup budgets, rounded down. At 0 each operand path carried about
# 70 ps of hold buffers at SS, which held the tile's setup margin to 6 ps.
set operands [get_ports {in_fp128 in_rm[*] in_add_off in_a[*] in_b[*] in_c[*]}]
set_input_delay {*}$core -max 750 $operands
set_input_delay {*}$core -min 0 [get_ports {in_fp128 in_rm[*] in_add_off}]
set_input_delay {*}$core -min 40 [get_ports {in_a[*] in_b[*] in_c[*]}]

# controls
# in_valid and the reset also open the lane clock gate, whose enable is checked at the
# gate's own clock pin, ahead of the registers, so their budget stays below the operands'.
set controls [get_ports {in_valid core_rst_sync_n}]
set_input_delay {*}$core -max 550 $controls
set_input_delay {*}$core -min 0 $controls

# result
set result [get_ports {out_data[*] out_flags[*]}]
set_output_delay {*}$core -max 660 $result
set_output_delay {*}$core -min 0 $result

# partial product
# The back end's E6 logic follows these outputs, so the tile keeps only clock-to-output and
# the port inverter behind a QN-only flop.
set_output_delay {*}$core -max 775 [get_ports {pp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {pp_data[*]}]

# fill bus
# The block's west and east budgets plus the port buffer and the wire at each end of the
# row. Between neighbouring tiles both budgets together still leave room in one period.
set fill_in [get_ports {fill_in_valid fill_in_data[*] fill_in_ecc[*]}]
set_input_delay {*}$core -max 670 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set fill_out [get_ports {fill_out_valid fill_out_data[*] fill_out_ecc[*]}]
set_output_delay {*}$core -max 560 $fill_out
set_output_delay {*}$core -min 0 $fill_out

# test
# the top's budget plus a buffered run from the block's south port to the farthest tile
set scan_delay [expr {$mode eq "func" ? 580 : 2200}]
set_input_delay {*}$core -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$core -max $scan_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
