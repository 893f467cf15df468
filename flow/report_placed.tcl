# Placed timing and size report

source flow/open.tcl

set block [ord::get_db_block]
set reports $env(FLOW_REPORTS)
set mode $env(FLOW_MODE)
file mkdir $reports
estimate_parasitics -placement

# Time setup at the slow corner and hold at both
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/${mode}_setup_ss.rpt
report_checks -path_delay min -scenes ss -group_path_count 10 -digits 1 > $reports/${mode}_hold_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/${mode}_hold_ff.rpt

# Worst slack of one corner, in ps
proc worst_slack {delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        return inf
    }
    format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set setup_worst [worst_slack max ss]
set setup_total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_worst_ss [worst_slack min ss]
set hold_worst_ff [worst_slack min ff]

# Name the pipeline stage at each end of the worst paths, so a long stage shows
proc stage_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp {^u_datapath\.(t[0-9]+|result)_} $name -> stage]} {
        return $stage
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return [lindex [split $name /] 0]
}
set stages {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 50] {
    set key "[stage_of [$path startpoint]] -> [stage_of [$path pin]]"
    set slack [$path slack]
    if {![dict exists $stages $key] || $slack < [dict get $stages $key]} {
        dict set stages $key $slack
    }
}
set summary [open $reports/${mode}_stages.rpt w]
puts $summary "worst setup slack by stage, paths under 50 ps of slack"
foreach {key slack} [lsort -stride 2 -index 1 -real $stages] {
    puts $summary [format "%-24s %8.1f ps" $key [sta::time_sta_ui $slack]]
}
close $summary

# Count cells, flops and the SLVT share, taps and fill aside
set cells 0
set flops 0
set slvt 0
set area 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isSequential] && [string match SDF* [$master getName]]} {
        incr flops
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set master [$inst getMaster]
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

set figures [open $reports/${mode}_figures.rpt w]
foreach {label value} [list \
    mode $mode \
    setup_wns_ss_ps [expr {min($setup_worst, 0.0)}] \
    setup_worst_slack_ss_ps $setup_worst \
    setup_tns_ps $setup_total \
    hold_worst_slack_ss_ps $hold_worst_ss \
    hold_worst_slack_ff_ps $hold_worst_ff \
    cells $cells \
    flops $flops \
    slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    cell_area_um2 [format %.1f $area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100.0 * $placed_area / $core_area}]]] {
    puts $figures [format "%-24s %s" $label $value]
    puts "report: $label $value"
}
close $figures
