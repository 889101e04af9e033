# ==============================================================================
# core_clock_eco.tcl : core clock balance on the routed layout's extraction
# ==============================================================================

# Sourced by eco.tcl once the slow corner's extraction of the routed layout is
# read, and before the repairs, so that setup and hold are repaired against
# the balanced tree.
#
# The tree of core_clock_tree.tcl was balanced at the clock tree stage on
# placement estimates. On the routed layout its long top-level nets and the
# clock gates that drive two large leaf buffers arrive late, and the branches
# near the root early (run records, R10: 1.609 to 2.437 ns at the slow
# corner). Here the tree is balanced on the extraction itself, by resizing
# its buffers only: a resized cell keeps its nets, so the extracted
# parasitics stay annotated and every step is timed exactly. An inserted
# buffer would leave its nets to a placement estimate (several hundred ps off
# on a long net).
#
# 1. Late branches. Each buffer with a sink later than the 99th percentile
#    tries every size, deepest first: a leaf buffer under a clock gate a
#    smaller one (the gate has a single size and drives its leaves' input
#    capacitance), a pad buffer of the clock tree stage a larger one.
# 2. Early branches. The target is the latest sink after step 1. Level by
#    level from the root, each buffer whose latest sink is earlier than the
#    target takes the smallest size that keeps its latest sink at or before
#    the target, the slew at its loads within 0.7 ns and the slew at the
#    sinks under it within 0.20 ns (sign-off's 150 ps at the typical corner).
#
# The routed nets of every resized buffer are routed again by eco.tcl, which
# moves their arrivals by a few tens of ps; make clock-tree-check measures the
# result on sign-off's parasitics.

set block [ord::get_db_block]
set db    [ord::get_db]

set rigel_clock_sizes      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set rigel_clock_slew_limit 0.70   ;# ns at the slow corner, at every load of a resized buffer
# Sign-off holds the slew at register clock pins to 150 ps at the typical
# corner. On T11's layout the slow corner's slew at those pins was 1.46 to
# 1.67 times the typical one, and no pin at or below 0.20 ns at the slow
# corner was over 140 ps at the typical one. A resize may raise no sink's
# slew under the buffer above 0.20 ns, or above the worst it had before.
set rigel_sink_slew_limit  0.20   ;# ns at the slow corner, at the sinks under a resized buffer
set rigel_clock_band       0.06   ;# ns, a branch this close to the target is left alone
set rigel_clock_corner     slow

# ------------------------------------------------------------------------------
# The tree
# ------------------------------------------------------------------------------

# Every core_clk register and SRAM clock pin under the tree
set rigel_sink_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set rigel_sink_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}
if {[dict size $rigel_sink_pins] == 0} {
    error "core_clock_eco.tcl: no core_clk register clock pins"
}

# Nodes in breadth-first order from the root: name, parent, depth. Buffers
# pass the clock on from A, clock gates from CLK; any other input is a sink
# (counted if it is a register or SRAM clock pin) or a diode.
set root_port [$block findBTerm core_clk]
if {$root_port eq "NULL" || [$root_port getNet] eq "NULL"} {
    error "core_clock_eco.tcl: no core_clk net"
}
set rigel_nodes {}
array unset rigel_parent
array unset rigel_children
array unset rigel_sinks
set queue [list [list [$root_port getNet] ROOT 0]]
set sink_count 0
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parent depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set term   [[$iterm getMTerm] getName]
        set name   [$inst getName]
        set through [expr {([string match sg13g2_buf_* $master] && $term eq "A") ||
                           ([string match sg13g2_*lgcp_* $master] && $term eq "CLK")}]
        if {$through} {
            set out "NULL"
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    set out [$other getNet]
                }
            }
            if {$out eq "NULL"} {
                continue
            }
            lappend rigel_nodes $name
            set rigel_parent($name) $parent
            set rigel_depth($name) [expr {$depth + 1}]
            lappend rigel_children($parent) $name
            lappend queue [list $out $name [expr {$depth + 1}]]
        } elseif {[dict exists $rigel_sink_pins "$name/$term"]} {
            lappend rigel_sinks($parent) [dict get $rigel_sink_pins "$name/$term"]
            incr sink_count
        }
    }
}
if {$sink_count != [dict size $rigel_sink_pins]} {
    error "core_clock_eco.tcl: $sink_count of [dict size $rigel_sink_pins] core_clk sinks reached from the port through buffers and clock gates"
}

# Sinks of each subtree, leaves first
array unset rigel_subtree
foreach name [lreverse $rigel_nodes] {
    set pins {}
    if {[info exists rigel_sinks($name)]} {
        set pins $rigel_sinks($name)
    }
    if {[info exists rigel_children($name)]} {
        foreach child $rigel_children($name) {
            lappend pins {*}$rigel_subtree($child)
        }
    }
    set rigel_subtree($name) $pins
}

