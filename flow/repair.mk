# ==============================================================================
# repair.mk : repair margins of rigel_acq, read from placement on
# ==============================================================================

# Slew and capacitance margins for every repair_design of the flow, the same
# as the ECO stage's (eco.tcl): the limits become 1.25 ns of slew and 70% of
# each pin's capacitance limit. On trial R15 a sg13g2_o21ai_1 drove 697 um
# of the bank controller's write data with 0.193 pF and a 2.86 ns slew on
# the routed extraction, where placement and global routing estimated the
# net below the kit's 2.5 ns limit and left it; the ECO stage then inserted
# 381 buffers for these margins on the routed layout, where each costs an
# incremental reroute and slack (run records, 2.25 and 2.26).
export SLEW_MARGIN = 50
export CAP_MARGIN  = 30

# Setup margin of the timing repairs after the tree and at global routing.
# Routed extraction read the merge unit's endpoints 0.22 ns worse than the
# global-route estimate at the median (record 2.25).
export SETUP_SLACK_MARGIN = 0.1
