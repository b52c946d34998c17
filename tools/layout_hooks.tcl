# Router options beyond OpenROAD's, by layout stage

# Bound the skew, which the tree builder would otherwise spend on timing, and keep the
# register clock edges sharp for the clock slew limit at the typical corner (150 ps). The tree is
# judged at the slow corner, whose slews on the leaf nets are 1.6 times the typical ones: an aim
# of 0.25 ns left a leaf of 14 registers at 162 ps typical (run 19), 0.21 ns aims at 131 ps.
set ::tool_options(clock_tree) {-max_skew 0.15 -max_slew 0.21}
