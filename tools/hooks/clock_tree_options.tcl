# Clock tree options of the router

# Bound the skew, since the tree builder otherwise spends skew on timing
lappend cts_options -max_skew $clock_max_skew
