# Netlist of the block with supply pins

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $out_dir/final.odb

# Keep every cell, taps, fill, decaps and diodes included, for the chip's LVS
write_verilog -include_pwr_gnd $::env(VIEW_FILE)
