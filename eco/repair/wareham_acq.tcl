# Release 1.5 top settings, added to release 1.3's

# The repaired bias words add about 2,000 cells to the middle of the band, and with release 1.3's settings
# the first global route ended 7,835 tracks over capacity, against release 1.3's 144, most of it where the
# band meets the vertical channels. About 500 of the new cells went up the north channel, whose mouth then
# carried the overflow, so cap the density there as release 2.0 does (4,763 tracks), and spread the band
# at a placement density of 45% rather than 50% (1,476 tracks, with 0.1 ns more setup slack at global route).
set north_channel_density 25
set place_density 0.45
