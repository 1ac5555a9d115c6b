# SDFH has QN only, like DFFHQN, so a swap keeps the register's polarity and each chain
# inverts at every stage.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
        return SDFHx${drive}_ASAP7_75t_$flavor
    }
    return ""
}

proc scan_swap_growth {insts} {
    set growth 0.0
    foreach inst $insts {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin ne ""} {
            set growth [expr {$growth + [master_area $twin] - [master_area [[$inst getMaster] getName]]}]
        }
    }
    return $growth
}

proc scan_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# swaps every plain flop but the excluded ones, and ties its scan enable
proc swap_scan_flops {enable_port exclude_patterns} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq "" || [scan_excluded [$inst getName] $exclude_patterns]} {
            continue
        }
        set scan_flop [replace_master $inst [$db findMaster $twin]]
        [$scan_flop findITerm SE] connect $enable
        incr count
    }
    return $count
}

# The scan twin has more pins, which odb's swap refuses, so the flop is made anew under
# its own name, place and nets.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set replaced [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$replaced findITerm $pin] connect $net
    }
    $replaced setOrient $orient
    $replaced setLocation {*}$location
    $replaced setPlacementStatus $status
    return $replaced
}

# scan flops behind a clock port, through buffers, inverters and clock gates
proc scan_flops_of_clock {clock_port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $clock_port] getNet]]
    set flops {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {^(ICG|BUF|INV|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $flops
}

proc flop_location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the net on a flop's QN, made if the flop had none
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Chains are cut from the flops sorted west to east, so each takes a vertical band of the
# block. Within a band the chain runs north through the west half and back south through
# the east half, so that it starts and ends near the south edge, where the test pins are.
proc stitch_scan_chains {flops inputs outputs} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set chains [llength $inputs]
    set placed {}
    foreach inst $flops {
        lappend placed [list {*}[flop_location $inst] $inst]
    }
    set placed [lsort -real -index 0 $placed]
    set total [llength $placed]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set band [lrange $placed $first $last]
        set half [expr {[llength $band] / 2}]
        set order [concat \
            [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]] \
            [lsort -real -decreasing -index 1 [lrange $band $half end]]]

        set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
        foreach entry $order {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }
        connect_scan_output [lindex $outputs $chain] $previous
        lappend lengths [llength $order]
    }
    remove_unloaded_ties
    return $lengths
}

# The RTL ties each scan output low, through a tie cell and perhaps a buffer. A buffer
# stays as the port's buffer with the chain on its input, a tie cell is replaced by one.
proc connect_scan_output {port net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $net
        return
    }
    if {$driver ne ""} {
        $driver disconnect
    }
    set name [string map {[ _ ] ""} $port]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
}

proc remove_unloaded_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set loaded 1
            }
        }
        if {!$loaded} {
            odb::dbInst_destroy $inst
        }
    }
}
