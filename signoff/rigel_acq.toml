# ==============================================================================
# rigel_acq.toml : sign-off configuration of the flat block
# ==============================================================================

include = "signoff/rigel_acq.limits.toml"
design  = "design.json"
patience = 4

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/results/ihp-sg13g2/rigel_acq/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/rigel_acq/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/rigel_acq/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rigel_acq.sdc"]
vars = { SIGNOFF_MODE_NAME = "func" }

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
