# Worst setup paths by class

# Propagate the clocks only once the tree is built
if {$env(FLOW_CLOCK_TREE)} {
    set clock_tree_built 1
}
source flow/open.tcl

# Take the stage's extraction, else its global routes, else its placement
if {$env(FLOW_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $env(FLOW_SPEF)
    }
    set parasitics "extraction $env(FLOW_SPEF)"
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "paths: parasitics from $parasitics"

# Worst paths in full
report_checks -path_delay max -scenes ss -group_path_count 30 -fields {slew capacitance fanout} -digits 1 \
    > $env(FLOW_OUTPUT).paths.rpt

# Class of a pin: its tile stage, its unit, or its port
proc class_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp {^u_datapath\.(t[0-9]+|result)_} $name -> stage]} {
        return $stage
    }
    set name [regsub -all {\[[0-9]+\]} $name {}]
    if {[regexp {^((g_[a-z]+\.)*u_[a-z_]+(\.g_[a-z]+)?)} $name -> unit]} {
        return $unit
    }
    return [lindex [split $name /] 0]
}

# Worst slack and endpoint count of each pair of classes
set classes {}
set counts {}
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 -slack_max 80] {
    set key "[class_of [$path startpoint]] -> [class_of [$path pin]]"
    set slack [$path slack]
    dict incr counts $key
    if {![dict exists $classes $key] || $slack < [dict get $classes $key]} {
        dict set classes $key $slack
    }
}
set out [open $env(FLOW_OUTPUT).classes.rpt w]
puts $out "worst setup slack at SS by class, endpoints under 80 ps ($parasitics)"
foreach {key slack} [lsort -stride 2 -index 1 -real $classes] {
    puts $out [format "%-56s %8.1f ps %6d endpoints" $key [sta::time_sta_ui $slack] [dict get $counts $key]]
}
close $out
puts "paths: wrote $env(FLOW_OUTPUT).paths.rpt and $env(FLOW_OUTPUT).classes.rpt"
