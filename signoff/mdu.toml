# Sign-off of the mode decision unit, first revision
include = ["signoff/mdu.limits.toml", "signoff/mdu_common.toml", "signoff/mdu.power.toml"]
design = "design.json"

[vars]
build = "build/mdu"

[files]
synth = "$build/synth/mdu.v"
def = "$build/final.def"
gds = "$build/final.gds"
