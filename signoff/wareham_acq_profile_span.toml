# Wareham-ACQ top level, release 1.1: the profile span ECO on the release 1.0 layout
include = ["signoff/wareham_acq.limits.toml", "signoff/wareham_acq.common.toml"]
design = "build/wareham_acq_profile_span/design.json"
patience = 3

# Release views of the partition, which the ECO does not change
[vars]
channel = "build/acq_channel"
channel_signoff = "build/signoff/acq_channel"

# The netlist of the patched RTL, and the ECO layout
[files]
synth = "build/wareham_acq_profile_span/synth.v"
def = "build/wareham_acq_profile_span/final.def"
gds = "build/wareham_acq_profile_span/final.gds"

# The release top layout, of which the ECO keeps ports, placement, pins, outline and clock tree.
# The except list below is checked against the ECO layout's own lists by make eco-except-check.
[frozen]
start = "build/wareham_acq/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the patch adds eight registers, which join the clock tree on leaves that had room, and it replaces the cones of four changed registers, whose old gates no longer drive anything and are removed. The fill cells that new cells displace are listed by the ECO stages and in the run record, because this check leaves fill out and refuses a name that matches no change"
# Written by eco/profile_span/frozen_except.py from the ECO layout's lists; generated
except = [
  # registers that the patch adds, each on a clock leaf with room (8)
  "u_bias_ctrl.u_model.fraction[24]$_DFFE_PP0P_",
  "u_bias_ctrl.u_model.fraction[25]$_DFFE_PP0P_",
  "u_bias_ctrl.u_model.fraction[26]$_DFFE_PP0P_",
  "u_bias_ctrl.u_model.fraction[27]$_DFFE_PP0P_",
  "u_bias_ctrl.u_model.multiplier[24]$_DFFE_PP0P_",
  "u_bias_ctrl.u_model.multiplier[25]$_DFFE_PP0P_",
  "u_bias_ctrl.u_model.multiplier[26]$_DFFE_PP0P_",
  "u_bias_ctrl.u_model.multiplier[27]$_DFFE_PP0P_",
  # clock leaf drivers that the ECO adds where no leaf has room (0)
  # dead gates and antenna diodes of the replaced cones (28)
  "_23641_",
  "_23642_",
  "_24440_",
  "_24441_",
  "_24442_",
  "_24444_",
  "_24445_",
  "_24446_",
  "_24447_",
  "_24449_",
  "_24450_",
  "_24451_",
  "_24452_",
  "_24454_",
  "_24455_",
  "_24456_",
  "_24457_",
  "_24458_",
  "_24459_",
  "_24460_",
  "_24461_",
  "_24462_",
  "_24463_",
  "_24464_",
  "_24465_",
  "_24466_",
  "hold17557",
  "hold17672",
]

# ECO goals: no release cell moves, none is removed beyond the dead gates of the
# replaced cones, and the cells added stay within twice the 142 cells of the
# patch from its synthesis (134 cone gates and 8 registers)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 28

[[goal]]
figure = "cells_added"
max = 284
