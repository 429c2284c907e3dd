# Clock tree options of the router

# Bound the skew, since the tree builder otherwise spends skew on timing
lappend cts_options -max_skew $clock_max_skew

# Keep one test mux per clock source, as the clock structure is drawn, instead of copies near the sinks
lappend cts_options -no_gate_clones
