# Sign-off of the mode decision unit, first revision, Release 1.1
# The fixed-quantizer change made in the metal layers of the routed base of signoff/mdu.toml.
include = ["signoff/mdu.limits.toml", "signoff/mdu_common.toml", "signoff/mdu.power.toml"]
design = "eco/design.json"

[vars]
build = "build/mdu_eco"

[files]
synth = "build/eco/synth/mdu.v"
def = "$build/final.def"
gds = "$build/final.gds"
