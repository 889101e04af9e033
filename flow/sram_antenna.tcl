# ==============================================================================
# sram_antenna.tcl : antenna diodes on the SRAM pin nets
# ==============================================================================

# The kit's SRAM abstract gives each input pin a gate area, which the
# router's antenna repair and sign-off's antenna check read; the nets across
# the SRAM's edge are protected by design all the same, and not left to
# repair. Every net on an SRAM input pin gets a diode just outside the halo
# in front of the pin, and every gate that an SRAM output drives gets a
# diode next to it.
# A net that already has a diode at that end keeps it, so the script can run
# again after a repair that split such a net.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set diode_master [$db findMaster sg13g2_antennanp]
set halo_gap     [expr {int(41 * $dbu)}]
set diode_reach  [expr {int(60 * $dbu)}]

proc rigel_diode_near {net x y reach} {
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        lassign [$inst getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

set ::rigel_diode_count 0
set input_diodes 0
set gate_diodes  0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set sram_box [$sram getBBox]
    set sram_mid [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]

    foreach pin [$sram getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set box   [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Diode places: in front of an input pin, or beside each driven gate
        set places {}
        if {[$pin isInputSignal]} {
            if {$pin_y > $sram_mid} {
                set y [expr {[$sram_box yMax] + $halo_gap}]
            } else {
                set y [expr {[$sram_box yMin] - $halo_gap}]
            }
            lappend places [list $pin_x $y input]
        } else {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $sram} {
                    continue
                }
                if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                    continue
                }
                lappend places [list {*}[[$load getInst] getLocation] gate]
            }
        }

        foreach place $places {
            lassign $place x y kind
            if {[rigel_diode_near $net $x $y $diode_reach]} {
                continue
            }
            while {[$block findInst "sram_diode_$::rigel_diode_count"] ne "NULL"} {
                incr ::rigel_diode_count
            }
            set diode [odb::dbInst_create $block $diode_master "sram_diode_$::rigel_diode_count"]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr ::rigel_diode_count
            if {$kind eq "input"} {
                incr input_diodes
            } else {
                incr gate_diodes
            }
        }
    }
}

puts "sram_antenna.tcl: $input_diodes diodes at SRAM input pins, $gate_diodes at gates driven by SRAM outputs"
