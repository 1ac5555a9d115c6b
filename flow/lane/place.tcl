source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/reports.tcl
set_thread_count 4

read_kit_liberty SS
read_db build/fma_lane/floorplan.odb
read_sdc constraints/fma_lane.sdc
kit_wire_rc
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# placement for the scan order
global_placement -density 0.6

# spare groups
# Three by three over the core, so that every register of the tile lies within about 20 um
# of a group (see the integration notes on spare cells). The flops are clocked behind the
# lane's clock gate, as every register of the datapath.
set block [ord::get_db_block]
set gated_clock ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set gated_clock [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
if {$gated_clock eq ""} {
  error "place: no clock gate on core_clk for the spare flops"
}
set core [$block getCoreArea]
set spare_points {}
foreach row {1 3 5} {
  foreach column {1 3 5} {
    lappend spare_points [list \
      [ord::dbu_to_microns [expr {[$core xMin] + [$core dx] * $column / 6}]] \
      [ord::dbu_to_microns [expr {[$core yMin] + [$core dy] * $row / 6}]]]
  }
}
set spare_count [place_spare_groups spare_lane $spare_points $gated_clock scan_en]
detailed_placement
fix_spare_cells
puts "place: [llength $spare_points] spare groups of $spare_count cells"
set lengths [stitch_scan_chains [scan_flops_of_clock core_clk] \
    {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
puts "place: scan chains of $lengths flops"

# placement
global_placement -timing_driven -density 0.6
report_cell_count global build/fma_lane/reports/global_cells.txt

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# scan enable
# Functional mode holds scan_en by case analysis, so the port buffering above skips it.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net scan_en -buffer_name scan_en_port_buffer

# partial-product outputs
# Each bit leaves a QN-only register through an inverter that also feeds the tile's own
# logic, then through buffers to the port. The port gets an inverter of its own from QN in
# place of that chain, which saves stages. It is placed at the port, so that no tile wire
# lies between it and the top's run to the back end: the view models its port as a driver
# at the pin, and with the inverter at the register, up to 1.2 kOhm of tile wire behind the
# pin put the views 12 ps above flat timing at lane 0. Cells of the chain that drive nothing
# else are removed.
set block [ord::get_db_block]
set port_inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set replaced 0
foreach port [get_ports pp_data*] {
    set port_net [$block findNet [get_full_name $port]]
    set chain {}
    set cell [net_driver $port_net]
    while {$cell ne "" && [string match BUF* [[$cell getMaster] getName]]} {
        lappend chain $cell
        set cell [net_driver [[$cell findITerm A] getNet]]
    }
    if {$cell eq "" || ![string match INV* [[$cell getMaster] getName]]} {
        error "place: [get_full_name $port] is not driven by an inverter through buffers"
    }
    lappend chain $cell
    set register_net [[$cell findITerm A] getNet]

    set pin_box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_inverter getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_inverter getHeight])}]
    [[lindex $chain 0] findITerm Y] disconnect
    set inverter [odb::dbInst_create $block $port_inverter pp_port_inverter_$replaced]
    [$inverter findITerm A] connect $register_net
    [$inverter findITerm Y] connect $port_net
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED

    foreach cell $chain {
        set output [$cell findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            break
        }
        odb::dbInst_destroy $cell
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    incr replaced
}
global_connect
puts "place: $replaced partial-product ports driven by their own inverter"

repair_design
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_cell_count place build/fma_lane/reports/place_cells.txt
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > build/fma_lane/reports/place_setup.txt
report_checks -path_delay max -group_path_count 200 -format end > build/fma_lane/reports/place_setup_ends.txt
report_stage_paths build/fma_lane/reports/place_stage_paths.txt 500
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/fma_lane/reports/place_electrical.txt

write_spare_table build/fma_lane/reports/spare_cells.csv
write_db build/fma_lane/place.odb
write_def build/fma_lane/place.def
write_verilog build/fma_lane/place.v
