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


# Faults of the project's own checks, planted in copies of built files
[[fault]]
name = "spare_kit_short"
build = "tclsh tests/cases/faults/plant.tcl drop_file_muxes build/mdu_r2/6_detail_place.def"
command = "make -o build/mdu_r2/6_detail_place.odb check-floorplan REVISION=r2 FLOW_OUT=build/mdu_r2"
says = "FAIL, 1 misses"
needs = ["build/mdu_r2/6_detail_place.def", "build/mdu_r2/1_floorplan.def"]
release = true
