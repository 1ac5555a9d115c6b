# Commands of the layout tool that OpenROAD lacks, behind procs that the flow scripts call.

# The tree builder spends skew on data paths unless a limit bounds it.
proc build_clock_tree {buffers max_skew} {
    clock_tree_synthesis -buf_list $buffers -max_skew $max_skew
}
