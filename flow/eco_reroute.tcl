# ==============================================================================
# eco_reroute.tcl : legalise, reroute and fill after a repair on a routed database
# ==============================================================================

# Sourced by eco.tcl and eco_round.tcl with the masters before the repair in
# ::master_before and the routed database open, fill cells removed and
# incremental global routing started. ECO_OUTPUT names the database written.
set block [ord::get_db_block]

# New and resized cells are legalised around the others
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::master_before($name)] || $::master_before($name) ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco_reroute.tcl: [llength $changed] new or resized cells"

# Every net on a changed cell is routed again. A resized cell that did not
# move leaves its nets unmarked for incremental global routing, so each pin
# is taken off its net and put back, which marks the net.
set touched 0
foreach inst $changed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $pin disconnect
        $pin connect $net
        incr touched
    }
}
puts "eco_reroute.tcl: $touched pins of changed cells, their nets routed again"

# The router reaches the off-grid SRAM pins with short diagonal jogs, which it
# cannot read back (DRT-1010). Every net on an SRAM pin is therefore routed
# again as well. Taking a pin off its net and putting it back marks the net
# for incremental global routing.
set sram_nets 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $pin disconnect
        $pin connect $net
        incr sram_nets
    }
}
puts "eco_reroute.tcl: $sram_nets SRAM pin nets to be routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Detailed routing, antennas and fill
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Antenna repair inserts diodes and takes the wires off the nets it changes
# and off the nets of cells that the diodes push aside. Those nets are routed
# again after each round, and the routed wires are checked before the next.
# repair_antennas returned true after it had found no violation ("Found 0
# antenna violations"), so a loop on it ran all three rounds, each a full
# routing pass, on every layout of release 1.0.
set antenna_rounds 0
while {$antenna_rounds < 3 && [check_antennas] > 0} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
puts "eco_reroute.tcl: $antenna_rounds rounds of antenna repair"

# Nets left without wires
proc rigel_unrouted {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins >= 2 && [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

set missing [rigel_unrouted $block]
if {[llength $missing] > 0} {
    error "eco_reroute.tcl: [llength $missing] nets still without wires, first [[lindex $missing 0] getName]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
