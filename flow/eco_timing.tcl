# ==============================================================================
# eco_timing.tcl : sign-off's timing set-up for repairs on a routed database
# ==============================================================================

# Sourced after load_design and before any edit of the database. ECO_ODB
# names the database that load_design read, which eco_extract.tcl has
# extracted beforehand in a session of its own. The figures hold for the
# wires as loaded: rerouting after a repair moves every net that it touches
# and the coupling of their neighbours, so a routed result is extracted and
# timed again in a new session (run records, section 2.22).

set block [ord::get_db_block]
set stem  [file join $::env(RESULTS_DIR) [file rootname $::env(ECO_ODB)]]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# load_design reads each corner's Liberty files into a scene of its own, as
# sign-off reads them in one session a corner
set eco_corners {slow fast}
if {![info exists ::env(CORNERS)] || $::env(CORNERS) ne $eco_corners} {
    error "eco_timing.tcl: CORNERS must be \"$eco_corners\""
}
foreach corner $eco_corners {
    if {[lsearch -exact [sta::scenes] $corner] < 0} {
        error "eco_timing.tcl: no scene $corner after load_design"
    }
}

# ------------------------------------------------------------------------------
# Parasitics of these wires
# ------------------------------------------------------------------------------

# Every routed net must have the wire that was extracted, and no other net
# may have had one
set wire_list ${stem}_wires.txt
if {![file isfile $wire_list]} {
    error "eco_timing.tcl: no wire list $wire_list; run eco_extract.tcl on $::env(ECO_ODB) first"
}
array unset extracted
set file [open $wire_list]
while {[gets $file line] >= 0} {
    lassign [split $line " "] name length hash
    set extracted($name) [list $length $hash]
}
close $file

set differ {}
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[info exists extracted($name)]} {
            lappend differ $name
            unset extracted($name)
        }
        continue
    }
    set length [$wire length]
    set hash 0
    for {set i 0} {$i < $length} {incr i} {
        set hash [expr {($hash * 31 + [$wire getData $i]) % 2147483647}]
    }
    if {![info exists extracted($name)] || $extracted($name) ne [list $length $hash]} {
        lappend differ $name
    }
    unset -nocomplain extracted($name)
}
lappend differ {*}[array names extracted]
if {[llength $differ] > 0} {
    error "eco_timing.tcl: [llength $differ] nets have wires other than those in $wire_list, first [lrange $differ 0 4]"
}

# Nets that the repairs make or change get a placement estimate again, where
# with the SPEF alone they would have no wire at all
proc eco_read_parasitics {stem corners} {
    foreach corner $corners {
        read_spef -corner $corner ${stem}_${corner}.spef
    }
}
estimate_parasitics -placement
eco_read_parasitics $stem $eco_corners

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port delays count from the register nearest the tree's mean arrival,
# so the SDC is read once the extraction is in. Read before it, as eco.tcl
# does, the port budgets on R12's layout were up to 19 ps off sign-off's.
set ::clock_tree_built 1
source $::env(RIGEL_SDC)
set_propagated_clock [all_clocks]

# On-chip variation is the timer's default, and is set all the same: in
# single analysis R12's worst setup path read +0.162 ns, not +0.010 ns
set_operating_conditions -analysis_type on_chip_variation

# The SDC's arrival queries leave reduced net models that its later loads
# and drivers do not reach, so the extraction is read again, as sign-off does
eco_read_parasitics $stem $eco_corners

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

foreach {corner side check} {slow max setup fast min hold} {
    set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        error "eco_timing.tcl: no $check check at the $corner corner"
    }
    puts [format "eco_timing.tcl: %s %s %+.3f ns, %s to %s" $corner $check [expr {[$worst slack] * 1e9}] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
