# Both corners in one session, so that every repair sees setup and hold at SS and FF.
# corners are SS, TT or FF
proc read_kit_corners {corners} {
    global kit_dir kit_flavors
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
        set name [string tolower $corner]
        foreach flavor $kit_flavors {
            set vt ${flavor}VT
            read_liberty -corner $name $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
            foreach group {INVBUF SIMPLE AO OA} {
                read_liberty -corner $name [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
            }
        }
    }
}

# Scenes come as objects in the layout tool and as names in OpenROAD.
proc scene_names {} {
    lmap scene [sta::scenes] {expr {[catch {$scene name} name] ? $scene : $name}}
}

# worst setup and hold slack at each corner, and the setup TNS over all
proc report_corner_slack {stage file} {
    set text ""
    foreach corner [scene_names] {
        foreach check {max min} label {setup hold} {
            set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            set endpoint [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : ""}]
            append text [format "%s %s %s %s %s\n" $stage $corner $label $slack $endpoint]
        }
    }
    tee -variable tns -quiet {report_tns -digits 1}
    append text "$stage all setup_tns [lindex [string trim $tns] end]\n"
    set out [open $file w]
    puts -nonewline $out $text
    close $out
    puts -nonewline $text
}
