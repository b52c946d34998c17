# Sign-off of the mode decision unit, first revision
include = ["signoff/mdu.limits.toml", "signoff/mdu_common.toml", "signoff/mdu.power.toml"]
design = "design.json"

[vars]
build = "build/mdu"

[files]
synth = "$build/synth/mdu.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Faults of the project's own checks
# Each plants one bad input in the built files of a copy and runs the check that must catch it.
# The make calls name the layout files that they read as old, so that nothing is rebuilt.
[[fault]]
name = "memory_turned"
build = "tclsh tests/cases/faults/plant.tcl turn_macro build/mdu/6_detail_place.def"
command = "make -o build/mdu/6_detail_place.odb check-floorplan"
says = "FAIL, 1 misses"
needs = ["build/mdu/6_detail_place.def", "build/mdu/1_floorplan.def", "build/mdu/spare_anchors.txt"]
release = true

[[fault]]
name = "kept_pin_moved"
build = "tclsh tests/cases/faults/plant.tcl move_pin build/mdu_r2/final.def"
command = "make compare-pins PINS_FIRST=build/mdu/final.def PINS_SECOND=build/mdu_r2/final.def"
says = "dec_valid differs"
needs = ["build/mdu/final.def", "build/mdu_r2/final.def"]
release = true

[[fault]]
name = "outline_shrunk"
build = "tclsh tests/cases/faults/plant.tcl shrink_outline build/mdu/final.def"
command = "make -o build/mdu/final.def check-utilization"
says = "FAIL, 1 misses"
needs = ["build/mdu/final.def", "build/mdu/1_floorplan.def"]
release = true

[[fault]]
name = "leaf_clock_buffer_shrunk"
build = "tclsh tests/cases/faults/plant.tcl shrink_leaf_buffer build/mdu/final.def"
command = "make -o build/mdu/final.def -o build/mdu/12_eco_slow.spef -o build/mdu/12_eco_fast.spef check-clocks"
says = "check: FAIL"
needs = ["build/mdu/final.def", "build/mdu/12_eco_slow.spef", "build/mdu/12_eco_fast.spef"]
release = true

[[fault]]
name = "spare_kit_short"
build = "tclsh tests/cases/faults/plant.tcl drop_file_muxes build/mdu/6_detail_place.def"
command = "make -o build/mdu/6_detail_place.odb check-floorplan"
says = "FAIL, 1 misses"
needs = ["build/mdu/6_detail_place.def", "build/mdu/1_floorplan.def", "build/mdu/spare_anchors.txt"]
release = true

[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/cases/faults/plant.tcl cut_chain build/mdu/final.v"
command = "make scan-sim SCAN_NETLIST=build/mdu/final.v"
says = "SCAN FAIL"
needs = ["build/mdu/final.v"]
release = true

[[fault]]
name = "model_arc_shifted"
build = "tclsh tests/cases/faults/plant.tcl shift_arc build/mdu/views/mdu_ss_100C_1v60.lib"
command = "make check-views"
says = "MISS dec_valid clock_to_output_max"
needs = [
    "build/mdu/final.def", "build/mdu/views/mdu.lef",
    "build/mdu/views/mdu_ss_100C_1v60.lib", "build/mdu/views/mdu_tt_025C_1v80.lib", "build/mdu/views/mdu_ff_n40C_1v95.lib",
    "build/mdu/views/mdu_slow.spef", "build/mdu/views/mdu_typical.spef", "build/mdu/views/mdu_fast.spef",
]
release = true
