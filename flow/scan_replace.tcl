# ==============================================================================
# scan_replace.tcl : mux-D scan flops in place of the plain ones
# ==============================================================================

# On this kit scan_replace crashes once the power grid exists, so the flops are
# swapped here, before it. scan_stitch.tcl joins the chains after placement.
set_dft_config -max_chains 12 -clock_mixing no_mix
scan_replace
