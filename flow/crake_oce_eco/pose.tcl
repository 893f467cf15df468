# Write-ready ECO of the pose store

set clock_tree_built 1
source flow/open.tcl
source flow/stage_figures.tcl
source flow/extract.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set output $env(FLOW_OUTPUT)

# Time the guarded routes
extract_for_timing $output.before.spef
report_worst_slack -max
report_worst_slack -min

# Find the pending-write flag and its inverted output
set flags {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "*u_pose_store*write_pending*" $name] && [[$inst getMaster] isSequential]} {
        lappend flags $inst
    }
}
if {[llength $flags] != 1} {
    error "pose: [llength $flags] pending-write flags found, 1 expected"
}
set flag [lindex $flags 0]
set flag_output [$flag findITerm QN]
if {$flag_output eq "NULL"} {
    error "pose: [$flag getName] has no QN output"
}
set flag_inverse [$flag_output getNet]
puts "pose: flag [$flag getName] ([[$flag getMaster] getName]), inverse on [$flag_inverse getName]"

# Polarity of a one-input repeater: 1 for a buffer, -1 for an inverter, 0 otherwise
proc repeater_polarity {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
        return 1
    }
    if {[string match INV* $master]} {
        return -1
    }
    return 0
}

# Output net of a cell's single output
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Follow the flag through its repeaters: each net of the tree with its
# polarity (1 for the flag, -1 for its inverse), and every other input it drives
set tree_nets [list [list $flag_inverse -1]]
set readers {}
set front [list [list $flag_inverse -1]]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net polarity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set step [repeater_polarity $inst]
            if {$step != 0} {
                set entry [list [output_net $inst] [expr {$polarity * $step}]]
                lappend tree_nets $entry
                lappend next $entry
            } else {
                lappend readers [list $iterm $net $polarity]
            }
        }
    }
    set front $next
}
puts "pose: flag tree of [llength $tree_nets] nets with [llength $readers] readers"

# Endpoints within a few cells of a net: register and macro input pins
proc near_endpoints {net depth} {
    set found {}
    set front [list $net]
    set seen [dict create]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    lappend found $iterm
                    continue
                }
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend next $out
                }
            }
        }
        set front $next
    }
    return $found
}

# Sort the readers. The next state of the flag and the buffers' write enable
# keep the flag. Every other reader (the ingress's holds and the pending
# register's load) takes the new ready signal, which is also high while the
# pending word goes to the buffers.
set keep {}
set move {}
foreach reader $readers {
    lassign $reader iterm net polarity
    set inst [$iterm getInst]

    # A scan input keeps the chain as stitched
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend keep $reader
        puts "pose: reader [$inst getName]/SI ([[$inst getMaster] getName]) on [$net getName], polarity $polarity: keep"
        continue
    }
    set flag_state 0
    set buffer_enable 0
    set other 0
    foreach endpoint [near_endpoints [output_net $inst] 10] {
        set target [$endpoint getInst]
        if {$target eq $flag} {
            set flag_state 1
        } elseif {[string match fakeram_256x64* [[$target getMaster] getName]] && [lsearch {ce_in we_in} [[$endpoint getMTerm] getName]] >= 0} {
            set buffer_enable 1
        } else {
            set other 1
        }
    }
    if {($flag_state || $buffer_enable) && !$other} {
        lappend keep $reader
        set role keep
    } else {
        lappend move $reader
        set role move
    }
    puts "pose: reader [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) on [$net getName],\
        polarity $polarity, flag state $flag_state, buffer enable $buffer_enable, other $other: $role"
}
if {![llength $keep] || ![llength $move]} {
    error "pose: [llength $keep] readers keep the flag and [llength $move] move, both must be some"
}

