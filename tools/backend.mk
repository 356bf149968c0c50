# Router options of the back end

# Bound the skew of the tree, which the tree builder otherwise spends on data paths, and the clock slew at the registers
export CTS_TREE_ARGS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SINK_SLEW)
