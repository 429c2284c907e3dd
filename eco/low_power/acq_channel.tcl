# Release 1.2 partition settings

# Keep release 1.1's outline, so that the top takes this abstract in its place
set fixed_outline {1704.96 619.92}

# Place the ports where release 1.1 placed them
set pin_source build/acq_channel/pdn.def
