# Release 2.1 top settings, added to release 2.0's

# Keep release 2.0's ports, so that the release 2.1 abstract takes its place
set pin_source build/wide/wareham_acq/pdn.def

# Bound the clock nets' routed length. Without a bound, the router took the snapshot data gate's first
# tree net (two loads 790 and 730 um either side of the gate, across the band) round the band's
# congestion, 3,180 um long against pins 1,600 um apart, and put that gate's 256 registers 0.54 ns after
# the free mean on the routed top, against 0.003 ns on the placement estimate that the branch was
# balanced on; the flat core skew was 0.792 ns and the insertion 5.144 ns. Every clock net whose pins
# span 100 um or more may be at most 1.2 times that span plus 30 um long.
set clock_route_length_ratio 1.2
set clock_route_min_span 100.0
set clock_route_slack 30.0

# Keep the snapshot SRAMs one row off the partition edges. Against them, the SRAMs' edge taps and wells
# came within the kit's spacing of the partitions' edge rails, wells and implants and of their grid SRAMs
# (rules M1.b, M1.e, M2.b, M4.a, V1.b, NW.a, NW.f and pSD.c, among others). The gap is kept free of cells.
set snapshot_partition_gap $row_height

# The gap takes 7.56 um of height from the band beside each snapshot pair. At release 2.0's placement
# density of 50%, global placement then moved cells from there to the middle of the band, above and below
# the profile SRAM, and the first global route ended 2,845 tracks over capacity, against 255 without the
# gap. Spread the band at 45%, as release 1.5 does: 381 tracks.
set place_density 0.45
