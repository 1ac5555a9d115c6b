# Reads the constraints and fails on any warning or error while reading, such as a name
# that matches nothing or an exception whose list is empty.
proc strict_read_sdc {file} {
    tee -variable text -quiet [list read_sdc $file]
    set faults [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}]
    if {[llength $faults]} {
        error "constraints: [join $faults "\n"]"
    }
}

# Fails on unconstrained endpoints, outputs without delays, unclocked registers, loops and
# lost generated clocks. Inputs are left out, since an asynchronous input has a bound and
# no delay.
proc check_constrained {} {
    tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
    if {[string trim $text] ne ""} {
        error "constraints leave gaps:\n$text"
    }
}

# Each macro is placed and fixed inside the core, on the manufacturing grid, in R0 or MY,
# and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is turned ([$inst getOrient])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros:\n[join $faults "\n"]"
    }
    return [llength $macros]
}

# every supply pin of every cell and macro is on a supply net of its kind, and each
# supply net is one connected grid
proc check_supplies {nets} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "supplies: [llength $faults] pins\n[join [lrange $faults 0 19] "\n"]"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
}
