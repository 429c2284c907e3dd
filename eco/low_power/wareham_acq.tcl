# Release 1.2 top settings

# Place the ports where release 1.1 placed them; the die follows the partition outline
set pin_source build/wareham_acq/pdn.def
