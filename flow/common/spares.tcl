# spare cells for metal-only changes
# A group holds the gates that small logic fixes take (a two-input multiplexer is an AO22
# with an inverter on its select, since the library has no multiplexer) and scan flops.
# Every input is tied low through the group's own tie cell. The flops are clocked from the
# net given, ahead of the tree, so the tree builder gives them leaf nets like any register,
# and their scan inputs join the chains when these are stitched.
set spare_group_masters {
    INVx2 INVx2 INVx2 INVx2 BUFx2 BUFx2 HB2xp67
    NAND2x1 NAND2x1 NOR2x1 NOR2x1 NAND3x1 NOR3x1 AND2x2 OR2x2
    AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO22x1 AO22x1 XOR2x1 XNOR2x1
    SDFHx1 SDFHx1 SDFHx1
}

proc spare_kind {master_name} {
    return [string tolower [regsub {x[0-9p]+$} $master_name ""]]
}

# groups at the given points (um), named PREFIX_gNN_KIND_N
proc place_spare_groups {prefix points clock_net enable_port} {
    global spare_group_masters
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
    set group 0
    set count 0
    foreach point $points {
        lassign $point x y
        set x [ord::microns_to_dbu $x]
        set y [ord::microns_to_dbu $y]
        set name [format "%s_g%02d" $prefix $group]

        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_tie_lo]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1

        # a group inside a fenced region joins the region's cells, or the placer moves it out
        set fence ""
        foreach region_group [$block getGroups] {
            set region [$region_group getRegion]
            if {$region eq "NULL"} {
                continue
            }
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set fence $region_group
                }
            }
        }
        if {$fence ne ""} {
            $fence addInst $tie
        }

        set index 0
        foreach master_name $spare_group_masters {
            set master [$db findMaster ${master_name}_ASAP7_75t_R]
            set inst [odb::dbInst_create $block $master ${name}_[spare_kind $master_name]_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK {$iterm connect $clock_net}
                    SE {$iterm connect $enable_net}
                    SI {}
                    default {$iterm connect $tie_net}
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$fence ne ""} {
                $fence addInst $inst
            }
            if {![string match SDFH* $master_name]} {
                $inst setDoNotTouch 1
            }
            incr index
            incr count
        }
        $tie_net setDoNotTouch 1
        incr group
    }
    global_connect
    return $count
}

proc spare_cells {} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        }
    }
    return $spares
}

# The groups are legalized with the rest once, then held in place, so that the timing-driven
# placement and every later legalization work around them.
proc fix_spare_cells {} {
    foreach inst [spare_cells] {
        $inst setPlacementStatus FIRM
    }
}

# once the tree is built, the flops are kept out of the repairs too
proc hold_spare_flops {} {
    set count 0
    foreach inst [spare_cells] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    return $count
}

# one line a spare cell: name, master, x and y of its origin in um
proc write_spare_table {path} {
    set out [open $path w]
    puts $out "name,master,x_um,y_um"
    foreach inst [spare_cells] {
        lassign [$inst getLocation] x y
        puts $out [format "%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    close $out
}
