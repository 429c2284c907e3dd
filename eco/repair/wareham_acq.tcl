# Release 1.5 top settings, added to release 1.3's

# The repaired bias words add about 2,000 cells to the middle of the band, and with release 1.3's settings
# the first global route ended 7,835 tracks over capacity, against release 1.3's 144, most of it where the
# band meets the vertical channels. About 500 of the new cells went up the north channel, whose mouth then
# carried the overflow, so cap the density there as release 2.0 does (4,763 tracks), and spread the band
# at a placement density of 45% rather than 50% (1,476 tracks, with 0.1 ns more setup slack at global route).
set north_channel_density 25
set place_density 0.45

# Bound the clock nets' routed length as release 2.1's top does (see eco/repair/wide/wareham_acq.tcl). On a
# trial from this top's own placement and tree, the flat core skew came from 0.580 to 0.377 ns, the gated
# branches more than 0.1 ns off the free mean from 30 to 6 of 70 at the slow corner, and the core clock
# mux's high phase from 4.331 to 4.338 ns, above the plan's 4.333 ns.
set clock_route_length_ratio 1.2
set clock_route_min_span 100.0
set clock_route_slack 30.0

# Keep the snapshot SRAMs one row off the partition edges. Against them, the SRAMs' edge taps and wells
# came within the kit's spacing of the partitions' edge rails, wells and implants and of their grid SRAMs
# (rules M1.b, M1.e, M2.b, M4.a, V1.b, NW.a, NW.f and pSD.c, among others). The gap is kept free of cells.
set snapshot_partition_gap $row_height
