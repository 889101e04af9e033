# ==============================================================================
# backend.mk : clock tree, routing and finishing settings for rigel_acq
# ==============================================================================

# Repair margins, which placement reads too
include $(FLOW_DIR)/repair.mk

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The core tree is built by pre_cts.tcl from the sinks up, with the SRAM clock
# pins among its sinks and clock gates cloned to at most 16 registers each.
# The tree builder is told to skip its nets and builds the lane trees.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# Liberty's fanout limit of 8 binds the lane trees too, so leaf clusters hold
# at most 8 sinks
export CTS_ARGS = -sink_clustering_enable \
                  -sink_clustering_size 8 \
                  -sink_clustering_max_diameter 60 \
                  -distance_between_buffers 900 \
                  -repair_clock_nets

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------

# Port delays follow the built tree, so the SDC is read again after it and
# timing is repaired in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT   = 100

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/pre_detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_REPORT_METRICS          = 1

# Decap cells go in ahead of detailed routing (pre_detail_route.tcl); as fill
# after it they break M1.b next to routed wires
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
