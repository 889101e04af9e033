# ==============================================================================
# post_cts.tcl : fanout of the trees, then repair
# ==============================================================================

# Tree nodes over the fanout limit
# Liberty's fanout limit of 8 binds the clock nets too. The tree is never
# edited after timing repair, so a node over the limit stops the flow here.
set over {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "clkbuf_*" [$inst getName]] && $master ne "sg13g2_slgcp_1"} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set loads [expr {[llength [[$pin getNet] getITerms]] - 1}]
            if {$loads > 8} {
                lappend over "[$inst getName] ($loads)"
            }
        }
    }
}
if {[llength $over] > 0} {
    error "post_cts.tcl: [llength $over] clock tree nodes over 8 loads: [lrange $over 0 9]"
}

# ------------------------------------------------------------------------------
# Constraints on the built tree, then repair
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which exists
# only once the tree is built.
set ::clock_tree_built 1
source $::env(RIGEL_SDC)

# The clock-gate clones of pre_cts.tcl put up to eight GATE pins on the
# enable net of a gate whose driver was sized for one. On revision 2.0 a
# sg13g2_nor4_1 then drove 0.24 pF with a 6.3 ns slew and missed the gate's
# setup by 2.0 ns, so the nets are repaired ahead of the timing repair,
# with the flow's slew and capacitance margins (repair.mk).
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