# Centre of a pin, in database units
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free a legal place for a new cell nearest to a point, where only LVT
# fillers stand, and place it there
set giving_way {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set search [expr {30 * $dbu}]
set fillers_removed 0
proc place_near {inst x y} {
    global block giving_way search fillers_removed
    set width [[$inst getMaster] getWidth]
    set near {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMax] > $x - $search && [$other_box xMin] < $x + $search
            && [$other_box yMax] > $y - 2 * $search && [$other_box yMin] < $y + 2 * $search} {
            lappend near [list [$other_box xMin] [$other_box xMax] [$other_box yMin] [$other_box yMax] $other]
        }
    }
    set best {}
    set best_cost inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        set height [expr {[$box yMax] - [$box yMin]}]
        set dy [expr {abs([$box yMin] + $height / 2 - $y)}]
        if {$dy > $search} {
            continue
        }
        set row_y [$box yMin]
        set site_width [[$row getSite] getWidth]
        set residents {}
        foreach entry $near {
            lassign $entry low high bottom top other
            if {$bottom < [$box yMax] && $top > $row_y} {
                lappend residents [list $low $high $other]
            }
        }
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
        error "pose: no free place for [$inst getName] within $search database units"
    }
    lassign $best row left row_y fillers
    foreach filler $fillers {
        odb::dbInst_destroy $filler
        incr fillers_removed
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
}

# Keep the global routes, so that only the changed nets are routed again
global_route -start_incremental

# Inverted output of the one register whose name matches a regular expression
proc register_inverse {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "pose: [llength $found] registers match $pattern, 1 expected"
    }
    return [[[lindex $found 0] findITerm QN] getNet]
}

# Add a cell beside a point, by default the centre of the pins that it reads
set db [ord::get_db]
set added {}
proc add_cell {master name inputs output {point {}}} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {![llength $point]} {
        set xs 0
        set ys 0
        foreach {pin net} $inputs {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [pin_centre $iterm] x y
                    set xs [expr {$xs + $x}]
                    set ys [expr {$ys + $y}]
                }
            }
        }
        set count [expr {[llength $inputs] / 2}]
        set point [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
    place_near $cell {*}$point
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $::block $output]
    [$cell findITerm Y] connect $net
    lappend ::added $cell
    dict set ::touched $output 1
    return $net
}

# A row's read wins a buffer in this cycle when it asks and holds no grant,
# so a row leaves the buffers to the write when it does not ask or holds a grant
set touched [dict create [$flag_inverse getName] 1]
set rows {}
foreach inst [$block getInsts] {
    if {[string match "*u_sequencer.pose_request*" [$inst getName]] && [[$inst getMaster] isSequential]
        && [regexp {g_row\\?\[([0-9]+)\\?\]} [$inst getName] -> row]} {
        lappend rows $row
    }
}
set rows [lsort -integer $rows]
if {$rows ne "0 1 2" && $rows ne "0 1 2 3"} {
    error "pose: rows $rows of pose requests found, three or four expected"
}
puts "pose: [llength $rows] rows read the pose buffers"
set idle {}
foreach row $rows {
    set request_inverse [register_inverse "^g_row\\\\?\\\[$row\\\\?\\\]\\.u_sequencer\\.pose_request"]
    set grant_inverse [register_inverse "^u_pose_store\\.read_grant\\\\?\\\[$row\\\\?\\\]"]
    dict set touched [$request_inverse getName] 1
    dict set touched [$grant_inverse getName] 1
    set grant [add_cell INVx1_ASAP7_75t_L pose_grant_$row [list A $grant_inverse] pose_grant_${row}_y]
    lappend idle $request_inverse $grant
}

# Join the rows two by two, and a last row alone
set idle_terms {}
for {set first 0} {$first < [llength $rows]} {incr first 2} {
    set low [lindex $rows $first]
    if {$first + 1 < [llength $rows]} {
        set high [lindex $rows [expr {$first + 1}]]
        lappend idle_terms [add_cell OA22x2_ASAP7_75t_L pose_rows_idle_$low$high \
            [list A1 [lindex $idle [expr {2 * $first}]] A2 [lindex $idle [expr {2 * $first + 1}]] \
                  B1 [lindex $idle [expr {2 * $first + 2}]] B2 [lindex $idle [expr {2 * $first + 3}]]] pose_rows_idle_$low${high}_y]
    } else {
        lappend idle_terms [add_cell OR2x2_ASAP7_75t_L pose_rows_idle_$low \
            [list A [lindex $idle [expr {2 * $first}]] B [lindex $idle [expr {2 * $first + 1}]]] pose_rows_idle_${low}_y]
    }
}
lassign $idle_terms pair_low pair_high

# The register is ready when no write is pending or no read wins this cycle.
# The gate stands beside the flag, so that the flag's tree keeps its routes.
lassign [pin_centre $flag_output] fx fy
set ready [add_cell AO21x2_ASAP7_75t_L pose_write_ready [list A1 $pair_low A2 $pair_high B $flag_inverse] pose_write_ready_y \
    [list $fx $fy]]
