# ==============================================================================
# eco_skew.tcl : clock-side repair of the worst setup endpoints
# ==============================================================================

# Sourced by eco_round.tcl once eco_timing.tcl has set up sign-off's timing on
# the extraction of the rerouted layout, and before its sizing repair.
#
# The balance of core_clock_eco.tcl brings each branch to the latest sink by
# resizing buffers, which cannot slow a leaf that is already the smallest
# buffer. On R23's layout the worst setup path (lane 3 packer's shown slot to
# merge's pick samples, -0.044 ns at sign-off) was captured by a buf_1 leaf
# under a clock gate clone 0.437 ns before its launch, and sizing the data
# path in this round gained 7 ps (run records, section 2.32).
#
# Here each endpoint under 0.10 ns of setup slack at the slow corner has its
# clock moved, one cell and one size at a time: a buffer on the capture side
# below the branch point that it shares with the launch is made slower (a
# smaller buffer, or one of the kit's delay cells below sg13g2_buf_1), or one
# on the launch side faster. A resized cell keeps its nets, so the extraction stays
# annotated and each step is timed exactly. A step is kept only where
#   - the sum of the shortfalls under 0.10 ns of setup slack at the slow
#     corner falls by at least 1 ps,
#   - the worst setup slack at the slow corner does not fall,
#   - the worst hold slack at the fast corner stays at the hold margin or
#     above, or no worse than before where it was already under it,
#   - no sink under the cell is later than the latest sink of the tree, or
#     earlier than the earliest, before this step (insertion and skew), and
#   - the slew at the cell's loads stays within 0.7 ns and at the sinks under
#     it within 0.20 ns or its worst before (core_clock_eco.tcl's limits).
# Otherwise the cell goes back to its size. eco_reroute.tcl then legalises
# and routes again the resized cells with the rest of this round's changes.
#
# Expects hold_margin (ns) from eco_round.tcl.

set block [ord::get_db_block]

# Slowest first: a step towards the front is slower
set skew_sizes {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
                sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set skew_load_slew_limit 0.70   ;# ns, slow corner, at every load of a resized cell
set skew_sink_slew_limit 0.20   ;# ns, slow corner, at the sinks under it
set skew_endpoints       40     ;# endpoints under the margin looked at in a pass
set skew_passes          3
set skew_levels          3      ;# unshared cells on each side, from the register up
# The steps aim past the round's setup margin: its rerouting moved the worst
# setup slack of R23's layout by 24 ps (-0.02 ns by the round's timer before
# it, -0.044 ns after), and the clock nets of the cells resized here are
# routed again with the rest
set skew_margin          0.10   ;# ns, slow corner

foreach size $skew_sizes {
    if {[[ord::get_db] findMaster $size] eq "NULL"} {
        error "eco_skew.tcl: no master $size"
    }
}

# ------------------------------------------------------------------------------
# The core tree
# ------------------------------------------------------------------------------

# Sinks under each cell of the core tree, from the port down through buffers,
# delay cells and clock gates
set skew_root [$block findBTerm core_clk]
if {$skew_root eq "NULL" || [$skew_root getNet] eq "NULL"} {
    error "eco_skew.tcl: no core_clk net"
}
set skew_sink_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set skew_sink_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}
if {[dict size $skew_sink_pins] == 0} {
    error "eco_skew.tcl: no core_clk register clock pins"
}

proc skew_through {master term} {
    return [expr {(([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate4sd* $master]) && $term eq "A") ||
                  ([string match sg13g2_*lgcp_* $master] && $term eq "CLK")}]
}

array unset skew_parent
array unset skew_children
array unset skew_own_sinks
array unset skew_sink_leaf
set skew_nodes {}
set queue [list [list [$skew_root getNet] ROOT]]
set reached 0
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set term   [[$iterm getMTerm] getName]
        set name   [$inst getName]
        if {[skew_through $master $term]} {
            set out "NULL"
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    set out [$other getNet]
                }
            }
            if {$out eq "NULL"} {
                continue
            }
            lappend skew_nodes $name
            set skew_parent($name) $parent
            lappend skew_children($parent) $name
            lappend queue [list $out $name]
        } elseif {[dict exists $skew_sink_pins "$name/$term"]} {
            set pin [dict get $skew_sink_pins "$name/$term"]
            lappend skew_own_sinks($parent) $pin
            set skew_sink_leaf($name) $parent
            incr reached
        }
    }
}
if {$reached != [dict size $skew_sink_pins]} {
    error "eco_skew.tcl: $reached of [dict size $skew_sink_pins] core_clk sinks reached from the port"
}
array unset skew_subtree
foreach name [lreverse $skew_nodes] {
    set pins {}
    if {[info exists skew_own_sinks($name)]} {
        set pins $skew_own_sinks($name)
    }
    if {[info exists skew_children($name)]} {
        foreach child $skew_children($name) {
            lappend pins {*}$skew_subtree($child)
        }
    }
    set skew_subtree($name) $pins
}

# The database name of a path's register, or "" at a port
proc skew_register {pin} {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    return [[$iterm getInst] getName]
}

# Tree cells from a register's clock leaf up to the root
proc skew_chain {register} {
    global skew_sink_leaf skew_parent
    set chain {}
    if {![info exists skew_sink_leaf($register)]} {
        return $chain
    }
    set node $skew_sink_leaf($register)
    while {$node ne "ROOT"} {
        lappend chain $node
        set node $skew_parent($node)
    }
    return $chain
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc skew_worst {side scene} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "eco_skew.tcl: no $side path at the $scene corner"
    }
    return [$path slack]
}

