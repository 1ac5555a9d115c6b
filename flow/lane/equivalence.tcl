read_db build/fma_lane/place.odb

# The scan outputs end the chains in the layout and are tied low in the RTL, so the copy
# for the equivalence check leaves them out. Taps have no function.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} build/fma_lane/place_equivalence.v
