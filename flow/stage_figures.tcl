# Stage figures

# Print the main figures of a stage and write them beside its checkpoint.
# The caller sets the parasitics first, from placement, routes or extraction.
proc stage_figures {output} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set figures {}

    # Slack at each corner, in ps
    foreach {label delay corner} {setup_ss max ss hold_ss min ss hold_ff min ff} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
        set slack inf
        if {[llength $paths]} {
            set slack [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        }
        lappend figures ${label}_worst_slack_ps $slack
    }
    lappend figures setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

    # Cells, their area and the core's use, taps counted and fill left out
    set cells 0
    set area 0.0
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] eq "CORE"} {
            incr cells
            set area [expr {$area + $cell_area}]
        }
        if {[$master getType] ne "CORE_SPACER"} {
            set placed_area [expr {$placed_area + $cell_area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    lappend figures cells $cells cell_area_um2 [format %.1f $area] \
        utilization_pct [format %.1f [expr {100.0 * $placed_area / $core_area}]]

    # Mean latency and spread of the registers' clock arrivals, once the tree stands
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        dict for {corner pins} [::clock_arrival::sinks clk] {
            set times [dict values $pins]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
            lappend figures latency_${corner}_ps [format %.1f $mean] spread_${corner}_ps [format %.1f $spread]
        }
    }

    set file [open $output.figures w]
    foreach {label value} $figures {
        puts $file [format "%-24s %s" $label $value]
        puts "figures: $label $value"
    }
    close $file
}
