# ==============================================================================
# eco_extract.tcl : per-corner parasitics of a routed database
# ==============================================================================

# Extraction leaves its own marks in the database, so it runs in a session
# of its own, which writes the SPEF files and the wire list and nothing else.
# ECO_ODB and ECO_SDC name the database and its SDC in RESULTS_DIR.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) $::env(ECO_SDC)

set stem [file join $::env(RESULTS_DIR) [file rootname $::env(ECO_ODB)]]

# ------------------------------------------------------------------------------
# Wire list
# ------------------------------------------------------------------------------

# eco_timing.tcl reads these SPEF files only on a database whose every net
# has the wires listed here, each net by its wire data's length and hash.
set wires [open ${stem}_wires.txt w]
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set length [$wire length]
    set hash 0
    for {set i 0} {$i < $length} {incr i} {
        set hash [expr {($hash * 31 + [$wire getData $i]) % 2147483647}]
    }
    puts $wires "[$net getName] $length $hash"
}
close $wires

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_nominal.spef

# Each corner's file is the nominal extraction with its capacitance unit
# scaled, 1.12 pF for slow and 0.88 pF for fast, as sign-off's files are
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef ${stem}_${corner}.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" ${stem}_nominal.spef > $spef
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF" $spef}]} {
        error "eco_extract.tcl: $spef has no C_UNIT of $scale"
    }
}
file delete ${stem}_nominal.spef
