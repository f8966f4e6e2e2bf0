# The router's tree builder with the options of its own that OpenROAD's clock_tree_synthesis lacks: the bound on skew,
# the slew that the leaves aim at and the slew limit at the registers. flow/cts.tcl gives the values.
proc build_clock_trees {cluster skew aim limit} {
    clock_tree_synthesis -sink_clustering_size $cluster -max_skew $skew -max_slew $aim -max_sink_slew $limit
}
