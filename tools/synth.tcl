# Words after the constraints are RTL sources, or Liberty views of hardened blocks, such
# as the lane's, which the top then times in place of a guess at its black box.
lassign $argv top out sdc
set sources {}
set views {}
foreach word [lrange $argv 3 end] {
    if {[regexp {\.lib(\.gz)?$} $word]} {
        lappend views $word
    } else {
        lappend sources $word
    }
}
file mkdir $out

set_thread_count 2

# slow corner, three threshold voltages
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
if {$top eq "fma_pipe"} {
    read_liberty $lib_dir/fakeregfile_64x64.lib
}
foreach view $views {
    read_liberty $view
}

# platform bars, less the clock gate that the RTL names
# DFFHQx4 has no scan twin, so registers are kept to DFFHQN cells that the flow swaps later.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4*}

# sources
if {$top eq "fma_pipe"} {
    read_rtl -top $top -blackbox fma_lane $sources
} else {
    read_rtl -top $top $sources
}

# registers stay as the RTL names them, so the structural checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$top.v
