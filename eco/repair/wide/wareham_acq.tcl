# Release 2.1 top settings, added to release 2.0's

# Keep release 2.0's ports, so that the release 2.1 abstract takes its place
set pin_source build/wide/wareham_acq/pdn.def
