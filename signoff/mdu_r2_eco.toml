# Sign-off of the mode decision unit, second revision, Release 1.1
# The fixed-quantizer change made in the metal layers of the routed base of signoff/mdu_r2.toml.
include = ["signoff/mdu_r2.limits.toml", "signoff/mdu_common.toml", "signoff/mdu_r2.power.toml"]
design = "eco/design.json"

[vars]
build = "build/mdu_r2_eco"

[files]
synth = "build/eco/synth/mdu.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The change touches the metal layers alone
[frozen]
start = "build/mdu_r2/final.def"
keep = ["ports", "base_layers", "pins", "outline"]
reason = "Release 1.1 is made on the signed-off base by rewiring its spare cells, reserved chains and revision ties from mcon up; every layer up to li1 and every cell stay as they are."

