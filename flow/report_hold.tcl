# Hold report of a routed level by path class

set clock_tree_built 1
source flow/open.tcl

set block [ord::get_db_block]
set corner [lindex $env(FLOW_CORNERS) 0]
set mode $env(FLOW_MODE)
set margin $env(FLOW_HOLD_MARGIN)
read_spef -corner $corner $env(FLOW_SPEF)

# Macros by master name: the SRAMs, and the tile at the top
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            dict set macros [$master getName] 1
        }
    }
}

# Name a path's class from its two ends
proc path_class {start end} {
    global macros
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[string match scan_* $start_name] || [string match scan_* $end_name] || [string match */SI $end_name]} {
        return scan
    }
    if {[string first / $start_name] < 0 || [string first / $end_name] < 0} {
        return port
    }
    foreach pin [list $start $end] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {[dict exists $macros $ref]} {
            return macro
        }
    }
    return register
}

# Collect the worst path to every endpoint within 30 ps of hold
set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 30 -sort_by_slack]
puts "hold: $mode $corner, [llength $paths] endpoints within 30 ps"
if {![llength $paths]} {
    error "hold report: no path within 30 ps of hold in $mode at $corner"
}

# Count each class, the endpoints that sit within 2 ps above the repair
# margin, and every class's endpoints in 2 ps bins of slack
set counts {}
set on_margin {}
set worst {}
set bins {}
foreach path $paths {
    set class [path_class [$path startpoint] [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    dict incr counts $class
    dict incr bins [list $class [expr {2 * int(floor($slack / 2.0))}]]
    if {$slack >= $margin && $slack < $margin + 2.0} {
        dict incr on_margin $class
    }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
    }
}

# Write the twenty worst paths and the class summary
set report [open $env(FLOW_OUTPUT) w]
puts $report "hold at $corner in $mode mode, routed and extracted; repair margin $margin ps"
puts $report ""
puts $report [format "%-4s %8s  %-9s %-50s %s" rank slack class startpoint endpoint]
set rank 0
foreach path [lrange $paths 0 19] {
    incr rank
    set start [$path startpoint]
    set end [$path pin]
    puts $report [format "%-4d %8.1f  %-9s %-50s %s" $rank [sta::time_sta_ui [$path slack]] \
        [path_class $start $end] [get_full_name $start] [get_full_name $end]]
}
puts $report ""
puts $report [format "%-9s %10s %10s %12s" class endpoints worst_ps near_margin]
foreach class {scan port macro register} {
    if {![dict exists $counts $class]} {
        puts $report [format "%-9s %10d %10s %12d" $class 0 - 0]
        continue
    }
    set near [expr {[dict exists $on_margin $class] ? [dict get $on_margin $class] : 0}]
    puts $report [format "%-9s %10d %10.1f %12d" $class [dict get $counts $class] [dict get $worst $class] $near]
}
puts $report ""
puts $report "endpoints by class in 2 ps bins of slack (bin start in ps)"
foreach class {scan port macro register} {
    set line [format "%-9s" $class]
    foreach key [lsort -integer -index 1 [lmap {key count} $bins { set key }]] {
        if {[lindex $key 0] eq $class} {
            append line [format " %d:%d" [lindex $key 1] [dict get $bins $key]]
        }
    }
    puts $report $line
}
close $report

set total_near [tcl::mathop::+ 0 {*}[dict values $on_margin]]
puts "hold: [llength $paths] endpoints within 30 ps, $total_near within 2 ps above the $margin ps margin; report $env(FLOW_OUTPUT)"
