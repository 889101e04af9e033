# ==============================================================================
# post_place.tcl : setup repair on the placed design
# ==============================================================================

# The stock flow repairs setup only after the tree. A first pass here takes the
# worst fifth of the failing endpoints, which leaves the tree and its repair a
# design that is close to met.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -skip_last_gasp
detailed_placement
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_tns
