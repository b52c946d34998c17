# Synthesis of the mode decision unit

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, then the memories
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Read the wires and sizes of the process
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Keep every register of the RTL under its own name, storing its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Keep the clock gates that the RTL places, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Keep the tie cells of the revision bits, so that a metal change can flip each one
set ties [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__conb*"]
puts "synthesis: [llength $ties] tie cells kept"
if {[llength $ties]} {
    set_dont_touch $ties
}

# Build and write
synthesize -stages $out/stages
write_netlist $out/$::env(TOP).v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
write_cell_counts -netlist $out/$::env(TOP).v -top $::env(TOP) $out/cell_counts.txt
report_checks -path_count 20 > $out/paths.rpt
puts "synthesis: netlist $out/$::env(TOP).v"
