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

# The change touches the metal layers alone
[frozen]
start = "build/mdu/final.def"
keep = ["ports", "base_layers", "pins", "outline"]
reason = "Release 1.1 is made on the signed-off base by rewiring its spare cells, reserved chains and revision ties from mcon up; every layer up to li1 and every cell stay as they are."

# Faults of the project's own checks, planted in the changed layout's built files
# The make calls name the layout files that they read as old, so that nothing is rebuilt.
[[fault]]
name = "memory_turned"
build = "tclsh tests/cases/faults/plant.tcl turn_macro $build/final.def"
command = "make -o $build/final.def check-floorplan-final CHANGE=1 REVISION=r1 CHANGE_BASE=build/mdu FLOW_OUT=$build"
says = "FAIL, 1 misses"
needs = ["$build/final.def", "$build/1_floorplan.def"]
release = true

[[fault]]
name = "spare_kit_short"
build = "tclsh tests/cases/faults/plant.tcl drop_file_muxes build/mdu/6_detail_place.def"
command = "make -o build/mdu/6_detail_place.odb check-floorplan REVISION=r1 FLOW_OUT=build/mdu"
says = "FAIL, 1 misses"
needs = ["build/mdu/6_detail_place.def", "build/mdu/1_floorplan.def"]
release = true

[[fault]]
name = "kept_pin_moved"
build = "tclsh tests/cases/faults/plant.tcl move_pin build/mdu_r2_eco/final.def"
command = "make compare-pins PINS_FIRST=build/mdu_eco/final.def PINS_SECOND=build/mdu_r2_eco/final.def"
says = "dec_valid differs"
needs = ["build/mdu_eco/final.def", "build/mdu_r2_eco/final.def"]
release = true

[[fault]]
name = "outline_shrunk"
build = "tclsh tests/cases/faults/plant.tcl shrink_outline $build/final.def"
command = "make -o $build/final.def check-utilization CHANGE=1 REVISION=r1 CHANGE_BASE=build/mdu FLOW_OUT=$build"
says = "FAIL, 1 misses"
needs = ["$build/final.def", "$build/1_floorplan.def"]
release = true

[[fault]]
name = "leaf_clock_buffer_shrunk"
build = "tclsh tests/cases/faults/plant.tcl shrink_leaf_buffer $build/final.def"
command = "make -o $build/final.def -o $build/13_change_slow.spef -o $build/13_change_fast.spef check-clocks CHANGE=1 REVISION=r1 CHANGE_BASE=build/mdu FLOW_OUT=$build"
says = "check: FAIL"
needs = ["$build/final.def", "$build/13_change_slow.spef", "$build/13_change_fast.spef"]
release = true

[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/cases/faults/plant.tcl cut_chain $build/final.v"
command = "make scan-sim SCAN_NETLIST=$build/final.v SCAN_CHAINS=$build/scan_chains.txt"
says = "SCAN FAIL"
needs = ["$build/final.v", "$build/scan_chains.txt"]
release = true

[[fault]]
name = "model_arc_shifted"
build = "tclsh tests/cases/faults/plant.tcl shift_arc $build/views/mdu_ss_100C_1v60.lib"
command = "make check-views CHANGE=1 REVISION=r1 CHANGE_BASE=build/mdu FLOW_OUT=$build"
says = "MISS dec_valid clock_to_output_max"
needs = [
    "$build/final.def", "$build/views/mdu.lef",
    "$build/views/mdu_ss_100C_1v60.lib", "$build/views/mdu_tt_025C_1v80.lib", "$build/views/mdu_ff_n40C_1v95.lib",
    "$build/views/mdu_slow.spef", "$build/views/mdu_typical.spef", "$build/views/mdu_fast.spef",
]
release = true
