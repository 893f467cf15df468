# Write-ready ECO of the pose store in the 1.2 GHz grade's top
#
# The same mend as flow/crake_oce_eco/pose.tcl, cut to this layout. Here the
# pending-write flag's repeater tree runs far west before it returns to
# readers beside the flag, and one reader that keeps the flag, in the pose
# buffers' write strobe, stands 65 um west of it. The horizontal tracks of
# that path are full, so the flag keeps the path:
# - the readers within $near_um of the flag that keep it read it there;
# - the path from the flag to the far reader that keeps it stays as it is;
# - each branch off that path holds only readers of the new ready signal,
#   ready = !pending | no read wins, which a gate beside the flag forms from
#   the rows' request and grant registers. A branch that starts beside the
#   flag takes the signal there, at the repeaters nearest its readers. The
#   branches that start far away take it over one new net, and the readers
#   beside the flag on those branches leave them for the signal there;
# - repeaters left without a load are removed, and with them the wires of the
#   tree that ran west and back.

set clock_tree_built 1
source flow/open.tcl
source flow/stage_figures.tcl
source flow/extract.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set output $env(FLOW_OUTPUT)
set near_um 40

# Time the released routes
extract_for_timing $output.before.spef
report_worst_slack -max
report_worst_slack -min

# The pending-write flag and its inverted output
set flags {}
foreach inst [$block getInsts] {
    if {[string match "*u_pose_store*write_pending*" [$inst getName]] && [[$inst getMaster] isSequential]} {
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
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [pin_centre $flag_output] fx fy
puts "pose: flag [$flag getName] ([[$flag getMaster] getName]) at [expr {$fx / $dbu}] [expr {$fy / $dbu}], inverse on [$flag_inverse getName]"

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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The flag's tree: for each net its polarity (1 for the flag, -1 for its
# inverse), its parent net, its child repeaters and its readers
set polarity [dict create [$flag_inverse getName] -1]
set parent [dict create [$flag_inverse getName] ""]
set children [dict create]
set readers {}
set front [list $flag_inverse]
set tree_nets [list $flag_inverse]
while {[llength $front]} {
    set next {}
    foreach net $front {
        set name [$net getName]
        dict set children $name {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set step [repeater_polarity $inst]
            if {$step != 0} {
                set child [output_net $inst]
                dict lappend children $name $inst
                dict set polarity [$child getName] [expr {[dict get $polarity $name] * $step}]
                dict set parent [$child getName] $name
                lappend tree_nets $child
                lappend next $child
            } else {
                lappend readers [list $iterm $net [dict get $polarity $name]]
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

# Sort the readers, as the ECO top's stage does: the next state of the flag,
# the buffers' write enable and the scan chain keep the flag, and every other
# reader takes the ready signal. Then sort them by distance from the flag.
set near_dbu [expr {$near_um * $dbu}]
set near_keep {}
set near_move {}
set far_keep {}
set far_move {}
foreach reader $readers {
    lassign $reader iterm net pol
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
        set role keep
    } else {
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
        set role [expr {($flag_state || $buffer_enable) && !$other ? "keep" : "move"}]
    }
    lassign [pin_centre $iterm] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    set zone [expr {$distance <= $near_dbu ? "near" : "far"}]
    lappend ${zone}_$role $reader
    puts "pose: reader [$inst getName]/$pin ([[$inst getMaster] getName]) on [$net getName], polarity $pol,\
        [format %.1f [expr {double($distance) / $dbu}]] um from the flag: $zone, $role"
}
puts "pose: near [llength $near_keep] keep and [llength $near_move] move, far [llength $far_keep] keep and [llength $far_move] move"
if {![llength $near_keep] || ![llength $near_move]} {
    error "pose: readers beside the flag that keep it and that move must both be some"
}
if {[llength $far_keep] != 1 || [llength $far_move] == 0} {
    error "pose: [llength $far_keep] far readers keep the flag, 1 expected, with some far readers that move"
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

# Add a cell beside a point, by default the centre of the pins that drive its inputs
set added {}
set touched [dict create]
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
        dict set ::touched [$net getName] 1
    }
    set net [odb::dbNet_create $::block $output]
    [$cell findITerm Y] connect $net
    lappend ::added $cell
    dict set ::touched $output 1
    return $net
}

# Move one reader's pin to another net
proc move_pin {iterm net} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# A row's read wins a buffer in this cycle when it asks and holds no grant,
# so a row leaves the buffers to the write when it does not ask or holds a
# grant. The terms come from the request and grant registers themselves, as
# in the ECO top's stage, since the arbiter's own signals come too late.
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
set rows {}
foreach inst [$block getInsts] {
    if {[string match "*u_sequencer.pose_request*" [$inst getName]] && [[$inst getMaster] isSequential]
        && [regexp {g_row\\?\[([0-9]+)\\?\]} [$inst getName] -> row]} {
        lappend rows $row
    }
}
set rows [lsort -integer $rows]
if {$rows ne "0 1 2 3"} {
    error "pose: rows $rows of pose requests found, four expected"
}
set idle {}
foreach row $rows {
    set request_inverse [register_inverse "^g_row\\\\?\\\[$row\\\\?\\\]\\.u_sequencer\\.pose_request"]
    set grant_inverse [register_inverse "^u_pose_store\\.read_grant\\\\?\\\[$row\\\\?\\\]"]
    set grant [add_cell INVx1_ASAP7_75t_L pose_grant_$row [list A $grant_inverse] pose_grant_${row}_y]
    lappend idle $request_inverse $grant
}
set pair_low [add_cell OA22x2_ASAP7_75t_L pose_rows_idle_01 \
    [list A1 [lindex $idle 0] A2 [lindex $idle 1] B1 [lindex $idle 2] B2 [lindex $idle 3]] pose_rows_idle_01_y]
set pair_high [add_cell OA22x2_ASAP7_75t_L pose_rows_idle_23 \
    [list A1 [lindex $idle 4] A2 [lindex $idle 5] B1 [lindex $idle 6] B2 [lindex $idle 7]] pose_rows_idle_23_y]

# Beside the flag: the ready signal, !pending | no read wins, and the flag itself
set ready [add_cell AO21x2_ASAP7_75t_L pose_write_ready [list A1 $pair_low A2 $pair_high B $flag_inverse] pose_write_ready_y \
    [list $fx $fy]]
set flag_net [add_cell INVx2_ASAP7_75t_L pose_write_pending [list A $flag_inverse] pose_write_pending_y [list $fx $fy]]
foreach reader $near_keep {
    lassign $reader iterm net pol
    move_pin $iterm [expr {$pol == -1 ? $flag_inverse : $flag_net}]
    puts "pose: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] keeps the flag beside it"
}

# The ready signal in either polarity, for the readers beside the flag and
# for the branches far from it, each from a driver of its own beside the flag
set ready_nets [dict create near,-1 $ready]
proc ready_net {zone polarity} {
    global ready_nets ready fx fy
    if {![dict exists $ready_nets $zone,$polarity]} {
        set master [expr {$zone eq "near" ? "INVx2_ASAP7_75t_L" : ($polarity == 1 ? "INVx4_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L")}]
        set name pose_write_ready_${zone}_[expr {$polarity == 1 ? "n" : "p"}]
        dict set ready_nets $zone,$polarity [add_cell $master $name [list A $ready] ${name}_y [list $fx $fy]]
    }
    return [dict get $ready_nets $zone,$polarity]
}

lassign [lindex $far_keep 0] keep_iterm keep_net keep_pol
set keep_gate [$keep_iterm getInst]

# The path from the flag to the far reader that keeps it carries the flag as
# before. Every branch off that path now holds only readers of the ready signal.
set keep_path {}
for {set name [$keep_net getName]} {$name ne ""} {set name [dict get $parent $name]} {
    lappend keep_path $name
}
proc direct_readers {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![repeater_polarity [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}
proc subtree_readers {net} {
    set count [direct_readers $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [repeater_polarity [$iterm getInst]]} {
            incr count [subtree_readers [output_net [$iterm getInst]]]
        }
    }
    return $count
}
foreach reader [concat $near_move $far_move] {
    lassign $reader iterm net pol
    if {[lsearch -exact $keep_path [$net getName]] >= 0} {
        error "pose: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads the path to the far reader that keeps the flag"
    }
}

# A branch that starts beside the flag takes the ready signal there, as close
# to its readers as its repeaters allow: where a repeater's net has no reader
# of its own, its child repeaters take the signal in its place. A branch that
# starts far from the flag takes it over one new net, and the readers beside
# the flag on that branch leave it for the ready signal there.
set branches 0
set far_branches 0
foreach name $keep_path {
    foreach child [dict get $children $name] {
        set child_net [output_net $child]
        if {[lsearch -exact $keep_path [$child_net getName]] >= 0} {
            continue
        }
        set count [subtree_readers $child_net]
        if {!$count} {
            continue
        }
        incr branches
        lassign [pin_centre [$child findITerm A]] x y
        if {abs($x - $fx) + abs($y - $fy) <= $near_dbu} {
            set heads [list $child]
            set points {}
            while {[llength $heads]} {
                set head [lindex $heads 0]
                set heads [lrange $heads 1 end]
                set head_net [output_net $head]
                if {![direct_readers $head_net]} {
                    foreach iterm [$head_net getITerms] {
                        if {[$iterm isInputSignal] && [subtree_readers [output_net [$iterm getInst]]]} {
                            lappend heads [$iterm getInst]
                        }
                    }
                } else {
                    lappend points $head
                }
            }
            foreach point $points {
                set input [$point findITerm A]
                move_pin $input [ready_net near [dict get $polarity [[$input getNet] getName]]]
                puts "pose: [$point getName] ([[$point getMaster] getName]) on a branch of $count readers beside the flag takes the ready signal there"
            }
        } else {
            incr far_branches
            move_pin [$child findITerm A] [ready_net far [dict get $polarity $name]]
            puts "pose: [$child getName] on a branch of $count readers far from the flag takes the ready signal over a new net"
        }
    }
}
if {!$branches || !$far_branches} {
    error "pose: $branches branches off the path to [$keep_gate getName], $far_branches of them far; some of each expected"
}
set moved 0
foreach reader $near_move {
    lassign $reader iterm net pol
    set root [$net getName]
    while {[dict get $parent $root] ne "" && [lsearch -exact $keep_path [dict get $parent $root]] < 0} {
        set root [dict get $parent $root]
    }
    set branch_driver [driver_of [$block findNet $root]]
    lassign [pin_centre [$branch_driver findITerm A]] x y
    if {abs($x - $fx) + abs($y - $fy) > $near_dbu} {
        move_pin $iterm [ready_net near $pol]
        incr moved
        puts "pose: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on a far branch takes the ready signal beside the flag"
    }
}

# Remove the repeaters that drive nothing now, and their nets
set removed 0
set again 1
while {$again} {
    set again 0
    foreach net $tree_nets {
        if {[catch {$net getName} name] || $net eq $flag_inverse} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![repeater_polarity $driver]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        dict set touched [$input getName] 1
        dict unset touched $name
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
        incr removed
        set again 1
        break
    }
}
puts "pose: $removed repeaters left without a load removed"

# Synthesis left the ready term out of the flag's set term, since it did not
# matter while the flag was set. A new word can now set the flag in the cycle
# in which the old word is written. In the form (set | flag) & reset & ~strobe
# the clear term must give way to the set term.
set next_net [[$flag findITerm D] getNet]
set next_gate [driver_of $next_net]
if {$next_gate eq ""} {
    error "pose: the flag's next state has no driver"
}
set next_master [[$next_gate getMaster] getName]
set keeping [lmap reader $near_keep { [[lindex $reader 0] getInst] getName }]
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
if {$set_pin eq "" || $clear_pin eq ""} {
    error "pose: the flag's next state ([$next_gate getName], $next_master) is not of the known form"
}
set clear_net [[$next_gate findITerm $clear_pin] getNet]
set set_net [[$next_gate findITerm $set_pin] getNet]
set clear [add_cell OR2x2_ASAP7_75t_L pose_write_pending_clear [list A $clear_net B $set_net] pose_write_pending_clear_y \
    [pin_centre [$next_gate findITerm $clear_pin]]]
move_pin [$next_gate findITerm $clear_pin] $clear
puts "pose: [$next_gate getName]/$clear_pin takes [$clear_net getName] or [$set_net getName]"

foreach cell $added {
    lassign [$cell getLocation] x y
    puts "pose: added [$cell getName] ([[$cell getMaster] getName]) at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
puts "pose: [llength $added] cells added, $removed removed, $fillers_removed fillers removed, [dict size $touched] nets changed"
check_placement

# Route the new nets and the changed ones. Without a time limit the detailed
# router ends its call once a new start no longer lowers the count, and here
# the second start left 2,011 violations; with a limit it spends the time on
# further starts while they gain, and the third closed the route in five
# minutes. Where a call still leaves violations, a further call goes on from
# its wires; up to four calls are made.
global_route -end_incremental
proc violations {report} {
    drt::check_drc -output_file $report
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $output.drc.rpt -verbose 1 -droute_time_limit 1800
    set left [violations $output.drc.rpt]
    puts "pose: detailed route call $call left $left violations"
    if {!$left} {
        break
    }
}

# Fill the gaps beside the new cells and of the removed ones again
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
