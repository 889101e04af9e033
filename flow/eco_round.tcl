# ==============================================================================
# eco_round.tcl : last repair on the extraction of the rerouted layout
# ==============================================================================

# eco.tcl repairs on the extraction of the layout before its own rerouting,
# and the rerouting moves the nets that it touches and the coupling of their
# neighbours (R12: +0.18 ns setup by its timer, +0.010 ns at sign-off). This
# round times eco.tcl's result on its own extraction with sign-off's set-up
# (eco_timing.tcl), repairs what misses the margins, and routes the changed
# nets again into 5_5_round.odb. That result is extracted and timed once more
# by eco_report.tcl, and eco_choose.py keeps it as the routed database only
# where its worst slack is no worse than this round's start.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

set block [ord::get_db_block]
# The sizing repair below aims at 0.12 ns of setup slack, release 2.0's
# +0.115 ns rounded up. At 0.03 ns it left R28's two worst endpoints, the
# enables of a bank controller payload entry's clock gate clones, at +0.083
# ns at sign-off after the clock-side repair, their data paths still
# running through two sg13g2_buf_1 fanout buffers of about 1.0 ns each with
# slews of 0.9 to 1.2 ns. The same round at 0.12 ns on a copy of R28's
# layout resized three cells up and gave +0.130 ns after its rerouting by
# the stage's own extraction, hold unchanged at +0.057 ns (run records,
# record 2.38).
set setup_margin 0.12
set hold_margin  0.03

array set ::master_before {}
foreach inst [$block getInsts] {
    set ::master_before([$inst getName]) [[$inst getMaster] getName]
}

# Fill cells out, decap cells kept, as in eco.tcl. Incremental global routing
# starts ahead of the parasitics, as there, or the repair stops with EST-0104.
set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Timing on the extraction
# ------------------------------------------------------------------------------

set ::env(ECO_ODB) 5_4_eco.odb
source [file join [file dirname [info script]] eco_timing.tcl]

# eco_timing.tcl prints the worst setup at the slow corner and the worst
# hold at the fast one, which the log keeps as this round's start

# ------------------------------------------------------------------------------
# Clock-side repair
# ------------------------------------------------------------------------------

# The endpoints under 0.10 ns of setup slack have their clocks moved first by
# resizing tree cells on either side of the path (eco_skew.tcl), since R23's
# worst path missed through the skew that the balance left and sizing its
# data path in this round gained 7 ps (run records, section 2.32)
source [file join [file dirname [info script]] eco_skew.tcl]

# Each resize leaves its nets marked for a new estimate, which the repairs
# refuse (EST-0104). The nets and pins are unchanged, so the estimate and the
# extraction are read again, as eco.tcl does after its balance.
estimate_parasitics -placement
eco_read_parasitics $stem $eco_corners

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# No repair_design here. On R12's final layout, whose electrical check
# passed at sign-off, it found 22 slew, 8 fanout and 15 capacitance
# violations, and on trial R13's layout its buffers on a merge slot clock
# gate's enable net took the worst setup from -0.004 ns to -0.145 ns (run
# records, sections 2.23 and 2.24). eco.tcl has run it on these nets, and
# sign-off judges slew, capacitance and fanout on the final database.
set_dont_use $::env(DONT_USE_CELLS)

# Sizing and pin swaps only. Rebuffering builds its trees from global routes,
# which a database routed incrementally lacks for some nets: on trial R14's
# layout it stopped with RSZ-0074 (a route to one pin of two).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal \
    -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min
source [file join [file dirname [info script]] sram_antenna.tcl]

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::master_before($name)] || $::master_before($name) ne [[$inst getMaster] getName]} {
        incr changed
    }
}
puts "eco_round.tcl: $changed new or resized cells"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set ::env(ECO_OUTPUT) 5_5_round
if {$changed > 0} {
    source [file join [file dirname [info script]] eco_reroute.tcl]
} else {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
    orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
}
