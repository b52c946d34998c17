# Sign-off of the mode decision unit, second revision with the west strip ceded
# It is laid out from the first revision's netlist.
include = ["signoff/mdu_r2.limits.toml", "signoff/mdu_common.toml", "signoff/mdu_r2.power.toml"]
design = "design.json"

[vars]
build = "build/mdu_r2"

[files]
synth = "build/mdu/synth/mdu.v"
def = "$build/final.def"
gds = "$build/final.gds"
