# Search-channel partition
include = ["signoff/acq_channel.limits.toml", "signoff/acq_channel.common.toml"]
design = "designs/acq_channel.json"

[files]
synth = "build/acq_channel/synth.v"
def = "build/acq_channel/final.def"
gds = "build/acq_channel/final.gds"
