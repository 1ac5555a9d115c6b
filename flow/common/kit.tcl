set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_flavors {R L SL}

proc read_kit_lef {} {
    global kit_dir kit_flavors
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $kit_flavors {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
}

# corner is SS, TT or FF
proc read_kit_liberty {corner} {
    global kit_dir kit_flavors
    foreach flavor $kit_flavors {
        set vt ${flavor}VT
        read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
        }
    }
}

proc kit_wire_rc {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}
