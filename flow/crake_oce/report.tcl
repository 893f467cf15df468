# Top placement report

source flow/open.tcl
set reports $env(FLOW_REPORTS)
file mkdir $reports
estimate_parasitics -placement

# Worst path between units, by the units' register names
set units {
    ingress        {get_cells -quiet u_ingress.*}
    pose_store     {get_cells -quiet u_pose_store.*}
    object_store   {get_cells -quiet u_object_store.*}
    crossbar       {get_cells -quiet u_crossbar.*}
    sequencer      {get_cells -quiet g_row*u_sequencer.*}
    repeater       {get_cells -quiet g_row*u_repeater.*}
    tile           {get_cells -quiet g_row*u_tile}
    egress         {get_cells -quiet u_egress.*}
    id_select      {get_cells -quiet u_egress.pick_*}
    id_table       {get_cells -quiet u_egress.id_table*}
    east_register  {get_cells -quiet u_egress.out_*}
    east_stream    {get_ports -quiet out_*}
}
set crossings {
    {sram_read_rotation  object_store crossbar}
    {box_broadcast_out   crossbar     repeater}
    {box_broadcast_in    repeater     tile}
    {bank_address        sequencer    object_store}
    {pose_read           pose_store   sequencer}
    {load_bus            sequencer    repeater}
    {result_collection   tile         egress}
    {result_arbiter      egress       id_select}
    {id_lookup_select    id_select    east_register}
    {id_lookup_table     id_table     east_register}
    {result_output       egress       east_stream}
    {ingress_writes      ingress      object_store}
    {id_copy             ingress      egress}
    {slot_free           egress       ingress}
}
set summary [open $reports/unit_paths.rpt w]
puts $summary [format "%-20s %-14s %-14s %10s" path from to slack_ps]
foreach crossing $crossings {
    lassign $crossing label from to
    set from_cells [{*}[dict get $units $from]]
    set to_cells [{*}[dict get $units $to]]
    if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
        puts $summary [format "%-20s %-14s %-14s %10s" $label $from $to "no cells"]
        continue
    }
    set paths [find_timing_paths -from $from_cells -to $to_cells -path_delay max -scenes ss -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $summary [format "%-20s %-14s %-14s %10s" $label $from $to "no path"]
        continue
    }
    puts $summary [format "%-20s %-14s %-14s %10.1f" $label $from $to [get_property [lindex $paths 0] slack]]
    report_checks -from $from_cells -to $to_cells -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 > $reports/path_$label.rpt
}
close $summary

# Floorplan figures
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# Macros, with the side their pins face
set tiles {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / $dbu}]
    set right [expr {[$box xMax] / $dbu}]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        incr pins
    }
    set pin_side [expr {$pin_x / $pins < ($left + $right) / 2.0 ? "west" : "east"}]
    lappend macros [format {{"name": "%s", "master": "%s", "orientation": "%s", "x": %.3f, "y": %.3f, "width": %.3f, "height": %.3f, "pins": "%s"}} \
        [string map {\\ ""} [$inst getName]] [$master getName] [$inst getOrient] $left [expr {[$box yMin] / $dbu}] \
        [expr {$right - $left}] [expr {([$box yMax] - [$box yMin]) / $dbu}] $pin_side]
    if {[$master getName] eq "crake_tile"} {
        lappend tiles [list $left $right [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}

# Channels between tile columns and between tile rows
set lefts [lsort -real -unique [lmap tile $tiles {lindex $tile 0}]]
set rights [lsort -real -unique [lmap tile $tiles {lindex $tile 1}]]
set bottoms [lsort -real -unique [lmap tile $tiles {lindex $tile 2}]]
set tops [lsort -real -unique [lmap tile $tiles {lindex $tile 3}]]
set column_gaps [lmap left [lrange $lefts 1 end] right [lrange $rights 0 end-1] {format %.3f [expr {$left - $right}]}]
set row_gaps [lmap bottom [lrange $bottoms 1 end] top [lrange $tops 0 end-1] {format %.3f [expr {$bottom - $top}]}]
set widest 0
for {set gap 1} {$gap < [llength $row_gaps]} {incr gap} {
    if {[lindex $row_gaps $gap] > [lindex $row_gaps $widest]} {
        set widest $gap
    }
}
set band_bottom [lindex $tops $widest]
set band_top [lindex $bottoms [expr {$widest + 1}]]

# Band use, taps aside, over the band less its SRAMs
set cell_area 0.0
set sram_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$middle < $band_bottom || $middle > $band_top} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set band_area [expr {$die_width * ($band_top - $band_bottom)}]
set band_use [expr {100.0 * $cell_area / ($band_area - $sram_area)}]

# Side of every signal port
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances [list [list west $x] [list east [expr {$die_width - $x}]] [list south $y] [list north [expr {$die_height - $y}]]]
    set side [lindex [lsort -real -index 1 $distances] 0 0]
    lappend sides [format {"%s": ["%s", %.3f, %.3f]} [$bterm getName] $side $x $y]
}

# Rows too short for a tap
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box xMax] - [$box xMin]) / $dbu < 14.0} {
        incr short_rows
    }
}

# Figures file
set figures [open $reports/floorplan.json w]
puts $figures "\{"
puts $figures [format {  "die_width_um": %.3f, "die_height_um": %.3f, "aspect": %.3f,} $die_width $die_height [expr {$die_width / $die_height}]]
puts $figures [format {  "band_bottom_um": %.3f, "band_top_um": %.3f, "band_cells": %d, "band_cell_area_um2": %.1f, "band_sram_area_um2": %.1f, "band_utilization_pct": %.1f,} \
    $band_bottom $band_top $cells $cell_area $sram_area $band_use]
puts $figures "  \"column_gaps_um\": \[[join $column_gaps {, }]\], \"row_gaps_um\": \[[join $row_gaps {, }]\],"
puts $figures "  \"rows_under_14um\": $short_rows,"
puts $figures "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $figures "  \"pins\": \{\n    [join $sides ",\n    "]\n  \}"
puts $figures "\}"
close $figures
puts [format "place: die %.1f x %.1f um, band use %.1f%%, channels %s um across, %s um between rows" \
    $die_width $die_height $band_use [join $column_gaps /] [join $row_gaps /]]

# Bump feed points. The bumps stand on a 50 um grid centred on the die, VDD and VSS
# alternating both ways, and each feeds the M9 straps of its net under its 16 um pad
# at three points apiece.
set bump_pitch 50.0
set pad_half 8.0
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set straps($net) [lsort -unique -real $straps($net)]
    set points($net) {}
}

# Centre each pad between a VDD and a VSS strap, so it covers two of each
set strap_gap [expr {[lindex $straps(VSS) 0] - [lindex $straps(VDD) 0]}]
set midway [expr {[lindex $straps(VDD) 0] + $strap_gap / 2.0}]
set first_x [expr {$midway + abs($strap_gap) * round(($first_x - $midway) / abs($strap_gap))}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        foreach strap $straps($net) {
            if {abs($strap - $x) > $pad_half} continue
            foreach offset {-6.0 0.0 6.0} {
                lappend points($net) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
            }
        }
    }
}
# Feed point file, as signoff's power sources
set bumps [open $reports/bumps.toml w]
puts $bumps "# [expr {$rows * $columns}] bumps at a $bump_pitch um pitch"
foreach net {VDD VSS} {
    if {![llength $points($net)]} {
        error "report: no M9 strap of $net lies under a bump"
    }
    puts $bumps "sources.$net = \[[join $points($net) ", "]\]"
}
close $bumps
puts "report: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points under [expr {$rows * $columns}] bumps"
