# ==============================================================================
# report_timing.tcl : placed setup timing at one corner, worst paths
# ==============================================================================

# Run with TIMING_ODB, TIMING_CORNER (slow or fast), RIGEL_SDC and
# SIGNOFF_MODE set. One corner is loaded, as sign-off does.
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(RIGEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc path_rows {ends} {
    set rows {}
    foreach path_end $ends {
        set points [get_property $path_end points]
        set cells [expr {([llength $points] - 2) / 2}]
        lappend rows [list [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] $cells]
    }
    return [lsort -real -index 0 $rows]
}

proc print_rows {title rows count} {
    puts "\n$title"
    puts [format "%9s %6s  %s" slack cells "startpoint -> endpoint"]
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
        lassign $row slack start end cells
        puts [format "%9.3f %6d  %s -> %s" $slack $cells $start $end]
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts "mode $::env(SIGNOFF_MODE), corner $corner, placement parasitics"
report_worst_slack -max -digits 3
report_tns -digits 3

set core [get_clocks core_clk]
set core_ends [find_timing_paths -path_delay max -from $core -to $core \
    -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set core_rows [path_rows $core_ends]
set core_tns 0.0
foreach row $core_rows {
    if {[lindex $row 0] < 0} { set core_tns [expr {$core_tns + [lindex $row 0]}] }
}
puts [format "core_clk to core_clk: worst %.3f ns, %.3f ns over the %d worst endpoints" \
    [lindex $core_rows 0 0] $core_tns [llength $core_rows]]

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

set all_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
print_rows "Worst endpoints, all groups" [path_rows $all_ends] 25
print_rows "Worst endpoints, core_clk to core_clk" $core_rows 40

puts "\nWorst core path"
report_checks -path_delay max -from $core -to $core -fields {fanout cap slew} -digits 3
