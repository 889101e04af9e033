# ==============================================================================
# rigel_acq.toml : sign-off configuration of the flat block
# ==============================================================================

include = ["signoff/rigel_acq.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

# The flow's build folder; a recorded run elsewhere is judged with
# -D flow=build/OTHER
[vars]
flow = "build/flow"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "$flow/results/ihp-sg13g2/rigel_acq/base/1_2_yosys.v"
odb   = "$flow/results/ihp-sg13g2/rigel_acq/base/6_final.odb"
gds   = "$flow/results/ihp-sg13g2/rigel_acq/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's main rule decks. The extra rule decks are left out, as at a
# release of a block of over 10,000 cells: on this 6.3 mm2 die they had not
# finished after 97 minutes (run records, R6).
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rigel_acq.sdc"]
vars = { SIGNOFF_MODE_NAME = "func" }

# Shift holds test_mode only. scan_en is timed from its port, so the capture
# paths are timed here at the tester period as well. The SDC's capture mode
# (scan_en at 0) is not listed, because the specification's clock and port
# limits name func and shift only. make capture-hold times its hold.
[[mode]]
name = "shift"
sdc  = ["constraints/rigel_acq.sdc"]
vars = { SIGNOFF_MODE_NAME = "shift" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# ------------------------------------------------------------------------------
# Macro pins
# ------------------------------------------------------------------------------

# The kit's SRAM views state the A_DOUT load limit as 6.4e-14 in a library
# whose capacitance unit is the picofarad, a limit that no net meets. The SDC
# sets 0.064 pF on these pins instead, the top of the pins' own tables.
[[timing.macro_pin]]
name   = ["u_bank_ctrl.bank*.interface_unit.memory.macro/A_DOUT*"]
reason = "the kit's Liberty gives the A_DOUT load limit in farads within a picofarad library"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_lane_fifo.read_gray", "g_lane[*].u_lane_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, two stages into the other clock"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_lane_fifo.g_entry[*].entry_data"]
to     = ["g_lane[*].u_chan_fe.pair_data"]
reason = "FIFO words, read only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["lane*_rst_n"]
to     = ["g_lane[*].u_lane_rst_sync.sync_stage1", "g_lane[*].u_lane_rst_sync.sync_stage2"]
reason = "lane reset, asserted at once and released through two lane-clock stages"

[[crossing]]
scheme = "reset"
from   = ["lane*_rst_n"]
to     = ["g_lane[*].u_lane_clear_sync.sync_stage1"]
reason = "lane reset taken into the core as a level through two core-clock stages, to clear the lane's core logic"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["g_lane[*].u_lane_core_rst_sync.sync_stage1", "g_lane[*].u_lane_core_rst_sync.sync_stage2", "u_core_rst_sync.sync_stage1", "u_core_rst_sync.sync_stage2"]
reason = "core reset, asserted at once and released through two stages in the core clock and in each lane clock"

# Reset-domain crossing of each lane. The FIFO write pointers take only the
# core reset, so the lane reset stops the writes through pair_valid, a
# lane-clock flop without asynchronous reset. In func it takes the lane
# reset synchronizer's output at an edge, a path within the lane clock that
# is no clock-domain crossing, and every pointer flop sees the enable fall
# at the same edge. In shift the bypassed reset port reaches it directly.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["lane*_rst_n"]
to     = ["g_lane[*].u_lane_rx.pair_valid"]
reason = "lane reset into the FIFO write enable through one lane-clock flop, so that writes stop at a lane clock edge; in shift the tester holds the reset static"

# In shift, test_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "lane*_rst_n"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds every reset static through shift and capture"
