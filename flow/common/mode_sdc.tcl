source flow/common/kit.tcl
set_thread_count 4

# One mode in the session, since constraints read over another mode's keep its case
# analysis and exceptions. The budgets' reference registers come from the routed tree.
set ::env(SIGNOFF_MODE) $::env(MODE_NAME)
if {$::env(MODE_LEVEL) eq "lane"} {
    read_kit_liberty SS
    read_db build/fma_lane/final.odb
    set sdc constraints/fma_lane.sdc
    set spef build/fma_lane/final.spef
} else {
    source flow/top/read.tcl
    read_top_liberty
    read_db $::env(VIEW_RESULTS)/final.odb
    set sdc $::env(TOP_SDC)
    set spef $::env(VIEW_RESULTS)/final.spef
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc $::env(MODE_OUT)
