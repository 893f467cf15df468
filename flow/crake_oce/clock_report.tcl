# Clock arrival on the final routes

set clock_tree_built 1
source flow/open.tcl
source flow/crake_oce/clock_groups.tcl

# Time the extracted routes at each corner
foreach corner $corners {
    read_spef -corner $corner $env(FLOW_SPEF)
}

# Report each group and fail past the skew limit over the hierarchy
set skew_limit 100.0
set report [open $env(FLOW_OUTPUT) w]
set skews [clock_groups $report]
close $report
dict for {corner skew} $skews {
    if {$skew > $skew_limit} {
        error "clock: skew over the hierarchy at $corner is [format %.1f $skew] ps, over $skew_limit ps"
    }
}