# Endpoints under the setup margin at the slow corner, worst first, and the
# sum of their shortfalls (ns)
proc skew_short {margin count} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
                   -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set sum 0.0
    foreach path $paths {
        set sum [expr {$sum + $margin - [$path slack] * 1e9}]
    }
    return [list $sum $paths]
}

proc skew_arrivals {pins} {
    set early 1e9
    set late -1e9
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        set early [expr {min($early, $value)}]
        set late  [expr {max($late, $value)}]
    }
    return [list $early $late]
}

proc skew_sink_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}

proc skew_load_slew {name} {
    set worst 0.0
    set out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}

proc skew_report {label} {
    global skew_margin
    lassign [skew_short $skew_margin 1000] short paths
    set count [llength $paths]
    unset paths
    puts [format "eco_skew.tcl: %s: setup %+.3f ns slow, hold %+.3f ns fast, %d endpoints under %.3f ns short by %.3f ns in all" \
        $label [expr {[skew_worst max slow] * 1e9}] [expr {[skew_worst min fast] * 1e9}] \
        $count $skew_margin $short]
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

set tree_pins [dict values $skew_sink_pins]
skew_report "start"
set skew_resized {}
set skew_steps 0

# The figures of the present state, read again only after a kept step: a
# step that is undone restores the cells and so the timing before it
proc skew_state {} {
    global skew_margin tree_pins
    lassign [skew_short $skew_margin 1000] short -
    lassign [skew_arrivals $tree_pins] early late
    return [dict create short $short setup [skew_worst max slow] hold [skew_worst min fast] \
                early $early late $late]
}
set state [skew_state]

for {set pass 1} {$pass <= $skew_passes} {incr pass} {
    lassign [skew_short $skew_margin $skew_endpoints] short paths
    if {[llength $paths] == 0} {
        break
    }
    # The paths are read out before any edit, since a timing update frees them
    set ends {}
    foreach path $paths {
        lappend ends [list [get_full_name [get_property $path endpoint]] \
                          [skew_register [get_property $path endpoint]] \
                          [skew_register [get_property $path startpoint]]]
    }
    unset paths
    set kept_in_pass 0
    foreach end $ends {
        lassign $end end_name capture launch
        set capture_chain [skew_chain $capture]
        set launch_chain  [skew_chain $launch]
        if {[llength $capture_chain] == 0 && [llength $launch_chain] == 0} {
            continue
        }
        # Cells below the branch point that launch and capture share
        set shared {}
        foreach node $launch_chain {
            if {[lsearch -exact $capture_chain $node] >= 0} {
                lappend shared $node
            }
        }
        set moves {}
        set count 0
        foreach node $capture_chain {
            if {$node in $shared || $count >= $skew_levels} {
                break
            }
            lappend moves [list $node -1]
            incr count
        }
        set count 0
        foreach node $launch_chain {
            if {$node in $shared || $count >= $skew_levels} {
                break
            }
            lappend moves [list $node 1]
            incr count
        }
        foreach move $moves {
            lassign $move node step
            while {1} {
                set inst   [$block findInst $node]
                set master [[$inst getMaster] getName]
                set index  [lsearch -exact $skew_sizes $master]
                set next   [expr {$index + $step}]
                if {$index < 0 || $next < 0 || $next >= [llength $skew_sizes]} {
                    break
                }
                set sink_slew_before [skew_sink_slew $skew_subtree($node)]
                set hold_floor [expr {min([dict get $state hold], $hold_margin * 1e-9)}]

                replace_cell $node [lindex $skew_sizes $next]

                # The conditions in turn, the slow corner's first, so that a
                # step that fails one is not timed further
                lassign [skew_short $skew_margin 1000] short_after -
                set keep [expr {$short_after < [dict get $state short] - 0.001}]
                if {$keep} {
                    set setup_after [skew_worst max slow]
                    set keep [expr {$setup_after >= [dict get $state setup] - 1e-13}]
                }
                if {$keep} {
                    lassign [skew_arrivals $skew_subtree($node)] early_under late_under
                    set keep [expr {$late_under <= [dict get $state late] + 1e-6 &&
                                    $early_under >= [dict get $state early] - 1e-6 &&
                                    [skew_load_slew $node] <= $skew_load_slew_limit &&
                                    [skew_sink_slew $skew_subtree($node)] <= max($skew_sink_slew_limit, $sink_slew_before) + 1e-6}]
                }
                if {$keep} {
                    set hold_after [skew_worst min fast]
                    set keep [expr {$hold_after >= $hold_floor - 1e-13}]
                }
                if {!$keep} {
                    replace_cell $node $master
                    break
                }
                set short_before [dict get $state short]
                set state [skew_state]
                incr skew_steps
                incr kept_in_pass
                if {[lsearch -exact $skew_resized $node] < 0} {
                    lappend skew_resized $node
                }
                puts [format "eco_skew.tcl: %s %s %s to %s for %s: short %.3f to %.3f ns, setup %+.3f ns, hold %+.3f ns" \
                    [clock format [clock seconds] -format %T] $node $master [lindex $skew_sizes $next] $end_name \
                    $short_before [dict get $state short] [expr {[dict get $state setup] * 1e9}] \
                    [expr {[dict get $state hold] * 1e9}]]
            }
        }
    }
    skew_report "pass $pass, $skew_steps steps on [llength $skew_resized] cells so far"
    if {$kept_in_pass == 0} {
        break
    }
}
puts "eco_skew.tcl: [llength $skew_resized] clock cells resized in $skew_steps steps"
