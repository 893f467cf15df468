# Tile pins

source flow/crake_tile/bitslice_plan.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height 0.27
set rows [llength [$block getRows]]
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {2 * $track_pitch}]

lassign [bitslice_plan $rows] places columns
set register_row {}
foreach {inst place} $places {
    dict set register_row [$inst getName] [lindex $place 1]
}

# Find the planned register that an input feeds, straight or through one buffer
proc input_row {bterm register_row} {
    if {[$bterm getNet] eq "NULL"} {
        return ""
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $register_row [$inst getName]]} {
            return [dict get $register_row [$inst getName]]
        }
        set output [$inst getFirstOutput]
        if {[[$inst getMaster] isSequential] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach far [[$output getNet] getITerms] {
            if {[dict exists $register_row [[$far getInst] getName]]} {
                return [dict get $register_row [[$far getInst] getName]]
            }
        }
    }
    return ""
}

# Give each port a wanted height on the west edge, which faces the central
# channel. A box input takes its T0 register's bit row, so the box bus runs
# straight into the T0 column. Scan chain N is stitched through the Nth band
# of flops from the bottom, so its pins stand at that band's height. The load
# bus is packed below the box bus, and the results and reset above it.
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
set wanted {}
set low {}
set high {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set row [expr {[$bterm getIoType] eq "INPUT" ? [input_row $bterm $register_row] : ""}]
    if {$name eq "clk"} {
        lappend wanted [list [expr {($core_bottom + $core_top) / 2}] $name]
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
        set band [expr {($core_top - $core_bottom) / $chains}]
        lappend wanted [list [expr {$core_bottom + ($chain + ($direction eq "in" ? 0.45 : 0.55)) * $band}] $name]
    } elseif {$row ne "" && [string match box_* $name]} {
        lappend wanted [list [expr {$core_bottom + ($row + 0.5) * $row_height}] $name]
    } elseif {[string match load_* $name]} {
        lappend low $name
    } else {
        lappend high $name
    }
}
set index 0
foreach name [lsort -dictionary $low] {
    lappend wanted [list [expr {$core_bottom + $index * $pin_pitch}] $name]
    incr index
}
set index [llength $high]
foreach name [lsort -dictionary $high] {
    incr index -1
    lappend wanted [list [expr {$core_top - $index * $pin_pitch}] $name]
}

# Keep two M4 tracks between pins: push upwards, then back down from the top
set wanted [lsort -real -index 0 $wanted]
set heights {}
set floor $core_bottom
foreach pin $wanted {
    set y [expr {max([lindex $pin 0], $floor)}]
    lappend heights $y
    set floor [expr {$y + $pin_pitch}]
}
set ceiling $core_top
for {set index [expr {[llength $heights] - 1}]} {$index >= 0} {incr index -1} {
    set y [expr {min([lindex $heights $index], $ceiling)}]
    lset heights $index $y
    set ceiling [expr {$y - $pin_pitch}]
}
if {[lindex $heights 0] < 0} {
    error "pins: [llength $wanted] pins do not fit on the west edge"
}

# Place each pin on its M4 track at the west edge
set pin_length 0.24
foreach pin $wanted y $heights {
    set track [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name [lindex $pin 1] -layer M4 \
        -location [list [expr {$pin_length / 2}] $track] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
}
puts "pins: [llength $wanted] pins on the west edge, from [format %.3f [lindex $heights 0]] to [format %.3f [lindex $heights end]] um"
