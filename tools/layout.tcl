# Commands of the layout tool that OpenROAD lacks, behind procs that the flow scripts call.

# The tree builder spends skew on data paths unless a limit bounds it.
proc build_clock_tree {buffers max_skew} {
    clock_tree_synthesis -buf_list $buffers -max_skew $max_skew
}

# A designed trunk keeps its own buffers: the tree builder grows trees below the named nets
# only, each within the skew limit.
proc build_clock_subtrees {nets buffers max_skew} {
    clock_tree_synthesis -clk_nets $nets -buf_list $buffers -max_skew $max_skew
}

# Routing layers of single nets, which the global and detailed routers and the repairs keep
# to. Nets behind buffers that repair adds later take the same range.
proc route_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Repairs leave nets alone that only crosstalk would slow, as sign-off times without it.
# Otherwise they buffer nets into and over the tiles for sharper edges against switching
# neighbours, which no limit asks for, and fill the strip's tracks.
proc skip_noise_repair {} {
    set_signoff_parts -noise_cures 0
}

# Rounds of repair on extracted wires, each routed again in detail and extracted, and
# undone where it lost.
proc repair_routed_design {rules hold_margin {setup_margin 0}} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin \
        -setup_margin $setup_margin
}
