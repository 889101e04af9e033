# ==============================================================================
# pre_cts.tcl : core clock tree, clock-gate clones and scan enable
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Clock wires at the Metal4 value, the layers that global routing gives them
set_wire_rc -clock -layer Metal4

# ------------------------------------------------------------------------------
# Root buffer at the clock pin
# ------------------------------------------------------------------------------

# The pin enters the south channel, far from the centre of the sinks. A
# buffer just inside the pin drives the trunk, so that the port sees one
# input instead of the trunk's wire.
set port_net [$block findNet core_clk]
set pin_box  [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clkbuf_core_root]
set root_net    [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach pin [$port_net getITerms] {
    $pin disconnect
    $pin connect $root_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm X] connect $root_net
$root_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + int(12 * $dbu)}]
$root_buffer setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# Clock-gate clones
# ------------------------------------------------------------------------------

# Gates of up to 624 registers needed three or four buffer levels below them,
# and the tree builder then padded every other branch to that latency. A gate
# with more than 16 registers therefore gets clones with the same clock,
# enable and test enable, each next to its own share of the registers, so
# that every gated branch is one or two buffers deep. The registers are split
# by halving their bounding box along its longer side. A group of more than
# 8 that spans over 150 um is split as well: the clone drives its leaves'
# wire with a single cell size, and on R20 the merge unit's clones with two
# leaves far apart had a 0.86 ns slew and the latest sinks of the tree.
set clone_limit  16
set ::clone_spread [expr {int(150 * $dbu)}]

proc rigel_split {pins limit} {
    if {[llength $pins] <= $limit / 2} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set extent [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    if {[llength $pins] <= $limit && $extent <= $::clone_spread} {
        return [list $pins]
    }
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set keyed {}
    foreach pin $pins {
        lappend keyed [list [lindex [[$pin getInst] getLocation] $axis] $pin]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half  [expr {[llength $keyed] / 2}]
    set lower {}
    set upper {}
    foreach item [lrange $keyed 0 [expr {$half - 1}]] {
        lappend lower [lindex $item 1]
    }
    foreach item [lrange $keyed $half end] {
        lappend upper [lindex $item 1]
    }
    return [concat [rigel_split $lower $limit] [rigel_split $upper $limit]]
}

proc rigel_centre {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

set gate_master [$db findMaster sg13g2_slgcp_1]
set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master} {
        lappend gates $inst
    }
}

set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach pin [$gated getITerms] {
        if {[$pin getInst] ne $gate} {
            lappend sinks $pin
        }
    }
    set parts [rigel_split $sinks $clone_limit]
    if {[llength $parts] == 1} {
        continue
    }

    $gate setLocation {*}[rigel_centre [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone${index}"]
        set net   [odb::dbNet_create $block "[$gated getName]_clone${index}"]
        $net setSigType CLOCK
        foreach terminal {CLK GATE SCE} {
            [$clone findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach pin $part {
            $pin disconnect
            $pin connect $net
        }
        $clone setLocation {*}[rigel_centre $part]
        $clone setPlacementStatus PLACED
        incr clones
    }
}

puts "pre_cts.tcl: root buffer placed, $clones clones of [llength $gates] clock gates"

# ------------------------------------------------------------------------------
# Core tree
# ------------------------------------------------------------------------------

# The core tree is built here, SRAM clock pins included. The tree builder
# balanced and buffered it again even with its nets on the skip list, so the
# core clock is taken out of the timer for the builder's run, which then
# builds the lane trees only. post_cts.tcl reads the SDC again.
source [file join [file dirname [info script]] core_clock_tree.tcl]
source [file join [file dirname [info script]] core_clock_balance.tcl]
delete_clock [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# After the clones, which take the enable of their original
source [file join [file dirname [info script]] scan_enable_tree.tcl]
