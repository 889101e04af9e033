# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location, one clock each
# ==============================================================================

package require json::write

namespace eval scan_stitch {
    variable lane_chains 4
    variable core_chains 8
    variable strip_height 25.0
    variable domains {}
}

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc scan_stitch::driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# Clock port and edge that reach a flop's clock pin, through buffers,
# inverters and clock gates
proc scan_stitch::clock_source {net} {
    variable domains
    set key [$net getName]
    if {[dict exists $domains $key]} { return [dict get $domains $key] }
    lassign [driver $net] kind what
    if {$kind eq "port"} {
        set found [list $what rise]
    } elseif {$kind eq "pin"} {
        set inst   [$what getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            lassign [clock_source [[$inst findITerm A] getNet]] port edge
            set found [list $port [expr {$edge eq "rise" ? "fall" : "rise"}]]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set found [clock_source [[$inst findITerm A] getNet]]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set found [clock_source [[$inst findITerm CLK] getNet]]
        } else {
            error "scan_stitch: clock of net $key comes from [$inst getName] ($master)"
        }
    } else {
        error "scan_stitch: clock net $key has no driver"
    }
    dict set domains $key $found
    return $found
}

# The net that an input port drives, past the port buffer if there is one
proc scan_stitch::port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# Cut an output port from its tie cell and drive it from a net. A port buffer,
# if there is one, is kept and fed from the net.
proc scan_stitch::drive_output {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    set sink $bterm
    if {$old ne "NULL"} {
        lassign [driver $old] kind what
        if {$kind eq "pin"} {
            set inst [$what getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set sink [$inst findITerm A]
                set old [$sink getNet]
                lassign [driver $old] kind what
            }
        }
        $sink disconnect
        if {$kind eq "pin" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set tie [$what getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
        }
    }
    $sink connect $net
}

proc scan_stitch::q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# A flop that takes an asynchronous signal, a synchronizer's first stage or
# the lane FIFO write enable, must not drive a scan output
proc scan_stitch::may_end {inst} {
    set name [$inst getName]
    return [expr {![string match -nocase *sync* $name] && ![string match *pair_valid* $name]}]
}

# ------------------------------------------------------------------------------
# Ordering by location
# ------------------------------------------------------------------------------

proc scan_stitch::location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Boustrophedon order over horizontal strips
proc scan_stitch::snake {insts} {
    variable strip_height
    set strip [expr {round($strip_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc scan_stitch::finish_order {insts} {
    for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
        if {[may_end [lindex $insts $index]]} {
            set last [lindex $insts $index]
            return [concat [lreplace $insts $index $index] [list $last]]
        }
    }
    error "scan_stitch: a chain has no flop that may end it"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

proc scan_stitch::run {} {
    variable lane_chains
    variable core_chains
    set block [ord::get_db_block]

    # Scan flops by clock domain, falling-edge flops kept apart
    set by_domain {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        lassign [clock_source [[$inst findITerm CLK] getNet]] port edge
        dict lappend by_domain "$port $edge" $inst
    }

    set chains {}
    for {set lane 0} {$lane < $lane_chains} {incr lane} {
        set port lane${lane}_clk
        set falling [expr {[dict exists $by_domain "$port fall"] ? [dict get $by_domain "$port fall"] : {}}]
        set rising  [expr {[dict exists $by_domain "$port rise"] ? [dict get $by_domain "$port rise"] : {}}]
        # A rising-edge flop takes scan_in, so that the input has a whole cycle
        # from its launch edge. The falling-edge flops follow it, and the first
        # of them holds the same bit as that flop after each cycle.
        set rising [snake $rising]
        if {![llength $rising]} { error "scan_stitch: $port clocks no rising-edge flop" }
        set order [concat [lrange $rising 0 0] [snake $falling] [finish_order [lrange $rising 1 end]]]
        lappend chains [list $port $order]
    }

    foreach key [dict keys $by_domain] {
        if {[lindex $key 0] ni {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}} {
            error "scan_stitch: flops on an unknown clock $key"
        }
    }
    if {[dict exists $by_domain "core_clk fall"]} {
        error "scan_stitch: falling-edge flops in the core domain"
    }

    # Core flops cut into slices of equal count along the strip
    set keyed {}
    foreach inst [dict get $by_domain "core_clk rise"] {
        lappend keyed [list [lindex [location $inst] 0] $inst]
    }
    set core [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set total [llength $core]
    for {set slice 0} {$slice < $core_chains} {incr slice} {
        set first [expr {($slice * $total) / $core_chains}]
        set last  [expr {(($slice + 1) * $total) / $core_chains - 1}]
        lappend chains [list core_clk [finish_order [snake [lrange $core $first $last]]]]
    }

    # Scan enable on every flop
    set enable [port_net scan_en]
    foreach chain $chains {
        foreach inst [lindex $chain 1] { [$inst findITerm SCE] connect $enable }
    }

    # Scan data from each flop's Q to the next one's SCD
    set records {}
    set index 0
    foreach chain $chains {
        lassign $chain port insts
        set previous [port_net "scan_in\[$index\]"]
        set flops {}
        set stages 0
        set last_edge fall
        foreach inst $insts {
            [$inst findITerm SCD] connect $previous
            set previous [q_net $inst]
            lassign [clock_source [[$inst findITerm CLK] getNet]] clock edge
            # A falling-edge flop after a rising-edge one adds no stage
            if {!($last_edge eq "rise" && $edge eq "fall")} { incr stages }
            set last_edge $edge
            lappend flops [json::write object \
                name [json::write string [string map {\\ {}} [$inst getName]]] \
                edge [json::write string $edge]]
        }
        drive_output "scan_out\[$index\]" $previous
        lappend records [json::write object \
            chain $index \
            clock [json::write string $port] \
            scan_in [json::write string "scan_in\[$index\]"] \
            scan_out [json::write string "scan_out\[$index\]"] \
            length [llength $insts] \
            stages $stages \
            flops [json::write array {*}$flops]]
        utl::info FLW 901 "scan chain $index on $port: [llength $insts] flops"
        incr index
    }

    json::write indented 0
    set handle [open $::env(SCAN_CHAINS_JSON) w]
    puts $handle [json::write object chains [json::write array {*}$records]]
    close $handle
}

scan_stitch::run

# Buffers from the timing-driven placement join the supply nets here
global_connect
