# Router options beyond OpenROAD's, by layout stage

# Bound the skew, which the tree builder would otherwise spend on timing, and keep the
# register clock edges sharp for the clock slew limit at the typical corner.
set ::tool_options(clock_tree) {-max_skew 0.15 -max_slew 0.25}
