# Wareham-ACQ top level
include = ["signoff/wareham_acq.limits.toml", "signoff/wareham_acq.common.toml"]
design = "design.json"
patience = 3

# Partition views and sign-off run, which a run can take from elsewhere with -D channel=FOLDER -D channel_signoff=FOLDER
[vars]
channel = "build/acq_channel"
channel_signoff = "build/signoff/acq_channel"

[files]
synth = "build/wareham_acq/synth.v"
def = "build/wareham_acq/final.def"
gds = "build/wareham_acq/final.gds"
