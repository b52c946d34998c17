# Antenna check of a routed DEF as sign-off reads it

# Read the layout from its DEF with the same views as sign-off
# The router's own check pools a memory pin's gate with the other gates and diffusion on its
# net, where this reading judges the memory pin by its own gate area alone.
read_lef $::env(ANTENNA_TECH_LEF)
read_lef $::env(ANTENNA_CELL_LEF)
foreach lef $::env(ANTENNA_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)

set nets [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna check: $nets nets over the rule"