set ready_gate [lindex $added end]

# Hand the flag's tree to the new signal, whose inverse the tree's inverters
# then carry in place of the flag
foreach iterm [$flag_inverse getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $ready_gate && [[$iterm getMTerm] getName] ne "SI"} {
        $iterm disconnect
        $iterm connect $ready
    }
}

# Give the readers that keep the flag its own polarity again, the flag itself
# through one inverter
set flag_net ""
foreach reader $keep {
    lassign $reader iterm net polarity
    dict set touched [$net getName] 1
    $iterm disconnect
    if {$polarity == -1} {
        $iterm connect $flag_inverse
    } else {
        if {$flag_net eq ""} {
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] pose_write_pending]
            place_near $inverter $fx $fy
            set flag_net [odb::dbNet_create $block pose_write_pending_y]
            [$inverter findITerm A] connect $flag_inverse
            [$inverter findITerm Y] connect $flag_net
            dict set touched [$flag_net getName] 1
            lappend added $inverter
        }
        $iterm connect $flag_net
    }
    puts "pose: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] keeps the flag"
}
# Synthesis left the ready term out of the flag's set term, since it did not
# matter while the flag was set. A new word can now set the flag in the cycle
# in which the old word is written. In the form (set | flag) & reset & ~strobe
# the clear term must give way to the set term. The form (set | flag) &
# (set | read wins) & reset already lets the set term win.
set next_net [[$flag findITerm D] getNet]
set next_gate ""
foreach iterm [$next_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set next_gate [$iterm getInst]
    }
}
if {$next_gate eq ""} {
    error "pose: the flag's next state has no driver"
}
set next_master [[$next_gate getMaster] getName]

# Driver of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set keeping [lmap reader $keep { [[lindex $reader 0] getInst] getName }]
set set_pin ""
set clear_pin ""
if {[string match OA211* $next_master]} {
    foreach {flag_pin other_pin} {A1 A2 A2 A1} {
        if {[[$next_gate findITerm $flag_pin] getNet] eq $flag_net} {
            set set_pin $other_pin
        }
    }
    foreach pin {B C} {
        set driver [driver_of [[$next_gate findITerm $pin] getNet]]
        if {$driver ne "" && [lsearch $keeping [$driver getName]] >= 0} {
            set clear_pin $pin
        }
    }
}
if {$set_pin ne "" && $clear_pin ne ""} {
    set clear_net [[$next_gate findITerm $clear_pin] getNet]
    set set_net [[$next_gate findITerm $set_pin] getNet]
    dict set touched [$clear_net getName] 1
    dict set touched [$set_net getName] 1
    set clear [add_cell OR2x2_ASAP7_75t_L pose_write_pending_clear [list A $clear_net B $set_net] pose_write_pending_clear_y \
        [pin_centre [$next_gate findITerm $clear_pin]]]
    [$next_gate findITerm $clear_pin] disconnect
    [$next_gate findITerm $clear_pin] connect $clear
    puts "pose: [$next_gate getName]/$clear_pin takes [$clear_net getName] or [$set_net getName]"
} elseif {[string match OA331* $next_master] && [[$next_gate findITerm A2] getNet] eq $flag_net
          && [[$next_gate findITerm A1] getNet] eq [[$next_gate findITerm B1] getNet]} {
    puts "pose: [$next_gate getName] ($next_master) lets the set term win, and stands"
} else {
    error "pose: the flag's next state ([$next_gate getName], $next_master) has neither known form"
}

foreach cell $added {
    puts "pose: added [$cell getName] ([[$cell getMaster] getName]) at [$cell getLocation]"
}
puts "pose: [llength $added] cells added, $fillers_removed fillers removed, [dict size $touched] nets changed"
check_placement

# Route the new nets and the changed ones
global_route -end_incremental
detailed_route -output_drc $output.drc.rpt -verbose 1

# Fill the gaps beside the new cells again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
drt::check_drc -output_file $output.drc.rpt
if {[file size $output.drc.rpt]} {
    error "pose: the routes break the rules, listed in $output.drc.rpt"
}

write_db $output.odb
write_def $output.def

# Time on extracted wires
extract_for_timing $output.spef
report_worst_slack -max
report_worst_slack -min
stage_figures $output