proc rigel_latest {pins} {
    set latest -1e9
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc rigel_all_arrivals {} {
    set values {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        lappend values [get_property $pin arrival_max_rise]
    }
    return [lsort -real $values]
}

# Worst slew at the loads of a node's output
proc rigel_load_slew {name} {
    set worst 0.0
    set out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}

# Worst slew at a list of sink pins
proc rigel_sink_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}

# Whether a buffer's present size keeps the slew limits: at its own loads,
# and at the sinks under it against the worst they had before the resize
proc rigel_slew_ok {name sink_slew_before} {
    global rigel_subtree rigel_clock_slew_limit rigel_sink_slew_limit
    if {[rigel_load_slew $name] > $rigel_clock_slew_limit} {
        return 0
    }
    set limit [expr {max($rigel_sink_slew_limit, $sink_slew_before)}]
    return [expr {[rigel_sink_slew $rigel_subtree($name)] <= $limit + 1e-6}]
}

proc rigel_report {label} {
    set values [rigel_all_arrivals]
    set count  [llength $values]
    puts [format "core_clock_eco.tcl: %s: %d sinks, %.3f to %.3f ns, skew %.3f ns, 1%% and 99%% at %.3f and %.3f ns, worst sink slew %.3f ns" \
        $label $count [lindex $values 0] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] \
        [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count - 1 - $count / 100}]] \
        [rigel_sink_slew [all_registers -clock [get_clocks core_clk] -clock_pins]]]
    return $values
}

set values [rigel_report "before"]
set median [lindex $values [expr {[llength $values] / 2}]]

# ------------------------------------------------------------------------------
# 1. Late branches
# ------------------------------------------------------------------------------

# Deepest first, each buffer with a sink later than the goal tries every
# size. A size counts by the latest sink under the buffer's parent, which
# takes in the load it puts on its parent (a leaf buffer under a clock gate)
# and then by its own latest sink (a pad buffer in a chain).
set goal [lindex $values [expr {[llength $values] - 1 - [llength $values] / 100}]]
set mended 0
foreach name [lreverse $rigel_nodes] {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $rigel_clock_sizes $master] < 0 || [llength $rigel_subtree($name)] == 0} {
        continue
    }
    if {[rigel_latest $rigel_subtree($name)] <= $goal} {
        continue
    }
    set parent $rigel_parent($name)
    set scope [expr {$parent eq "ROOT" ? $name : $parent}]
    set sink_slew  [rigel_sink_slew $rigel_subtree($scope)]
    set best_size  $master
    set best_scope [rigel_latest $rigel_subtree($scope)]
    set best_own   [rigel_latest $rigel_subtree($name)]
    foreach size $rigel_clock_sizes {
        if {$size eq $master} {
            continue
        }
        replace_cell $name $size
        if {![rigel_slew_ok $name $sink_slew] ||
            [rigel_sink_slew $rigel_subtree($scope)] > max($rigel_sink_slew_limit, $sink_slew) + 1e-6} {
            continue
        }
        set trial_scope [rigel_latest $rigel_subtree($scope)]
        set trial_own   [rigel_latest $rigel_subtree($name)]
        if {$trial_scope < $best_scope - 0.002 ||
            ($trial_scope < $best_scope + 0.002 && $trial_own < $best_own - 0.005)} {
            set best_size  $size
            set best_scope $trial_scope
            set best_own   $trial_own
        }
    }
    replace_cell $name $best_size
    if {$best_size ne $master} {
        incr mended
    }
}
set values [rigel_report [format "after late branches above %.3f ns, %d buffers resized" $goal $mended]]

# ------------------------------------------------------------------------------
# 2. Early branches
# ------------------------------------------------------------------------------

set target [lindex $values end]
set resized 0
set max_depth 0
foreach name $rigel_nodes {
    set max_depth [expr {max($max_depth, $rigel_depth($name))}]
}
for {set level 1} {$level <= $max_depth} {incr level} {
    foreach name $rigel_nodes {
        if {$rigel_depth($name) != $level || [llength $rigel_subtree($name)] == 0} {
            continue
        }
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        set index  [lsearch -exact $rigel_clock_sizes $master]
        if {$index <= 0} {
            continue
        }
        set latest [rigel_latest $rigel_subtree($name)]
        if {$latest > $target - $rigel_clock_band} {
            continue
        }
        # Smaller sizes in turn, while the latest sink stays at or before the
        # target and the slew within its limit
        set kept $master
        set sink_slew [rigel_sink_slew $rigel_subtree($name)]
        for {set smaller [expr {$index - 1}]} {$smaller >= 0} {incr smaller -1} {
            set size [lindex $rigel_clock_sizes $smaller]
            replace_cell $name $size
            if {[rigel_latest $rigel_subtree($name)] > $target || ![rigel_slew_ok $name $sink_slew]} {
                replace_cell $name $kept
                break
            }
            set kept $size
        }
        if {$kept ne $master} {
            incr resized
        }
    }
    set values [rigel_report "level $level done, $resized buffers resized so far"]
}

puts [format "core_clock_eco.tcl: target %.3f ns, %d late and %d early buffers resized" $target $mended $resized]
