# Scan-shift guard of the SRAM enables

set clock_tree_built 1
source flow/open.tcl
source flow/stage_figures.tcl
source flow/extract.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set output $env(FLOW_OUTPUT)

# Find the SRAMs and their enable pins
set srams {}
foreach inst [$block getInsts] {
    if {[string match fakeram_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 10} {
    error "guard: [llength $srams] SRAMs found, 10 expected"
}
set enable_pins {}
foreach sram $srams {
    foreach pin {ce_in we_in} {
        lappend enable_pins [$sram getName]/$pin
    }
}

# Time the released routes at the enable pins
extract_for_timing $output.before.spef
proc report_enables {label} {
    foreach {delay corner} {max ss min ff} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -to [get_pins $::enable_pins] -group_path_count 1]
        set slack [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        puts "guard: $label enable pins, worst [expr {$delay eq "max" ? "setup" : "hold"}] slack at $corner $slack ps"
    }
}
report_enables before
report_worst_slack -max
report_worst_slack -min

# Centre of a pin, in database units
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note the loads of the scan_en buffer tree, followed from the port, before
# any change. The port's own net is left out, so no guard loads the port.
set tree_loads {}
set front [list [$block findNet scan_en]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            }
            if {[$net getName] ne "scan_en"} {
                lappend tree_loads [list $net {*}[pin_centre $iterm]]
            }
        }
    }
    set front $next
}
puts "guard: scan_en tree with [llength $tree_loads] loads"

# Tree net with a load nearest to a point, and that distance
proc nearest_tree_net {x y} {
    set best ""
    set best_distance inf
    foreach load $::tree_loads {
        lassign $load net px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Note the rows and what stands in them near the SRAM pins. LVT fillers alone
# may give way, so an LVT guard cell leaves the implant pattern as it was.
set search_um 30
set search [expr {$search_um * $dbu}]
set band_low inf
set band_high -inf
foreach sram $srams {
    foreach pin {ce_in we_in} {
        lassign [pin_centre [$sram findITerm $pin]] px py
        set band_low [expr {min($band_low, $py - $search)}]
        set band_high [expr {max($band_high, $py + $search)}]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
        lappend rows $row
    }
}
set occupants {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] <= $band_low || [$box yMin] >= $band_high || [[$inst getMaster] isBlock]} {
        continue
    }
    dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set giving_way {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Free a legal place for a cell of MASTER nearest to a point, and place it there
set fillers_removed 0
proc place_near {inst x y} {
    global rows occupants giving_way search fillers_removed
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost inf
    foreach row $rows {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set row_y [$box yMin]
        set height [expr {[$box yMax] - [$box yMin]}]
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$dy > $search} {
            continue
        }
        set residents [expr {[dict exists $occupants $row_y] ? [dict get $occupants $row_y] : {}}]
        set first [expr {max([$box xMin], $x - $search)}]
        set first [expr {[$box xMin] + (($first - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        for {set left $first} {$left + $width <= min([$box xMax], $x + $search)} {incr left $site_width} {
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$cost >= $best_cost} {
                continue
            }
            set right [expr {$left + $width}]
            set free 1
            set fillers {}
            foreach resident $residents {
                lassign $resident low high other
                if {$high <= $left || $low >= $right} {
                    continue
                }
                if {[lsearch -exact $giving_way [[$other getMaster] getName]] < 0} {
                    set free 0
                    break
                }
                lappend fillers $other
            }
            if {$free} {
                set best [list $row $left $row_y $fillers]
                set best_cost $cost
            }
        }
    }
    if {![llength $best]} {
        error "guard: no free place for [$inst getName] within $search database units"
    }
    lassign $best row left row_y fillers
    foreach filler $fillers {
        odb::dbInst_destroy $filler
        incr fillers_removed
    }
    set kept {}
    foreach resident [dict get $occupants $row_y] {
        if {[lsearch -exact $fillers [lindex $resident 2]] < 0} {
            lappend kept $resident
        }
    }
    lappend kept [list $left [expr {$left + [[$inst getMaster] getWidth]}] $inst]
    dict set occupants $row_y $kept
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
}

# Keep the global routes, so that only the changed nets are routed again
global_route -start_incremental

# Gate each SRAM's enables beside its pins
set db [ord::get_db]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx3_ASAP7_75t_L]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set touched {}
set added {}
set groups {}
foreach sram $srams {
    regexp {g_(bank|buffer)\\?\[([0-9]+)\\?\]} [$sram getName] -> kind index
    set tag [expr {$kind eq "bank" ? "bank$index" : "pose$index"}]
    set side [expr {[[$sram getBBox] xMax] < $die_centre ? "west" : "east"}]
    foreach pin {ce_in we_in} short {ce we} {
        set pin_iterm [$sram findITerm $pin]
        set enable [$pin_iterm getNet]
        lassign [pin_centre $pin_iterm] px py
        set gate [odb::dbInst_create $block $and_master scan_guard_${tag}_$short]
        place_near $gate $px $py
        set guarded [odb::dbNet_create $block scan_guard_${tag}_${short}_y]
        $pin_iterm disconnect
        [$gate findITerm A] connect $enable
        [$gate findITerm Y] connect $guarded
        $pin_iterm connect $guarded
        dict set touched [$enable getName] 1
        dict lappend groups $side [list $gate $px $py]
        lappend added $gate
        puts "guard: $tag $pin from [$enable getName] through [$gate getName] at [$gate getLocation]"
    }
}

# One inverse of scan_en for each half of the SRAM band, beside the guard that
# lies nearest to the scan_en tree. Ten separate taps ran up to 150 um each
# along the band's top edge, side by side, and moved over 400 neighbouring wires.
dict for {side gates} $groups {
    set nearest {}
    set nearest_distance inf
    foreach entry $gates {
        lassign $entry gate px py
        lassign [nearest_tree_net $px $py] tree_net distance
        if {$distance < $nearest_distance} {
            set nearest [list $tree_net $px $py]
            set nearest_distance $distance
        }
    }
    lassign $nearest tree_net px py
    set inverter [odb::dbInst_create $block $inverter_master scan_guard_${side}_inv]
    place_near $inverter $px $py
    set shift_low [odb::dbNet_create $block scan_guard_${side}_shift_n]
    [$inverter findITerm A] connect $tree_net
    [$inverter findITerm Y] connect $shift_low
    foreach entry $gates {
        [[lindex $entry 0] findITerm B] connect $shift_low
    }
    dict set touched [$tree_net getName] 1
    lappend added $inverter
    puts "guard: $side inverse of scan_en at [$inverter getLocation] from [$tree_net getName],\
        [format %.1f [expr {double($nearest_distance) / $dbu}]] um from its nearest load, to [llength $gates] guards"
}
puts "guard: [llength $added] cells added, $fillers_removed fillers removed, [dict size $touched] nets changed"
check_placement

# Route the new nets and the changed ones. A changed net keeps its wires, of
# which the incremental global route takes off only what the moved pin needs,
# since ripping up a whole enable net drew the router onto M6 and into a
# thousand neighbours.
global_route -end_incremental
detailed_route -output_drc $output.drc.rpt -verbose 1

# Fill the gaps beside the new cells again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
drt::check_drc -output_file $output.drc.rpt
if {[file size $output.drc.rpt]} {
    error "guard: the routes break the rules, listed in $output.drc.rpt"
}

write_db $output.odb
write_def $output.def

# Time on extracted wires
extract_for_timing $output.spef
report_enables after
stage_figures $output
