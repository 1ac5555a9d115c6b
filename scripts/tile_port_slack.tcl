source flow/common/kit.tcl
set_thread_count 3

# inputs
set corner $::env(FLAT_CORNER)
set kind $::env(FLAT_KIND)
set table $::env(FLAT_TABLE)
set inputs [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)]
if {$kind eq "flat"} {
    lappend inputs $::env(FLAT_LANE_NETLIST) $::env(FLAT_LANE_SPEF)
} else {
    lappend inputs $::env(FLAT_LANE_VIEW)
}
foreach path $inputs {
    if {![file exists $path]} {
        puts "flat: could not run, no $path"
        exit 1
    }
}

# design
read_kit_liberty $corner
read_liberty $kit_dir/lib/NLDM/fakeregfile_64x64.lib
if {$kind ne "flat"} {
    read_liberty $::env(FLAT_LANE_VIEW)
}
read_verilog $::env(FLAT_TOP_NETLIST)
if {$kind eq "flat"} {
    read_verilog $::env(FLAT_LANE_NETLIST)
}

# tile clock entry
# The views time each tile from its clock pin, driven with no slew, through the tile's own
# wire to its first clock cells. Flat, that wire gets the same delay and slew, which the
# tile alone gives here; the derates then scale the delay like any other wire's.
set clock_ports {core_clk fabric_clk}
set entry {}
if {$kind eq "flat" && $::env(FLAT_TOP_CLOCK) eq "ideal"} {
    link_design fma_lane
    read_spef $::env(FLAT_LANE_SPEF)
    set entry_ports [get_ports -quiet $clock_ports]
    foreach port $entry_ports {
        create_clock -name [get_name $port] -period 1000 -waveform {0 500} $port
    }
    set_propagated_clock [all_clocks]
    foreach port $entry_ports {
        foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            foreach edge {rise fall} time {0 500} {
                foreach bound {min max} {
                    dict set entry [get_full_name $pin] $edge $bound [list \
                        [expr {[get_property $pin arrival_${bound}_$edge] - $time}] \
                        [get_property $pin slew_${bound}_$edge]]
                }
            }
        }
    }
}
link_design fma_pipe

# constraints
# Port budgets are left on the ideal clock edge in both tables. Against the mean register
# arrival they would move with the tile's registers, which the flat design counts and the
# views do not.
read_sdc $::env(FLAT_SDC)
set lanes [get_cells {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}]
if {$kind eq "flat"} {
    # The constraints give the tile instances a unit derate, so that the views, which
    # carry the derates, count them once. Flat, the tile's own cells are timed and take the
    # 5% like every other cell.
    set_timing_derate -early -cell_delay 0.95 $lanes
    set_timing_derate -late -cell_delay 1.05 $lanes
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
if {$kind eq "flat"} {
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
    }
}

# clocks
set_propagated_clock [all_clocks]
if {$::env(FLAT_TOP_CLOCK) eq "ideal"} {
    # A placed top has no tree yet, so its clock nets reach the tile pins and its own
    # registers with no delay and no slew, and each tile's own tree times from there.
    set lane_names [lmap lane $lanes {get_full_name $lane}]
    foreach port $clock_ports {
        set loads {}
        set tile_loads {}
        set nets [list [get_nets -of_objects [get_ports $port]]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach pin [get_pins -of_objects $net] {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set name [get_full_name $pin]
                if {[get_property $pin is_hierarchical]} {
                    lappend nets [get_nets $name]
                } elseif {$kind eq "flat" && [regexp {^([^/]+)/(.+)$} $name -> instance inner]
                          && $instance in $lane_names} {
                    lappend tile_loads $pin $inner
                } else {
                    lappend loads $pin
                }
            }
        }
        set_assigned_delay -net -from [get_ports $port] -to $loads 0
        set_assigned_transition 0 [concat [get_ports $port] $loads]
        foreach {pin inner} $tile_loads {
            if {![dict exists $entry $inner]} {
                puts "flat: could not run, no clock entry from the tile alone for [get_full_name $pin]"
                exit 1
            }
            dict for {edge bounds} [dict get $entry $inner] {
                dict for {bound figures} $bounds {
                    lassign $figures delay slew
                    set_assigned_delay -net -$edge -$bound -from [get_ports $port] -to $pin $delay
                    set_assigned_transition -$edge -$bound $slew $pin
                }
            }
        }
        puts "flat: $port ideal to [llength $loads] top pins and [expr {[llength $tile_loads] / 2}] tile clock entries"
    }
}

# slack through each tile data pin
set out [open $table w]
set count 0
foreach lane $lanes {
    foreach pin [get_pins [get_full_name $lane]/*] {
        set name [get_full_name $pin]
        if {[string match */core_clk $name]} {
            continue
        }
        puts $out "$name [get_property $pin direction] [get_property $pin slack_max] [get_property $pin slack_min]"
        incr count
    }
}
close $out
puts "flat: $kind $corner $::env(SIGNOFF_MODE): $count tile pins written to $table"
