# Bit-slice plan of the datapath registers

# Stages from the pin edge eastwards, one column group each
set bitslice_stages {t0 t1 t2 t3 t4 t5 t6 t7 t8 t9 t10 t11 result}

# Column slots take the widest scan flop, so a resized register never overlaps
# its neighbour. Columns of one group stand a few sites apart.
set bitslice_slot 1.728
set bitslice_column_gap 1.08
set bitslice_edge_gap 0.54

# Find the pipeline registers by name: {stage {field {bit instance ..}} ..}
proc bitslice_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^u_datapath\.(t[0-9]+|result)_([a-z0-9_]+)(\[([0-9]+)\])?} $name -> stage field - bit]} {
            continue
        }
        if {$bit eq ""} {
            set bit 0
        }
        dict set found $stage $field $bit $inst
    }
    return $found
}

# Pack each stage's fields into columns in name order, bits upwards in bit
# order, and return {instance {column row} ..} and the columns' stages
proc bitslice_plan {rows} {
    global bitslice_stages
    set registers [bitslice_registers]
    set places {}
    set columns {}
    foreach stage $bitslice_stages {
        if {![dict exists $registers $stage]} {
            error "bit-slice plan: no registers of stage $stage"
        }
        set fields [dict get $registers $stage]

        # Fill columns first fit, keeping each field whole
        set stacks {}
        foreach field [lsort -dictionary [dict keys $fields]] {
            set bits [lsort -integer [dict keys [dict get $fields $field]]]
            set width [expr {[lindex $bits end] + 1}]
            set placed 0
            for {set index 0} {$index < [llength $stacks]} {incr index} {
                if {[lindex $stacks $index 0] + $width <= $rows} {
                    lset stacks $index 0 [expr {[lindex $stacks $index 0] + $width}]
                    lset stacks $index 1 [concat [lindex $stacks $index 1] [list $field]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                if {$width > $rows} {
                    error "bit-slice plan: $stage $field has $width bits for $rows rows"
                }
                lappend stacks [list $width [list $field]]
            }
        }

        # Centre each column's stack on the core height
        foreach stack $stacks {
            lassign $stack height stack_fields
            set column [llength $columns]
            lappend columns $stage
            set base [expr {($rows - $height) / 2}]
            foreach field $stack_fields {
                set bits [dict get $fields $field]
                dict for {bit inst} $bits {
                    lappend places $inst [list $column [expr {$base + $bit}]]
                }
                set base [expr {$base + [lindex [lsort -integer [dict keys $bits]] end] + 1}]
            }
        }
    }
    return [list $places $columns]
}

# Area of the logic that feeds each stage's registers, found backwards from
# their data pins up to the registers and ports before them
proc bitslice_logic_area {places} {
    set area {}
    set seen {}
    set stage_of {}
    foreach {inst place} $places {
        regexp {^u_datapath\.(t[0-9]+|result)_} [string map {\\ {}} [$inst getName]] -> stage
        dict lappend stage_of $stage $inst
    }
    dict for {stage insts} $stage_of {
        set total 0.0
        set nets [lmap inst $insts { [$inst findITerm D] getNet }]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                if {![$iterm isOutputSignal] || [dict exists $seen $driver] || [[$driver getMaster] isSequential]} {
                    continue
                }
                dict set seen $driver 1
                set master [$driver getMaster]
                set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
        dict set area $stage $total
    }
    return $area
}

# Left edges of the columns in database units, pushed clear of the tap cells.
# The gap before each group follows the area of the logic that feeds it, so
# the multipliers get room. Each gap also gets 6% of the logic's total, which
# keeps a short stage's column from standing close against the next group's,
# where global routing ran out of its reserve across the pair.
proc bitslice_columns {columns logic_area core_left core_right site taps} {
    global bitslice_slot bitslice_column_gap bitslice_edge_gap
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set slot [expr {round($bitslice_slot * $dbu)}]
    set column_gap [expr {round($bitslice_column_gap * $dbu)}]
    set edge_gap [expr {round($bitslice_edge_gap * $dbu)}]

    set groups {}
    foreach stage $columns {
        dict incr groups $stage
    }
    set used 0
    dict for {stage count} $groups {
        incr used [expr {$count * $slot + ($count - 1) * $column_gap}]
    }
    set free [expr {$core_right - $core_left - 2 * $edge_gap - $used}]
    set stages [lrange [dict keys $groups] 1 end]
    set logic_total [tcl::mathop::+ {*}[lmap stage $stages { dict get $logic_area $stage }]]
    set weights [lmap stage $stages { expr {[dict get $logic_area $stage] + 0.06 * $logic_total} }]
    set weight_total [tcl::mathop::+ {*}$weights]
    set group_gaps {}
    foreach weight $weights {
        lappend group_gaps [expr {round($free * $weight / $weight_total)}]
    }

    set lefts {}
    set x [expr {$core_left + $edge_gap}]
    set previous ""
    set previous_right $core_left
    set group 0
    foreach stage $columns {
        if {$previous ne "" && $stage ne $previous} {
            set x [expr {$x + [lindex $group_gaps $group] - $column_gap}]
            incr group
        }
        set left [expr {$core_left + (($x - $core_left) / $site) * $site}]

        # Move a column that meets a tap to the nearer side of it
        foreach tap $taps {
            lassign $tap tap_left tap_right
            if {$left < $tap_right && $left + $slot > $tap_left} {
                set right_side [expr {$core_left + (($tap_right - $core_left + $site - 1) / $site) * $site}]
                set left_side [expr {$core_left + (($tap_left - $slot - $core_left) / $site) * $site}]
                if {$left_side >= $previous_right && $left - $left_side < $right_side - $left} {
                    set left $left_side
                } else {
                    set left $right_side
                }
            }
        }
        if {$left < $previous_right} {
            set left $previous_right
        }
        lappend lefts $left
        set previous_right [expr {$left + $slot}]
        set x [expr {$x + $slot + $column_gap}]
        set previous $stage
    }
    if {[lindex $lefts end] + $slot > $core_right} {
        error "bit-slice plan: the columns run past the core"
    }
    return $lefts
}
