# ==============================================================================
# eco.tcl : timing and electrical repair on the routed database
# ==============================================================================

# The flow repairs on global-route parasitics. Extracted from the routed
# layout, the SRAM input hold paths, a few long setup paths and some SRAM
# output nets came out worse, so they are repaired here on the layout's own
# extraction and routed again incrementally. Only new and resized cells move.
# The core clock tree is balanced first on the same extraction, by resizing
# its buffers (core_clock_eco.tcl), so that the repairs see its final
# arrivals.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Incremental edit
# ------------------------------------------------------------------------------

# Masters before the repair, so that unchanged cells can be held in place
array set ::master_before {}
foreach inst [$block getInsts] {
    set ::master_before([$inst getName]) [[$inst getMaster] getName]
}

# Fill cells out, decap cells kept: both are spacers to remove_fillers, and
# decap cells placed after detailed routing break M1.b
set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental

# Ports without a buffer
# The scan stitch ties some scan inputs straight to their first flop, and the
# last flop of a chain straight to its scan output, after the flow has
# buffered the ports. Each input port whose net reaches a cell other than a
# buffer, and each output port driven by a cell other than a buffer, gets a
# buffer of its own next to the pin.
set db   [ord::get_db]
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc rigel_near_pin {port core dbu} {
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inset [expr {int(15 * $dbu)}]
    set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset))}]
    set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset))}]
    return [list $x $y]
}
set port_buffers 0
foreach port [$block getBTerms] {
    set direction [$port getIoType]
    if {$direction ni {INPUT OUTPUT} || [$port getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        continue
    }
    set bare 0
    foreach pin [$net getITerms] {
        set buffer_cell [string match "sg13g2_buf_*" [[[$pin getInst] getMaster] getName]]
        if {$direction eq "INPUT" && !$buffer_cell} {
            set bare 1
        }
        if {$direction eq "OUTPUT" && [$pin isOutputSignal] && !$buffer_cell} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    # Bus brackets in a new name would need escapes in the netlist and SPEF
    set stem   [string map {[ _ ] _} [$port getName]]
    set kind   [expr {$direction eq "INPUT" ? "input" : "output"}]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco_${kind}_${stem}"]
    set inner  [odb::dbNet_create $block "eco_${kind}_net_${stem}"]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $inner
    }
    if {$direction eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    $buffer setLocation {*}[rigel_near_pin $port $core $dbu]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "eco.tcl: $port_buffers ports buffered"

# ------------------------------------------------------------------------------
# Parasitics of the routed layout
# ------------------------------------------------------------------------------

# Sign-off reads the kit's nominal extraction with its capacitance unit at
# 1.12 pF for the slow corner and 0.88 pF for the fast one, so each corner
# here reads such a copy of extract.tcl's SPEF. On R8's final layout with
# sign-off's own SPEF this timer gave sign-off's slack to the picosecond.
# Every net first gets a placement estimate, which the SPEF then replaces:
# the nets that the repairs create or change are estimated again from
# placement, where with the SPEF alone they had no wire at all and the
# repairs judged them 0.5 ns too fast (R8 in the run records). The estimate
# comes after incremental global routing has started and after the port
# buffers, which are made in the database directly: otherwise repair_design
# stops with EST-0104 (inconsistent parasitics state).
set spef $::env(RESULTS_DIR)/5_3_fillcell.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(RESULTS_DIR)/5_3_fillcell_${corner}.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF" $scaled}]} {
        error "eco.tcl: $scaled has no C_UNIT of $scale"
    }
}
proc rigel_read_parasitics {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell_${corner}.spef
    }
}
rigel_read_parasitics

# The port delays count from the register nearest the tree's mean arrival,
# so the SDC is read once the extraction is in, and the extraction again
# after it, since the SDC's queries leave reduced net models behind. Read
# before the extraction, the port budgets on R12's layout came out up to
# 19 ps off sign-off's (run records, section 2.22).
set ::clock_tree_built 1
source $::env(RIGEL_SDC)
set_propagated_clock [all_clocks]
rigel_read_parasitics

report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Core clock balance
# ------------------------------------------------------------------------------

# The core tree is balanced on this extraction before the repairs, so that
# they see the final clock arrivals (core_clock_eco.tcl)
source [file join [file dirname [info script]] core_clock_eco.tcl]

# Each resize leaves its nets marked for a new estimate, which repair_design
# refuses (EST-0104). The nets and pins are unchanged, so the estimate and the
# extraction are read again, which gives every net its extracted parasitics
# as before (on R10's layout the arrivals read the same to the femtosecond).
rigel_read_parasitics
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Antenna diodes added after this repair load their nets further, so slew
# keeps half its limit in reserve; the SRAM output pins, whose nets are
# routed again below, keep 30% of their capacitance limit.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 50 -cap_margin 30
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.08 -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min


# SRAM pin nets that the repair split get their diode again
source [file join [file dirname [info script]] sram_antenna.tcl]

# New and resized cells are legalised, and their nets and the SRAM pin nets
# routed again (eco_reroute.tcl)
set ::env(ECO_OUTPUT) 5_4_eco
source [file join [file dirname [info script]] eco_reroute.tcl]
